# Layout settings of the partition cfar_partition, by stage

# Floorplan: outline of release 3.0, sized for 62% utilization of release 2.1's netlist and for a
# top of 1.2:1 with two partitions side by side around a 302.40 um spine (the Dill-CFAR design
# specification, Outline)
set die_width 1257.12
set die_height 907.20
set core_margin_x 4.8
set core_margin_y 3.78

# Floorplan: line-buffer SRAMs in two rows of two. The south row is mirrored (MX) so that the pins
# on the macro's lower edge face north, and the north row stays R0 with its pins facing south.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_gap 4.8
set sram_rows {
  south MX
  north R0
}

# Floorplan: keep-outs around the SRAMs, wider on the pin edge for the 186 pins of each
set macro_halo 5.0
set macro_pin_halo 15.0

# Floorplan: pin field on the north edge at the east end, interfaces from west to east in the order
# that the top's spine meets them, so that the clock and reset sit nearest the die centre
set pin_field_length 340.0
set pin_field_corner 10.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_interfaces {
  line  {line_*}
  hit   {hit_*}
  cfg   {cfg_*}
  bist  {bist_* stat_idle}
  scan  {scan_*}
  clock {clk rst_n}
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
set scan_tie_cell {sg13g2_tielo L_LO}

# Power grid: Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins, TopMetal1 straps
# as the partition's supply pins
set supply_nets {VDD VSS}
set rail_width 0.44
set m5_sram_strap_width 2.0
set m5_sram_strap_pitch 20.0
set tm1_strap_width 4.0
set tm1_strap_pitch 60.0
set tm1_strap_offset 20.0

# Placement
set place_density 0.70

# Placement: the line buffer's read registers, on the scan flop whose setup from D is shortest, after
# the stitch
set read_capture_registers {u_line_buffer.read_data*}
set read_capture_master sg13g2_sdfbbp_1
set read_capture_count 128

# Placement: the core reset's tree, leaf buffers first, built in clusters of eight from the bypass
# mux, and the inverter at its head where the flops' RESET_B see the mux's output inverted
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_inverter sg13g2_inv_16

# Layout: the core reset's tree, from the synchronizer's clock pin to every reset pin, is held to a
# bound of the layout's own through every repair. The sign-off constraints time it against the whole
# period, and with that slack repair folded the tree back into a chain 4 ns deep.
set reset_tree_bound 3.0
proc bound_reset_tree {} {
  global reset_tree_bound
  set synchronizer [get_cells -quiet u_reset_sync.sync_q*]
  if {![llength $synchronizer]} { error "bound_reset_tree: no u_reset_sync.sync_q register" }
  set_max_delay -ignore_clock_latency $reset_tree_bound -from $synchronizer
}

# Layout: the scan enable's tree likewise, from the port with its 2.0 ns input delay, in the modes
# where scan_en is free
set scan_tree_bound 4.0
proc bound_scan_tree {} {
  global scan_tree_bound scan_enable_port
  set_max_delay $scan_tree_bound -from [get_ports $scan_enable_port]
}

# Placement: setup repair on the estimate with ideal clocks, aimed past zero by about what the
# clock tree's derates and the extracted routes take from the lanes' paths at 5.714 ns
set place_setup_margin 0.2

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
