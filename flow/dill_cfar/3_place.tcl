# dill_cfar placement: the spine's logic, design repair and placed timing at the slow corner
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl

# Placement is timed in the functional mode at the slow corner
set functional [lsearch -inline -glob $::env(SDC) */func.sdc]
if {$functional eq ""} {
  error "no func.sdc in SDC ($::env(SDC))"
}
read_sdc $functional

# Global placement, then the scan chains stitched by location
global_placement -timing_driven -density $place_density
source $flow_dir/../scan/stitch.tcl

# Queue read registers on the scan flop with the shorter setup, once they are stitched
source $flow_dir/../common/read_capture.tcl
puts "read capture: [read_capture_swap $read_capture_registers $read_capture_master $read_capture_count] queue read registers on $read_capture_master"

# Spare cells, after the stitch so that no chain takes their flops: clusters of about 1% of the cell
# area on a grid over the spine's rows, clear of the partitions, the queue SRAMs, their halos and
# pin fields, the channels and the magnitude port strip. The logic cells are kept from repair by
# dont_touch. The flop is left free, because the tree builder stops at a dont_touch register, and
# its clock is tied low instead.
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

# Legalization
detailed_placement
check_placement -verbose
global_connect
foreach net $supply_nets {
  check_power_grid -net $net -dont_require_terminals
}

# Placed timing. The tree stage clocks the queue SRAMs ahead of the registers, so their reads are
# timed with that advance here, as in the partition's placement; this stage repairs no setup.
source $flow_dir/settings_route.tcl
foreach name $sram_clock_pins {
  set_clock_latency -[format %.3f $sram_clock_advance] [get_pins -hierarchical */$name]
}
estimate_parasitics -placement
report_stage_timing 3_place

write_stage
