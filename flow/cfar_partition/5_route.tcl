# cfar_partition routing: global route, antennas, detailed route, fill
set flow_dir [file dirname [file normalize [info script]]]
set stage 5_route
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set block [ord::get_db_block]
set reports [stage_reports 5_route]
set ::clock_tree_built 1
read_timing_scenes
set figures [open $reports/figures.txt w]

# Setup and hold of every scene after a step, into the figures and the log
proc record_timing {step} {
  global figures
  foreach scene [lmap each [sta::scenes] { $each name }] {
    foreach {name value} [list \
      setup_wns_ns [sta::worst_slack -max -scene $scene] \
      setup_tns_ns [sta::total_negative_slack -max -scene $scene] \
      hold_wns_ns [sta::worst_slack -min -scene $scene] \
      hold_tns_ns [sta::total_negative_slack -min -scene $scene]] {
      puts $figures [format "%s %s %s %.3f" $step $scene $name $value]
      puts [format "%s %s %s %.3f" $step $scene $name $value]
    }
  }
  flush $figures
}
proc record {step name value} {
  global figures
  puts $figures "$step $name $value"
  puts "$step $name $value"
  flush $figures
}

# Overflow of the last global route, from its congestion report. The router keeps its markers in
# the database and writes old ones into a new report where a route adds none, so they are cleared
# before each route and the report is read only where the route left markers.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}
proc overflow {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL" || [$category getMarkerCount] == 0} { return 0 }
  set input [open $report]
  set count 0
  foreach {match value} [regexp -all -inline {congestion:([0-9]+)} [read $input]] {
    incr count $value
  }
  close $input
  return $count
}
proc violation_count {file} {
  set input [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  return $count
}

# Global route on Metal1 to Metal5, with the first set of kept room that leaves no overflow,
# starting from the set last used
proc route_globally {step} {
  global layer_adjustment_sets adjustment_set reports
  while 1 {
    set adjustments [lindex $layer_adjustment_sets $adjustment_set]
    foreach {layer adjustment} $adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    clear_route_markers
    global_route -congestion_report_file $reports/congestion_$step.rpt -allow_congestion -verbose
    set overflow [overflow $reports/congestion_$step.rpt]
    record $step overflow "$overflow with [join $adjustments]"
    if {$overflow == 0 || $adjustment_set == [llength $layer_adjustment_sets] - 1} { return $overflow }
    incr adjustment_set
  }
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set adjustment_set 0
set overflow [route_globally global_route]
estimate_parasitics -global_routing
read_constraints
record_timing global_route

# Repair of what the routes cost, then the routes again, in a second round too where the new
# routes leave ends short of the margins
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  if {$overflow > 0} { break }
  if {[sta::worst_slack -max] >= $route_setup_margin && [sta::worst_slack -min] >= $route_hold_margin} { break }
  repair_timing -setup -setup_margin $route_setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $route_hold_margin
  set_dont_use $hold_delay_cells
  detailed_placement
  check_placement
  set overflow [route_globally repair_$round]
  estimate_parasitics -global_routing
  record_timing repair_$round
}

# Antennas: diodes where the global routes break the rules, then the count left
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
set antennas [check_antennas -report_file $reports/antennas_global.rpt]
record global_route antenna_violations $antennas
estimate_parasitics -global_routing
record_timing antennas
report_stage_timing 5_route_global

# Detailed routing only from a route that can close: no overflow, and setup nearly met
set setup [sta::worst_slack -max]
if {$overflow > 0 || $setup < $route_setup_limit} {
  write_db [file rootname $::env(OUT_DB)]_global.odb
  close $figures
  error [format "global route left overflow %d and setup %.3f ns (the limit is %.2f ns): not routed in detail" \
    $overflow $setup $route_setup_limit]
}
detailed_route -output_drc $reports/drc.rpt
record detailed_route router_violations [violation_count $reports/drc.rpt]

# Fill, supply pins, and the checks of the finished routing
filler_placement $fill_cells
global_connect
check_placement
foreach net $supply_nets {
  check_power_grid -net $net
}
drt::check_drc -output_file $reports/drc_filled.rpt
set violations [violation_count $reports/drc_filled.rpt]
record filled drc_violations $violations
set antennas [check_antennas -report_file $reports/antennas.rpt]
record filled antenna_violations $antennas
dict for {name value} [hold_cells] {
  record filled $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]
}

# The database is written before extraction, which drops the router's patches
write_stage

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set parasitics [file rootname $::env(OUT_DB)].spef
write_spef $parasitics
read_spef $parasitics
record_timing detailed_route
report_stage_timing 5_route
close $figures

if {$violations > 0 || $antennas > 0} {
  error "routing left $violations rule violations and $antennas antenna violations"
}
