# Flat timing of dill_cfar with every partition copy's own netlist and parasitics, one mode and corner a session
#   MODE=func CORNER=slow sta -no_init -no_splash -exit scripts/flat_timing.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set mode [setting MODE func]
set corner [setting CORNER slow]
set session $mode/$corner
set out_dir [setting FLAT_TIMING_DIR $root/build/own_checks/flat_timing]

# Limits of the specification
set setup_limit_ns 0.0
set hold_limit_ns 0.0
set level_skew_limit_ns 0.6
set hierarchy_skew_limit_ns 0.8

# Every line goes to the log and to a summary beside the reports
file mkdir $out_dir
set summary [open $out_dir/[string map {/ _} $session].txt w]
set failed 0
proc result {verdict text} {
  global failed summary
  puts "$verdict $text"
  puts $summary "$verdict $text"
  if {$verdict ne "PASS"} { set failed 1 }
}
proc note {text} {
  global summary
  puts "NOTE $text"
  puts $summary "NOTE $text"
}
proc stop {text} {
  global summary
  result FAIL $text
  close $summary
  exit 1
}

# Inputs: both levels' final netlists and parasitics. Before the top is routed, its placement's
# input netlist stands in without parasitics, and the run says so and fails its inputs item.
set final_top 1
if {[info exists ::env(TOP_NETLIST)]} {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef [setting TOP_SPEF ""]
} elseif {[file exists $root/build/dill_cfar/7_eco.v]} {
  set top_netlist $root/build/dill_cfar/7_eco.v
  set top_spef $root/build/dill_cfar/7_eco.spef
} elseif {[file exists $root/build/dill_cfar/scan/dill_cfar.v]} {
  set top_netlist $root/build/dill_cfar/scan/dill_cfar.v
  set top_spef ""
  set final_top 0
} else {
  stop "flat_timing $session inputs: no 7_eco.v or scan/dill_cfar.v under $root/build/dill_cfar"
}
set partition [setting PARTITION cfar_partition]
set partition_netlist [setting PARTITION_NETLIST $root/build/$partition/6_final.v]
set partition_spef [setting PARTITION_SPEF $root/build/$partition/5_route.spef]
set sdc [setting SDC $root/constraints/dill_cfar/$mode.sdc]
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
if {![dict exists {slow 1 fast 1} $corner]} {
  stop "flat_timing $session inputs: unknown corner $corner (slow or fast)"
}
# The SRAM views have their fast corner at -55 C, the cells theirs at -40 C
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set inputs [list $top_netlist $partition_netlist $partition_spef $sdc {*}$liberty]
if {$top_spef ne ""} { lappend inputs $top_spef }
foreach path $inputs {
  if {![file readable $path]} { stop "flat_timing $session inputs: $path is missing" }
}
note "flat_timing $session top netlist $top_netlist, parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
note "flat_timing $session partition netlist $partition_netlist, parasitics $partition_spef"
note "flat_timing $session constraints $sdc, views [join [lmap path $liberty {file tail $path}] {, }]"

# Nets across partition pins are joined to the copies' inside wire (scripts/spef_stitch.tcl)
source $root/scripts/spef_stitch.tcl

# Design, each partition copy's parasitics, then the top's with the nets across its pins joined
if {[catch {
  foreach path $liberty { read_liberty $path }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design dill_cfar
} message]} {
  stop "flat_timing $session: the netlists do not link: $message"
}
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $copies]} { stop "flat_timing $session: no instance of $partition in $top_netlist" }
if {[catch {
  foreach copy $copies { read_spef -path $copy $partition_spef }
  if {$top_spef ne ""} {
    set stitched $out_dir/${mode}_${corner}_stitched.spef
    set crossing [write_stitched_spef $partition_spef $top_spef $stitched]
    read_spef $top_spef
    read_spef $stitched
    note "flat_timing $session parasitics: $crossing nets across partition pins joined to the\
      copies' inside wire in $stitched"
  }
} message]} {
  stop "flat_timing $session: parasitics unreadable: $message"
}
if {$final_top && $top_spef ne ""} {
  result PASS "flat_timing $session inputs: final netlists and parasitics of both levels, $partition placed as\
    [join $copies {, }]"
} else {
  result FAIL "flat_timing $session inputs: the top's final layout is missing, so $top_netlist was timed\
    [expr {$top_spef eq "" ? "without parasitics" : "with $top_spef"}]"
}

