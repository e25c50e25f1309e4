# Layout settings of the top level dill_cfar, by stage

# Floorplan: outline of release 3.0 (the Dill-CFAR design specification, Outline). The partitions
# sit in the core's corners, so the spine and the channels are what the partition's size leaves
# between them. The channel may be 30 um at most.
set die_width 2585.28
set die_height 2154.60
set margin_x 21.12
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

# Floorplan: detection queue SRAMs back to back at the east end of the spine, lower then upper, each
# with its pins facing the partition edge; side_by_side puts them in a row along the spine instead,
# west then east
set queue_sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set queue_sram_arrangement stacked
set queue_sram_orientations {R0 MX}
set queue_sram_gap 10.0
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

# Floorplan: the south ports that reach reset and test pins run about 950 um up the channel from the
# chip's driver beside other ports' wires, with no room for a buffer on the way, so they keep five
# times the least spacing from them. At three times ring_rst_n kept 36 fF to its neighbours against
# 55 fF to ground (R110), and at 2 um the router wrote the routes at the least spacing (R111).
set quiet_nets {ring_rst_n tap_trst_n scan_mode scan_en}
set quiet_net_spacing *5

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
