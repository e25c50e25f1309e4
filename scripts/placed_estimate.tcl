# Placed estimate of one level in the functional mode at the slow corner, ideal clocks
#   LEVEL=cfar_partition|dill_cfar RECORD_DIR=DIR, in a session of the layout tool started with -no_init -exit
set scripts [file dirname [file normalize [info script]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {text} {
  puts "FAIL placed_estimate: $text"
  exit 1
}

set root [file normalize [setting WORKTREE [file dirname $scripts]]]
set level [setting LEVEL cfar_partition]
if {![dict exists {dill_cfar 1 cfar_partition 1} $level]} { stop "unknown LEVEL $level (dill_cfar or cfar_partition)" }
set out_dir [setting RECORD_DIR $root/build/timing_record]
file mkdir $out_dir

# Inputs
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set database [setting PLACE_DB $root/build/$level/3_place.odb]
set sdc [setting SDC $root/constraints/$level/func.sdc]
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
if {$level eq "dill_cfar"} {
  lappend liberty [setting PARTITION_LIBERTY $root/build/cfar_partition/abstract/cfar_partition_slow.lib]
}
set settings $root/flow/$level/settings_route.tcl
foreach path [list $database $sdc $settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl {*}$liberty] {
  if {![file readable $path]} { stop "$path is missing" }
}

foreach path $liberty { read_liberty $path }
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[catch { read_sdc $sdc } message]} { stop "$sdc unreadable: $message" }

# The partition's placement stage times its SRAM reads with the advance that the tree will give
# their clocks, so the estimate does too unless SRAM_CLOCK_ADVANCE says otherwise (0 for the
# stage as it was before that). The top's stage has no such advance.
set advance 0.0
if {$level eq "cfar_partition"} {
  source $settings
  set advance [setting SRAM_CLOCK_ADVANCE $sram_clock_advance]
  if {$advance > 0} {
    foreach name $sram_clock_pins {
      set_clock_latency -[format %.3f $advance] [get_pins -hierarchical */$name]
    }
  }
}

estimate_parasitics -placement

set worst [sta::worst_slack -max]
if {abs($worst) > 1e20} { stop "$level: no constrained path" }
set total [sta::total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {input_pins slew cap} -digits 3 > $out_dir/${level}_placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > $out_dir/${level}_placed_ends.rpt
puts [format "placed_estimate %s func/slow: WNS %.3f ns, TNS %.3f ns, %d failing endpoints, clk at %.3f ns,\
  SRAM clock advance %.3f ns, paths in %s" $level $worst $total $failing [get_property [get_clocks clk] period] $advance \
  $out_dir/${level}_placed_setup.rpt]
