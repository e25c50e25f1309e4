# Layout settings of the top level dill_cfar, by stage

# Floorplan: outline, frozen with the RTL (the Dill-CFAR design specification, Outline). The
# partitions sit in the core's corners, so the spine and the channels are what the partition's
# size leaves between them. The channel may be 30 um at most.
set die_width 2685.60
set die_height 2237.76
set margin_x 20.64
set margin_y 18.90
set channel_limit 30.0

# Floorplan: partitions by quadrant
set partition_master cfar_partition
set partitions {
  u_part0 R0   south west
  u_part2 MY   south east
  u_part1 MX   north west
  u_part3 R180 north east
}

# Floorplan: detection queue SRAMs, lower then upper
set queue_sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set queue_sram_orientations {R0 MX}
set queue_sram_east_gap 40.0

# Floorplan: strip at the west end of the spine for the magnitude port registers
set port_register_strip 40.0

# Floorplan: keep-outs. Row pieces shorter than the minimum are removed, which empties the channels.
set macro_halo 5.0
set row_min_width 25.0

# Floorplan: pins by interface and edge
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set clock_port clk
set pin_interfaces {
  clock_reset west  {clk rst_n}
  magnitude   west  {mag_*}
  detection   east  {det_*}
  ring        south {ring_*}
  tap         south {tap_*}
  scan        south {scan_*}
}

# Floorplan: routing layers and tracks
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan: scan flops and their twins; the chains are stitched after global placement
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# Placement: the queue's read registers, on the scan flop whose setup from D is shortest, after the stitch
set read_capture_registers {u_det_queue.bank0_read_q* u_det_queue.bank1_read_q*}
set read_capture_master sg13g2_sdfbbp_1
set read_capture_count 96

# Power grid: ring in the margins, TopMetal1 trunks, TopMetal2 straps, Metal5 over the queue SRAMs.
# The ring keeps out of the partitions' 5 um halo, which would cut its TopMetal1, and fits in the
# 18.9 um margin.
set supply_nets {VDD VSS}
set ring_width 4.0
set ring_spacing 3.0
set ring_core_offset 6.0
set tm1_trunk_width 6.0
set tm1_trunk_spacing 3.0
set tm1_spine_pitch 150.0
set tm2_strap_width 10.0
set tm2_strap_spacing 6.0
set tm2_strap_pitch 100.0
set tm2_edge_offset 15.0
set m5_sram_strap_width 3.0
set m5_sram_strap_pitch 20.0
set taps_per_edge 5

# Placement
set place_density 0.55

# Placement: spare cells for metal-only changes, about 1% of the cell area in clusters on a grid.
# Each kind's inputs go to the tie cell named beside it, so that neither tie drives more than the
# cells' fanout limit of 8. The flop's clock and reset are held low.
set spare_prefix spare_
set spare_area_share 0.01
set spare_pin_clearance 40.0
set spare_cells {
  nand2 sg13g2_nand2_2  tiehi
  nor2  sg13g2_nor2_2   tiehi
  inv   sg13g2_inv_4    tiehi
  buf   sg13g2_buf_4    tiehi
  tiehi sg13g2_tiehi    {}
  tielo sg13g2_tielo    {}
  mux2  sg13g2_mux2_2   tielo
  flop  sg13g2_sdfrbp_1 tielo
}
