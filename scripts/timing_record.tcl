# Failing and near-failing paths of one mode and corner, one row per endpoint, as a TSV
#   LEVEL=dill_cfar|cfar_partition MODE=func CORNER=slow RECORD_DIR=DIR sta -no_init -no_splash -exit scripts/timing_record.tcl
set scripts [file dirname [file normalize [info script]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {text} {
  puts "FAIL timing_record: $text"
  exit 1
}

# Layouts and constraints of another checkout can be timed by this script (WORKTREE)
set root [file normalize [setting WORKTREE [file dirname $scripts]]]
set level [setting LEVEL dill_cfar]
set mode [setting MODE func]
set corner [setting CORNER slow]
if {![dict exists {dill_cfar 1 cfar_partition 1} $level]} { stop "unknown LEVEL $level (dill_cfar or cfar_partition)" }
if {![dict exists {slow 1 fast 1} $corner]} { stop "unknown CORNER $corner (slow or fast)" }
if {![dict exists {func 1 bist 1 capture 1 shift 1} $mode]} { stop "unknown MODE $mode" }

# Setup at the slow corner and hold at the fast one, unless CHECKS names others
set checks [setting CHECKS [dict get {slow setup fast hold} $corner]]
foreach check $checks {
  if {![dict exists {setup 1 hold 1} $check]} { stop "unknown check $check in CHECKS" }
}
set out_dir [setting RECORD_DIR $root/build/timing_record]
file mkdir $out_dir

# Inputs
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set partition cfar_partition
set partition_netlist [setting PARTITION_NETLIST $root/build/$partition/6_final.v]
set partition_spef [setting PARTITION_SPEF $root/build/$partition/5_route.spef]
set sdc [setting SDC $root/constraints/$level/$mode.sdc]
set inputs [list $partition_netlist $partition_spef $sdc {*}$liberty]
if {$level eq "dill_cfar"} {
  set top_netlist [setting TOP_NETLIST $root/build/dill_cfar/7_eco.v]
  set top_spef [setting TOP_SPEF $root/build/dill_cfar/7_eco.spef]
  lappend inputs $top_netlist $top_spef
}
foreach path $inputs {
  if {![file readable $path]} { stop "$path is missing" }
}
puts "timing_record $level $mode/$corner: inputs [join $inputs {, }]"

# Design and parasitics. At the top, every partition copy gets the partition's own SPEF, and
# the nets across partition pins are joined to the copies' inside wire (scripts/spef_stitch.tcl).
if {[catch {
  foreach path $liberty { read_liberty $path }
  read_verilog $partition_netlist
  if {$level eq "dill_cfar"} { read_verilog $top_netlist }
  link_design $level
} message]} {
  stop "the netlists do not link: $message"
}
set copies {}
if {$level eq "dill_cfar"} {
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
  if {![llength $copies]} { stop "no instance of $partition in $top_netlist" }
  source $scripts/spef_stitch.tcl
}
if {[catch {
  if {$level eq "dill_cfar"} {
    foreach copy $copies { read_spef -path $copy $partition_spef }
    set stitched $out_dir/${level}_${mode}_${corner}_stitched.spef
    set crossing [write_stitched_spef $partition_spef $top_spef $stitched]
    read_spef $top_spef
    read_spef $stitched
    puts "timing_record $level $mode/$corner: $crossing nets across partition pins joined in $stitched"
  } else {
    read_spef $partition_spef
  }
} message]} {
  stop "parasitics unreadable: $message"
}

# Constraints. At the top the partitions' clock pins are cut while the SDC is read, so that the
# port budgets count from the mean over the top's own registers, as in sign-off's top-level run.
set ::clock_tree_built 1
set cut {}
foreach copy $copies {
  lappend cut {*}[get_pins -quiet -of_objects [get_nets -quiet $copy/clk] -filter "direction == input"]
}
if {[llength $copies] && ![llength $cut]} { stop "no load of the partitions' clk pins found" }
if {[llength $cut]} { set_disable_timing $cut }
if {[catch { read_sdc $sdc } message]} { stop "$sdc unreadable: $message" }
if {[llength $cut]} { unset_disable_timing $cut }
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}
set core [get_clocks -quiet clk]
if {$core eq ""} { stop "$sdc defines no clock clk" }
set core_period [get_property $core period]

# Parasitics must cover every driver that has loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    set object [get_pins -quiet $pin]
    # A port drives the net of its own name, and an open output has no net
    set net [expr {$object eq "" ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects $object]}]
    if {$net eq "NULL"} { continue }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$section eq "partial" || $net eq "" || [llength $loads]} { lappend missing $pin }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] drivers lack parasitics ([join [lrange $missing 0 4] {, }])"
}

