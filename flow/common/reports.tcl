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

# Areas and utilization. Utilization is the standard cells (after the scan swap, spares apart)
# with the spare cells and the SRAMs over the core area; fill is left out. Hardened blocks are not
# counted, and where there are any, the utilization of the core around them is given too.
proc design_area {} {
  global kit_srams
  set block [ord::get_db_block]
  set figures [dict create cells 0 cell_area_um2 0.0 spare_cells 0 spare_area_um2 0.0 sram_area_um2 0.0]
  set block_area 0.0
  set spare_prefix [expr {[info exists ::spare_prefix] ? $::spare_prefix : ""}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      if {[$master getName] in $kit_srams} {
        dict set figures sram_area_um2 [expr {[dict get $figures sram_area_um2] + $area}]
      } else {
        set block_area [expr {$block_area + $area}]
      }
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} {
      dict incr figures spare_cells
      dict set figures spare_area_um2 [expr {[dict get $figures spare_area_um2] + $area}]
    } else {
      dict incr figures cells
      dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used [expr {[dict get $figures cell_area_um2] + [dict get $figures spare_area_um2] + [dict get $figures sram_area_um2]}]
  dict set figures core_area_um2 $core_area
  dict set figures utilization_pct [expr {100.0 * $used / $core_area}]
  if {$block_area > 0} {
    dict set figures block_area_um2 $block_area
    dict set figures utilization_outside_blocks_pct [expr {100.0 * $used / ($core_area - $block_area)}]
  }
  return $figures
}

# Area figures of a stage into its report folder and the log, and back to the caller as name and
# value pairs
proc report_stage_area {stage} {
  set figures {}
  dict for {name value} [design_area] {
    if {[string match *_pct $name]} {
      lappend figures $name [format %.2f $value]
    } else {
      lappend figures $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]
    }
  }
  set output [open [stage_reports $stage]/area.txt w]
  foreach {name value} $figures {
    puts $output "$name $value"
    puts "$stage: $name $value"
  }
  close $output
  return $figures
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
  foreach {name value} $figures {
    puts "$stage: $name $value"
  }
  lappend figures {*}[report_stage_area $stage]
  set summary [open $folder/summary.txt w]
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
}