# Constraints as sign-off reads them: port budgets against the built tree, clocks propagated.
# Sign-off's top-level run sees the partitions as macros, so its port budgets count from the mean
# over the top's own registers. The partitions' clock pins are cut while the SDC is read, so that
# its budgets here count from the same mean, and joined again after.
set ::clock_tree_built 1
set clock_pin [setting PARTITION_CLOCK_PIN clk]
set cut {}
foreach copy $copies {
  lappend cut {*}[get_pins -quiet -of_objects [get_nets -quiet $copy/$clock_pin] -filter "direction == input"]
}
if {![llength $cut]} { stop "flat_timing $session: no load of the partitions' $clock_pin pins found" }
set_disable_timing $cut
if {[catch { read_sdc $sdc } message]} {
  stop "flat_timing $session: $sdc unreadable: $message"
}
unset_disable_timing $cut
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}

# Parasitics: every driver with loads annotated, to every load. Drivers without loads need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    if {$section eq "whole"} {
      # A port drives the net of its own name
      set object [get_pins -quiet $pin]
      set net [expr {$object eq "" ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects $object]}]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {$net eq "" || [llength $loads]} { lappend unannotated $pin }
    } elseif {$section eq "partial"} {
      lappend partial $pin
    }
  }
}
if {![llength $unannotated] && ![llength $partial]} {
  result PASS "flat_timing $session parasitics: every driver with loads annotated to all its loads"
} else {
  result FAIL "flat_timing $session parasitics: [llength $unannotated] drivers with loads unannotated\
    ([join [lrange $unannotated 0 4] {, }]), [llength $partial] annotated to some loads only\
    ([join [lrange $partial 0 4] {, }])"
}

# Setup and hold: worst and total negative slack, and the worst paths in a report
proc worst_endpoint {report} {
  if {[regexp {Endpoint: (\S+)} $report -> endpoint]} { return $endpoint }
  return "none"
}
set name [string map {/ _} $session]
foreach {side check limit} [list max setup $setup_limit_ns min hold $hold_limit_ns] {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -digits 3 -fields {slew cap input_pins}
  set report [sta::redirect_string_end]
  set file [open $out_dir/${name}_$check.rpt w]
  puts $file $report
  close $file
  if {abs($worst) > 1e20} {
    result FAIL "flat_timing $session $check: no constrained path"
    continue
  }
  result [expr {$worst >= $limit ? "PASS" : "FAIL"}] [format "flat_timing %s %s: WNS %.3f ns, TNS %.3f ns\
    (worst endpoint %s), limit %.1f ns" $session $check $worst $total [worst_endpoint $report] $limit]
}

