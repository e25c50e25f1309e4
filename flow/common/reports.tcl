# Stage outputs and reports, for any level

# Database, with a DEF beside it for the tools that can't read the database
proc write_stage {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}

# Report folder of a stage, build/<level>/reports/<stage>
proc stage_reports {stage} {
  set folder $::env(BUILD_DIR)/reports/$stage
  file mkdir $folder
  return $folder
}

# Cell and macro area, core area and utilization, as one line of figures
proc design_area {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Setup and hold paths, electrical limits and a summary of a stage. The summary holds one
# "name value" line per figure, in ns and um2.
proc report_stage_timing {stage {paths 20}} {
  set folder [stage_reports $stage]
  report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 3 > $folder/setup.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $folder/setup_ends.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $folder/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
  report_clock_properties > $folder/clocks.rpt

  set figures [list \
    setup_wns_ns [format %.3f [sta::worst_slack -max]] \
    setup_tns_ns [format %.3f [sta::total_negative_slack -max]] \
    hold_wns_ns [format %.3f [sta::worst_slack -min]] \
    hold_tns_ns [format %.3f [sta::total_negative_slack -min]]]
  dict for {name value} [design_area] {
    lappend figures $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]
  }
  set summary [open $folder/summary.txt w]
  foreach {name value} $figures {
    puts $summary "$name $value"
    puts "$stage: $name $value"
  }
  close $summary
}
