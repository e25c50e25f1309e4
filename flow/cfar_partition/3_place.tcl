# cfar_partition placement: global placement, design repair, legalization, placed timing
set flow_dir [file dirname [file normalize [info script]]]
set stage 3_place
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl

# Placement is timed in the functional mode at the slow corner
set functional [lsearch -inline -glob $::env(SDC) */func.sdc]
if {$functional eq ""} {
  error "no func.sdc in SDC ($::env(SDC))"
}
read_sdc $functional
bound_reset_tree

# The tree stage clocks the SRAMs ahead of the registers, so their reads are timed with that advance
# here too. Without it a read, whose clock to output alone is 5.4 ns at the slow corner, is the
# worst end, and setup repair stops on it before reaching the lanes.
source $flow_dir/settings_route.tcl
foreach name $sram_clock_pins {
  set_clock_latency -[format %.3f $sram_clock_advance] [get_pins -hierarchical */$name]
}

# Global placement
global_placement -timing_driven -density $place_density
source $flow_dir/../scan/stitch.tcl

# Line-buffer read registers on the scan flop with the shorter setup, once they are stitched
source $flow_dir/../common/read_capture.tcl
puts "read capture: [read_capture_swap $read_capture_registers $read_capture_master $read_capture_count] line-buffer read registers on $read_capture_master"

# Spare cells, after the stitch so that no chain takes their flops: clusters of about 1% of the cell
# area on a grid over the rows, clear of macros, halos, pin fields and blockages. The logic cells
# are kept from repair by dont_touch. The flop is left free, because the tree builder stops at a
# dont_touch register, and its clock is tied low instead.
source $flow_dir/../common/spare_cells.tcl
lassign [spare_cluster_size $spare_cells] cluster_width cluster_area
set clusters [expr {max(1, int(round($spare_area_share * [dict get [design_area] cell_area_um2] / $cluster_area)))}]
set keep_outs [spare_keep_outs $spare_pin_clearance]
lassign [spare_grid $clusters $cluster_width $keep_outs] pitch columns lines sites
set index 0
foreach site $sites {
  foreach inst [spare_cluster $spare_prefix$index $site $spare_cells] {
    if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
  }
  incr index
}
report_spare_cells 3_place $spare_prefix $pitch $columns $lines
estimate_parasitics -placement

# Port buffers and design repair. The functional constraints hold scan_mode and scan_en at 0,
# which would leave both without a port buffer and scan_en's loads without a buffer tree, so the
# case is lifted for these steps.
unset_case_analysis [get_ports "scan_mode $scan_enable_port"]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports "scan_mode $scan_enable_port"]

# Core reset tree. The partition's timing view times rst_n through the scan-mode reset bypass and
# this tree to every flop, so the top must deliver rst_n that much ahead of the clock. Repair built
# the tree as a chain of small buffers 4 ns deep, which at 5.714 ns left the top no time, so it is
# built here in clusters of eight from the bypass mux.
source $flow_dir/../common/load_tree.tcl
set window_cell [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match u_window.cells* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set reset_net [[[[ord::get_db_block] findInst $window_cell] findITerm RESET_B] getNet]
while 1 {
  set driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate[a-z0-9]*)_[0-9]+$} [[$driver getMaster] getName]]} { break }
  set reset_net [[$driver findITerm A] getNet]
}
build_load_tree $reset_net core_reset $reset_tree_cells $reset_tree_inverter

# Scan enable tree, built the same way from the port, for the same reason: the view times scan_en
# to every flop, and repair's chain took 5.5 ns where the top has about 4
build_load_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet] scan_enable $reset_tree_cells \
  $reset_tree_inverter
estimate_parasitics -placement
repair_design

# Setup repair on the placed estimate, so that port buffers left small by the slew repair are sized
# for timing before the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# Legalization
detailed_placement
check_placement -verbose
global_connect
foreach net $supply_nets {
  check_power_grid -net $net
}

# Placed timing
estimate_parasitics -placement
report_stage_timing 3_place

write_stage

# Views of the placed partition for the top at the slow corner, written by a session of their own
# because the functional constraints' driving cells, once read, can't be taken back
set views $::env(BUILD_DIR)/views
file mkdir $views
exec env LEVEL=$level IN_DB=$::env(OUT_DB) CORNER=slow ABSTRACT_DIR=$views SDC=$functional \
  THREADS=$::env(THREADS) [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
  -log $views/abstract_slow.log $flow_dir/abstract.tcl >@ stdout 2>@ stderr
