# Worst hold path through each chain of the top's hold cells, one mode and corner a session
#   CHAINS=chains.txt RESULT=out.tsv MODE=func CORNER=fast SDC=... sta -no_init -no_splash -exit scripts/hold_cells.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {text} {
  puts stderr "hold_cells.tcl: $text"
  exit 1
}
set mode [setting MODE func]
set corner [setting CORNER fast]
set model [setting MODEL flat]
set top_netlist [setting TOP_NETLIST $root/build/dill_cfar/7_eco.v]
set top_spef [setting TOP_SPEF $root/build/dill_cfar/7_eco.spef]
set partition [setting PARTITION cfar_partition]
set partition_netlist [setting PARTITION_NETLIST $root/build/$partition/6_final.v]
set partition_spef [setting PARTITION_SPEF $root/build/$partition/5_route.spef]
set partition_views [setting PARTITION_VIEWS $root/build/$partition/abstract]
set sdc [setting SDC $root/constraints/dill_cfar/$mode.sdc]
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set chain_list [setting CHAINS ""]
set result_path [setting RESULT ""]
set endpoint_limit [setting ENDPOINT_LIMIT 50]
set report_chains [setting REPORT_CHAINS ""]

# Views of the corner. The SRAM views have their fast corner at -55 C, the cells theirs at -40 C.
if {![dict exists {slow 1 fast 1} $corner]} { stop "unknown corner $corner (slow or fast)" }
if {$model ni {flat abstract}} { stop "unknown model $model (flat or abstract)" }
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set inputs [list $top_netlist $sdc $chain_list {*}$liberty]
if {$top_spef ne ""} { lappend inputs $top_spef }
# An empty PARTITION_VIEWS in the abstract model times a top without partitions
if {$model eq "flat"} {
  lappend inputs $partition_netlist $partition_spef
} elseif {$partition_views ne ""} {
  lappend inputs $partition_views/${partition}_$corner.lib
}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} { stop "input '$path' is missing" }
}
if {$result_path eq ""} { stop "RESULT is not set" }

# Design and parasitics. In the flat model every partition copy gets its own netlist and
# parasitics, and the nets across partition pins are joined as in the flat timing check.
if {[catch {
  foreach path $liberty { read_liberty $path }
  if {$model eq "flat"} {
    read_verilog $partition_netlist
  } elseif {$partition_views ne ""} {
    read_liberty $partition_views/${partition}_$corner.lib
  }
  read_verilog $top_netlist
  link_design dill_cfar
} message]} {
  stop "the netlists do not link: $message"
}
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $copies] && $model eq "flat"} { stop "no instance of $partition in $top_netlist" }
if {[catch {
  if {$model eq "flat"} {
    source $root/scripts/spef_stitch.tcl
    foreach copy $copies { read_spef -path $copy $partition_spef }
    if {$top_spef ne ""} {
      set stitched [file rootname $result_path]_stitched.spef
      write_stitched_spef $partition_spef $top_spef $stitched
      read_spef $top_spef
      read_spef $stitched
      file delete $stitched
    }
  } elseif {$top_spef ne ""} {
    read_spef $top_spef
  }
} message]} {
  stop "parasitics unreadable: $message"
}

# Constraints as the flat timing check reads them: in the flat model the partitions' clock pins
# are cut while the SDC is read, so that the port budgets count from the top registers' mean
# arrival, as the top's layout and sign-off count them.
set ::clock_tree_built 1
set cut {}
if {$model eq "flat"} {
  foreach copy $copies {
    lappend cut {*}[get_pins -quiet -of_objects [get_nets -quiet $copy/clk] -filter "direction == input"]
  }
  if {![llength $cut]} { stop "no load of the partitions' clk pins found" }
  set_disable_timing $cut
}
if {[catch { read_sdc $sdc } message]} { stop "$sdc unreadable: $message" }
if {[llength $cut]} { unset_disable_timing $cut }
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}