# Clock gates: setup and hold of every gate's enable and test enable against its clock, across
# the hierarchy. They are among the paths above; here they are counted on their own.
set gate_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  lappend gate_pins {*}[get_pins -quiet "[get_full_name $cell]/GATE [get_full_name $cell]/SCE"]
}
if {![llength $gate_pins]} {
  result FAIL "flat_timing $session gating: no clock-gate enable pin found"
} else {
  foreach {side check property} {max setup slack_max min hold slack_min} {
    set worst 1e30
    set worst_pin none
    set timed 0
    foreach pin $gate_pins {
      set slack [get_property $pin $property]
      if {$slack eq "" || abs($slack) > 1e20} { continue }
      incr timed
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    set limit [expr {$side eq "max" ? $setup_limit_ns : $hold_limit_ns}]
    if {!$timed} {
      result FAIL "flat_timing $session gating $check: none of [llength $gate_pins] gate enable pins is timed"
    } else {
      result [expr {$worst >= $limit ? "PASS" : "FAIL"}] [format "flat_timing %s gating %s: worst %.3f ns at %s,\
        %d of %d gate enable pins timed, limit %.1f ns" $session $check $worst $worst_pin $timed [llength $gate_pins] $limit]
    }
  }
}

# Skew. A pin's arrival is the clock's arrival at the register's clock pin for its active edge,
# midway between early and late (derates applied, no pessimism removed), less the time of the
# clock edge that launched it. A domain is one clock: every edge-triggered register and SRAM
# clock pin that it reaches. Latches and clock gates are no sinks. Skew is the spread of the
# arrivals within each level (top, each partition copy), of its registers alone and with its SRAM
# clock pins, and over every sink of all levels. The tree clocks the SRAMs early on purpose, so
# their advance is reported too.
proc level_of {name} {
  global copies
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} { return $copy }
  }
  return top
}
set arrivals {}
set unread 0
set table [open $out_dir/${name}_arrivals.csv w]
puts $table "pin,clock,level,kind,latency_ns"
foreach pin [all_registers -clock_pins -edge_triggered] {
  set full [get_full_name $pin]
  set kind [expr {[string match sg13g2_* [get_property [$pin instance] ref_name]] ? "register" : "sram"}]
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set found 0
  foreach {match clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set waveform [[get_clocks $clock] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    set latency [expr {($early + $late) / 2.0 - $edge_time}]
    dict lappend arrivals $clock [list $full [level_of $full] $kind $latency]
    puts $table [format "%s,%s,%s,%s,%.4f" $full $clock [level_of $full] $kind $latency]
    set found 1
  }
  if {!$found} { incr unread }
}
close $table
if {$unread} {
  note "flat_timing $session skew: $unread register clock pins see no rising clock edge and are in no domain"
}
if {![dict size $arrivals]} {
  result FAIL "flat_timing $session skew: no clock reaches a register"
}

proc spread {entries} {
  set latencies [lmap entry $entries { lindex $entry 3 }]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  list [expr {$high - $low}] $low $high [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
proc skew_result {label entries limit} {
  lassign [spread $entries] width low high mean
  result [expr {$width <= $limit ? "PASS" : "FAIL"}] [format "%s: spread %.3f ns over %d pins (%.3f to %.3f ns,\
    mean %.3f ns), limit %.1f ns" $label $width [llength $entries] $low $high $mean $limit]
}
dict for {clock entries} $arrivals {
  set registers [lsearch -all -inline -index 2 $entries register]
  set srams [lsearch -all -inline -index 2 $entries sram]
  set levels [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
  foreach level $levels {
    set level_registers [lsearch -all -inline -index 1 $registers $level]
    set level_srams [lsearch -all -inline -index 1 $srams $level]
    if {[llength $level_registers]} {
      skew_result "flat_timing $session skew $clock $level registers" $level_registers $level_skew_limit_ns
    }
    if {[llength $level_srams] && [llength $level_registers]} {
      set mean [lindex [spread $level_registers] 3]
      set advances [lmap entry $level_srams { expr {$mean - [lindex $entry 3]} }]
      note [format "flat_timing %s skew %s %s: %d SRAM clock pins %.3f to %.3f ns ahead of the registers' mean"\
        $session $clock $level [llength $level_srams] [tcl::mathfunc::min {*}$advances] \
        [tcl::mathfunc::max {*}$advances]]
      skew_result "flat_timing $session skew $clock $level registers and SRAMs" [concat $level_registers $level_srams] \
        $level_skew_limit_ns
    }
  }
  # Across the hierarchy every sink counts, SRAM clock pins and their advance included
  if {[llength [lsort -unique [lmap entry $entries { lindex $entry 1 }]]] > 1} {
    skew_result "flat_timing $session skew $clock hierarchy registers and SRAMs" $entries $hierarchy_skew_limit_ns
    if {[llength $srams] && [llength $registers]} {
      lassign [spread $registers] width low high
      note [format "flat_timing %s skew %s hierarchy registers: spread %.3f ns over %d pins (%.3f to %.3f ns)"\
        $session $clock $width [llength $registers] $low $high]
    }
  }
}

# Named paths: worst setup and hold through a pin (or "-" for any) to an endpoint, from a list of
# "name through-pin end-pin" lines (PATHS), into a table beside the reports
set path_list [setting PATHS ""]
if {$path_list ne ""} {
  if {![file readable $path_list]} { stop "flat_timing $session paths: $path_list is missing" }
  set input [open $path_list]
  set table [open $out_dir/${name}_paths.csv w]
  puts $table "path,setup_ns,hold_ns,start"
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    if {[llength $line] != 3} { stop "flat_timing $session paths: line not understood: $line" }
    lassign $line label through end
    set pins_through [expr {$through eq "-" ? {} : [get_pins -quiet $through]}]
    set pins_end [get_pins -quiet $end]
    if {($through ne "-" && ![llength $pins_through]) || ![llength $pins_end]} {
      stop "flat_timing $session paths: $label names a pin that the netlist lacks"
    }
    set figures {}
    set start none
    foreach side {max min} {
      if {$through eq "-"} {
        set path [find_timing_paths -path_delay $side -to $pins_end]
      } else {
        set path [find_timing_paths -path_delay $side -through $pins_through -to $pins_end]
      }
      if {$path eq ""} {
        lappend figures "untimed"
        continue
      }
      # One path a clock group: keep the worst
      set worst [lindex $path 0]
      foreach each $path {
        if {[get_property $each slack] < [get_property $worst slack]} { set worst $each }
      }
      lappend figures [format %.3f [get_property $worst slack]]
      set start [get_full_name [get_property $worst startpoint]]
    }
    puts $table "$label,[join $figures ,],$start"
    note "flat_timing $session path $label: setup [lindex $figures 0] ns, hold [lindex $figures 1] ns, from $start"
  }
  close $input
  close $table
}

close $summary
exit $failed
