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