# Clock latency at a register's clock pin for the clock that the path names, less the edge time:
# {early late}, or empty for a port
proc clock_latency {pin clock} {
  if {$pin eq "" || $pin eq "NULL" || $clock eq "" || $clock eq "NULL"} { return {} }
  set name [get_name $clock]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach {match edge early late} [regexp -all -inline "\\($name (\[\\^v\])\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text] {
    set waveform [$clock waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
  }
  return {}
}
proc figure {value} {
  if {$value eq ""} { return "-" }
  format %.4f $value
}
proc pin_info {pin} {
  if {$pin eq ""} { return [list - - -] }
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} { return [list $name port [get_property $pin direction]] }
  list $name [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]
}

# Chains: "chain <id> <entry pin> <exit pins> : <members>" lines from hold_cells.py
set input [open $chain_list]
set output [open $result_path w]
puts $output "# hold_cells $mode $corner $model"
set chains 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  if {![regexp {^chain (\S+) (\S+) (.*) : (.*)$} $line -> id entry exits members]} {
    stop "chain line not understood: $line"
  }
  set entry_pin [get_pins -quiet $entry]
  if {$entry_pin eq ""} { stop "chain $id: no pin $entry in the design" }
  set exit_pins {}
  foreach name $exits {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { stop "chain $id: no pin $name in the design" }
    lappend exit_pins $pin
  }
  foreach name $members {
    if {[get_cells -quiet $name] eq ""} { stop "chain $id: no instance $name in the design" }
  }
  incr chains

  # Worst hold path through the chain's first cell; the chain's own delay is the arrival at its
  # last cell's output less that at its first cell's input, along that path. Everything is read
  # off the path before the next timer command, which frees it.
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through $entry_pin -group_path_count 1 \
                      -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
  }
  if {$worst eq "" || abs([get_property $worst slack]) > 1e20} {
    puts $output [join [list path $id untimed] "\t"]
  } else {
    set slack [get_property $worst slack]
    set start_clock [get_property $worst startpoint_clock]
    set end_clock [get_property $worst endpoint_clock]
    set end_clock_pin [get_property $worst endpoint_clock_pin]
    set first ""
    set last ""
    set cells 0
    set points [get_property $worst points]
    set start [get_property [lindex $points 0] pin]
    set end [get_property [lindex $points end] pin]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} { continue }
      if {[get_full_name [$pin instance]] ni $members} { continue }
      if {[get_property $pin direction] eq "input"} {
        if {$first eq ""} { set first [get_property $point arrival] }
      } else {
        set last [get_property $point arrival]
        incr cells
      }
    }
    set delay [expr {$first eq "" || $last eq "" ? "" : $last - $first}]

    # Launch at the start register's clock pin, capture at the end's
    set launch {}
    if {![get_property $start is_port]} {
      set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_clock == 1"]
      set launch [clock_latency [lindex $clock_pin 0] $start_clock]
    }
    set capture [clock_latency $end_clock_pin $end_clock]
    puts $output [join [list path $id timed [figure $slack] [figure $delay] $cells \
      {*}[pin_info $start] {*}[pin_info $end] \
      [expr {$start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
      [figure [lindex $launch 0]] [figure [lindex $capture 1]]] "\t"]
  }

  # Full path report with the clock trees expanded, for the chains asked for
  if {$id in $report_chains} {
    sta::redirect_string_begin
    report_checks -path_delay min -through $entry_pin -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set report [open [file rootname $result_path]_$id.rpt w]
    puts $report $text
    close $report
  }

  # What the chain reaches, whatever the mode: its first startpoints and endpoints by name
  set starts [get_fanin -to $entry_pin -startpoints_only -flat]
  set ends [get_fanout -from $exit_pins -endpoints_only -flat]
  puts $output [join [list reach $id [llength $starts] [llength $ends]] "\t"]
  foreach pin [lrange $starts 0 $endpoint_limit-1] {
    puts $output [join [list start $id {*}[pin_info $pin]] "\t"]
  }
  foreach pin [lrange $ends 0 $endpoint_limit-1] {
    puts $output [join [list end $id {*}[pin_info $pin]] "\t"]
  }
}
close $input
puts $output "# done $chains chains"
close $output
exit 0