# Path points from the timer's JSON report. Every line must be understood.
proc read_json_paths {file} {
  set paths {}
  set input [open $file]
  set number 0
  set path {}
  set list ""
  set point {}
  set pins ""
  while {[gets $input line] >= 0} {
    incr number
    # The timer's warnings land in the same file
    if {[regexp {^Warning [0-9]+: } $line]} {
      puts $line
      continue
    }
    set line [string trim $line]
    if {$pins ne ""} {
      if {[regexp {^"((?:[^"\\]|\\.)*)",?$} $line -> value]} {
        dict lappend point $pins $value
      } elseif {$line in {"\]" "\],"}} {
        set pins ""
      } else {
        close $input
        stop "$file line $number not understood: $line"
      }
      continue
    }
    if {$line in {"\{\"checks\": \[" "\]" "\]," "\]\}" "\}" "\},"} && $list eq "" && [llength $point] == 0} {
      if {[string match "\}*" $line] && [dict size $path]} {
        lappend paths $path
        set path {}
      }
      continue
    }
    if {$list ne ""} {
      if {$line eq "\{"} {
        set point {}
      } elseif {$line in {"\}" "\},"}} {
        dict lappend path $list $point
        set point {}
      } elseif {$line in {"\]" "\],"}} {
        set list ""
      } elseif {[regexp {^"(\w+)": \[$} $line -> key]} {
        set pins $key
        dict set point $key {}
      } elseif {[regexp {^"(\w+)": "((?:[^"\\]|\\.)*)",?$} $line -> key value]} {
        dict set point $key [string map {\\\\ \\ \\\" \"} $value]
      } elseif {[regexp {^"(\w+)": (-?[0-9.]+(?:e[-+]?[0-9]+)?),?$} $line -> key value]} {
        dict set point $key $value
      } else {
        close $input
        stop "$file line $number not understood: $line"
      }
      continue
    }
    if {$line eq "\{"} {
      set path {}
    } elseif {[regexp {^"(\w+)": \[$} $line -> key]} {
      set list $key
      dict set path $key {}
    } elseif {[regexp {^"(\w+)": \[\],?$} $line -> key]} {
      dict set path $key {}
    } elseif {[regexp {^"(\w+)": "((?:[^"\\]|\\.)*)",?$} $line -> key value]} {
      dict set path $key [string map {\\\\ \\ \\\" \"} $value]
    } elseif {[regexp {^"(\w+)": (-?[0-9.]+(?:e[-+]?[0-9]+)?),?$} $line -> key value]} {
      dict set path $key $value
    } else {
      close $input
      stop "$file line $number not understood: $line"
    }
  }
  close $input
  return $paths
}

# Which level an instance belongs to: a partition copy, or the level timed
proc level_of {instance} {
  global copies level
  if {$instance eq ""} { return port }
  foreach copy $copies {
    if {[string first "$copy/" $instance] == 0} { return $copy }
  }
  return $level
}

proc ns {seconds} { expr {$seconds * 1e9} }

set columns {level mode corner check type path_group startpoint endpoint start_cell end_cell launch_clock
  capture_clock slack_ns required_ns arrival_ns logic_cells buffers cell_ns wire_ns launch_ns
  launch_latency_ns capture_latency_ns skew_ns crpr_ns margin_ns hierarchy}

# One row per endpoint, from its worst path
proc path_row {path} {
  global level mode corner check
  foreach key {startpoint endpoint source_path target_clock_path slack required_time data_arrival_time crpr margin} {
    if {![dict exists $path $key]} { stop "a path to [dict get [dict merge {endpoint ?} $path] endpoint] has no $key" }
  }
  set data [dict get $path source_path]
  if {[llength $data] < 2} { stop "the path to [dict get $path endpoint] has [llength $data] data points" }

  # Launch: the clock's edge and its arrival at the launching register, then clock to output
  # (or the input delay of a port)
  set launch_clock [expr {[dict exists $path source_clock] ? [dict get $path source_clock] : "none"}]
  set launch_clock_path [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
  set first [dict get [lindex $data 0] arrival]
  if {[llength $launch_clock_path]} {
    set launch_edge [dict get [lindex $launch_clock_path 0] arrival]
    set launch_arrival [dict get [lindex $launch_clock_path end] arrival]
  } else {
    set launch_edge 0.0
    set launch_arrival 0.0
  }

  # Data: delay through a cell from its input pin to its output pin, the rest is wire
  set cell_delay 0.0
  set wire_delay 0.0
  set logic 0
  set buffers 0
  set hierarchy {}
  set start_instance [dict get [lindex $data 0] instance]
  set end_instance [dict get [lindex $data end] instance]
  set previous {}
  set counted {}
  foreach point $data {
    set instance [dict get $point instance]
    set where [level_of $instance]
    if {[lindex $hierarchy end] ne $where} { lappend hierarchy $where }
    if {![llength $previous]} {
      set previous $point
      continue
    }
    set step [expr {[dict get $point arrival] - [dict get $previous arrival]}]
    if {$instance ne "" && $instance eq [dict get $previous instance]} {
      set cell_delay [expr {$cell_delay + $step}]
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
    if {$instance ne "" && $instance ne $start_instance && $instance ne $end_instance && ![dict exists $counted $instance]} {
      dict set counted $instance 1
      if {[regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} [dict get $point cell]]} { incr buffers } else { incr logic }
    }
    set previous $point
  }
  set last [dict get [lindex $data end] arrival]
  if {abs($last - [dict get $path data_arrival_time]) > 1e-12} {
    stop "the points of the path to [dict get $path endpoint] do not add up to its arrival"
  }

  # Capture: the clock's edge and its arrival at the capturing register
  set capture_clock [expr {[dict exists $path target_clock] ? [dict get $path target_clock] : "none"}]
  set capture_clock_path [dict get $path target_clock_path]
  if {[llength $capture_clock_path]} {
    set capture_edge [dict get [lindex $capture_clock_path 0] arrival]
    set capture_latency [expr {[dict get [lindex $capture_clock_path end] arrival] - $capture_edge}]
  } else {
    set capture_latency 0.0
  }
  set launch_latency [expr {$launch_arrival - $launch_edge}]

  set cells [lmap point $data { dict get $point cell }]
  list $level $mode $corner $check [dict get $path type] [dict get $path path_group] \
    [dict get $path startpoint] [dict get $path endpoint] [lindex $cells 0] [lindex $cells end] \
    $launch_clock $capture_clock \
    [format %.4f [ns [dict get $path slack]]] [format %.4f [ns [dict get $path required_time]]] \
    [format %.4f [ns $last]] $logic $buffers [format %.4f [ns $cell_delay]] [format %.4f [ns $wire_delay]] \
    [format %.4f [ns [expr {$first - $launch_arrival}]]] [format %.4f [ns $launch_latency]] \
    [format %.4f [ns $capture_latency]] [format %.4f [ns [expr {$capture_latency - $launch_latency}]]] \
    [format %.4f [ns [dict get $path crpr]]] [format %.4f [ns [dict get $path margin]]] [join $hierarchy >]
}

# Setup paths within 5% of the core clock's period of failing, hold paths within 0.05 ns
set near_fraction [setting NEAR_FRACTION 0.05]
set hold_margin [setting HOLD_MARGIN 0.05]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set slack_max [expr {$check eq "setup" ? $near_fraction * $core_period : $hold_margin}]
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e20} { stop "$mode/$corner $check: no constrained path" }
  set name ${level}_${mode}_${corner}_$check
  set options [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
    -sort_by_slack]

  sta::redirect_file_begin $out_dir/$name.json
  report_checks {*}$options -format json
  sta::redirect_file_end
  sta::redirect_file_begin $out_dir/$name.rpt
  report_checks {*}$options -format full_clock_expanded -fields {input_pins slew cap} -digits 3
  sta::redirect_file_end

  # Worst path per endpoint over the path groups
  set rows {}
  foreach path [read_json_paths $out_dir/$name.json] {
    set row [path_row $path]
    set endpoint [lindex $row 7]
    if {![dict exists $rows $endpoint] || [lindex $row 12] < [lindex [dict get $rows $endpoint] 12]} {
      dict set rows $endpoint $row
    }
  }
  set output [open $out_dir/$name.tsv w]
  puts $output [join $columns \t]
  foreach row [lsort -real -index 12 [dict values $rows]] { puts $output [join $row \t] }
  close $output
  set failing [llength [lmap row [dict values $rows] { if {[lindex $row 12] < 0} { set row } else { continue } }]]
  puts [format "timing_record %s %s/%s %s: worst %.3f ns, %d endpoints below %.4f ns, %d failing, in %s" \
    $level $mode $corner $check $worst [dict size $rows] $slack_max $failing $out_dir/$name.tsv]
}
