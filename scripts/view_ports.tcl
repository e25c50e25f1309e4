# Port timing of dill_cfar as a chip's timer sees it, from the flat design or from a Liberty view
#   SIDE=flat MODE=func CORNER=slow sta -no_init -no_splash -exit scripts/view_ports.tcl
#   SIDE=view VIEW=views/dill_cfar/dill_cfar_func_bist_slow.lib MODE=func CORNER=slow sta ... scripts/view_ports.tcl
#
# Both sides are timed alike: the clocks of the mode's constraints on the clock ports, the same
# driving cell on every input and load on every output, the mode's derates and case analysis on
# ports, no clock uncertainty (the chip's own), and every port at zero external delay against the
# ideal edge of the clock that the interface specification gives it in that mode. The flat side is
# the routed netlists of both levels with their parasitics of the corner, joined across the partition
# pins; the view side is the Liberty cell under a wrapper that only passes the ports through, as a
# chip's netlist would. For each port and each data edge the script writes:
#   inputs:  latest  - the latest input delay that meets setup (setup slack at zero delay)
#            earliest - the earliest input delay that meets hold (negative hold slack at zero delay)
#   outputs: late, early - the latest and earliest arrival at the pin, from the launching edge
# A view asks at least as much of the chip as the flat design needs where its latest is not later,
# its earliest not earlier, its late delay not shorter and its early delay not longer.
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {text} {
  puts "FAIL view_ports: $text"
  exit 1
}
set side [setting SIDE flat]
set mode [setting MODE func]
set corner [setting CORNER slow]
set build [setting BUILD $root/build]
set views_build [setting VIEWS_BUILD $build/views/dill_cfar]
set out [setting OUT $build/views/work/ports/${side}_${mode}_${corner}.csv]
set sdc [setting SDC $root/constraints/dill_cfar/$mode.sdc]
set top_netlist [setting TOP_NETLIST $build/dill_cfar/7_eco.v]
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
if {$side ni {flat view}} { stop "SIDE is $side (flat or view)" }
if {![dict exists {slow 1 typ 1 fast 1} $corner]} { stop "unknown corner $corner (slow, typ or fast)" }
if {$mode ni {func bist capture shift}} { stop "unknown mode $mode" }
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach path [list $sdc $top_netlist $cells] {
  if {![file readable $path]} { stop "$path is missing" }
}

# Clock of each port in each mode (the interface specification, Timing budgets): in the functional
# modes the ring has its own clock, in the test modes it takes the core's
set clock_ports {clk ring_clk tap_tck}
proc port_clock {name} {
  global mode
  if {[regexp {^tap_} $name]} { return tap_tck }
  if {$name in {ring_in ring_update ring_out ring_rst_n} && $mode in {func bist}} { return ring_clk }
  return clk
}

# The mode's constraints, by line. DRIVER, where set, replaces the driving cell of the constraints on
# both sides, to see how a view fitted with one driver serves another.
set input [open $sdc]
set sdc_text [read $input]
close $input
if {[info exists ::env(DRIVER)] && $::env(DRIVER) ne ""} {
  if {![regsub -all -line {(set_driving_cell\s+-lib_cell\s+)\S+} $sdc_text "\\1$::env(DRIVER)" sdc_text]} {
    stop "no set_driving_cell in $sdc to replace by $::env(DRIVER)"
  }
}
set logical {}
set pending ""
foreach line [split $sdc_text \n] {
  if {[regexp {\\$} $line]} { append pending [string range $line 0 end-1] " "; continue }
  lappend logical "$pending$line"
  set pending ""
}

if {$side eq "flat"} {
  set partition cfar_partition
  set partition_netlist [setting PARTITION_NETLIST $build/$partition/6_final.v]
  set partition_spef [setting PARTITION_SPEF $views_build/${partition}_$corner.spef]
  set top_spef [setting TOP_SPEF $views_build/dill_cfar_$corner.spef]
  set stitched [setting STITCHED_SPEF $views_build/dill_cfar_${corner}_stitched.spef]
  set liberty [list $cells]
  foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  foreach path [list $partition_netlist $partition_spef $top_spef $stitched {*}$liberty] {
    if {![file readable $path]} { stop "$path is missing" }
  }
  foreach path $liberty { read_liberty $path }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  if {![link_design dill_cfar]} { stop "the netlists do not link" }
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
  if {![llength $copies]} { stop "no instance of $partition in $top_netlist" }
  foreach copy $copies { read_spef -path $copy $partition_spef }
  read_spef $top_spef
  read_spef $stitched

  # Every driver with loads annotated, as in the flat timing check
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      if {$section eq "partial"} { lappend missing $pin; continue }
      # A driver whose net has no load needs no parasitics; a port drives the net of its name
      set object [get_pins -quiet $pin]
      set net [expr {$object eq "" ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects $object]}]
      if {$net eq "NULL"} continue
      if {$net eq ""} { lappend missing $pin; continue }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $pin
      }
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] drivers with loads lack parasitics, as [join [lrange $missing 0 4] {, }]"
  }

  # The mode's constraints as sign-off reads them, the partitions' clock pins cut while they are read
  # so that the port references are those of sign-off's top-level run, then every port at zero delay
  set ::clock_tree_built 1
  set cut {}
  foreach copy $copies {
    lappend cut {*}[get_pins -quiet -of_objects [get_nets -quiet $copy/clk] -filter "direction == input"]
  }
  if {![llength $cut]} { stop "no load of the partitions' clk pins found" }
  # The port delays are left out as the file is read, since a delay against a reference pin cannot be
  # replaced afterwards; every port gets its own below
  set kept [file rootname $out]_constraints.sdc
  file mkdir [file dirname $kept]
  set output [open $kept w]
  puts $output "# Written by scripts/view_ports.tcl from $sdc, set_input_delay and set_output_delay left out"
  foreach line $logical {
    if {![regexp {^\s*(set_input_delay|set_output_delay)\M} $line]} { puts $output $line }
  }
  close $output
  set_disable_timing $cut
  read_sdc $kept
  unset_disable_timing $cut
} else {
  set served [dict get {func func_bist bist func_bist capture capture_shift shift capture_shift} $mode]
  set view [setting VIEW $root/views/dill_cfar/dill_cfar_${served}_$corner.lib]
  if {![file readable $view]} { stop "$view is missing" }
  read_liberty $cells
  read_liberty $view

  # A wrapper with the block's ports, which passes each to the cell of the view
  set input [open $top_netlist]
  set body ""
  set inside 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      set inside [regexp {^module dill_cfar\M} $line]
      continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line]} break
    append body $line \n
  }
  close $input
  if {!$inside} { stop "$top_netlist has no module dill_cfar" }
  set declarations {}
  set connections {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $body] {
    lappend declarations "  $direction [string trim $range] $name;"
    lappend connections ".$name\($name\)"
  }
  if {![llength $connections]} { stop "no port declarations in the module dill_cfar of $top_netlist" }
  set wrapper [file rootname $out]_wrapper.v
  file mkdir [file dirname $wrapper]
  set output [open $wrapper w]
  puts $output "// Written by scripts/view_ports.tcl: the block's ports passed to its Liberty cell"
  puts $output "module dill_cfar_chip ([join [lmap name [lmap c $connections {regsub {^\.(\w+)\(.*$} $c {\1}}] {set name}] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  dill_cfar u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  if {![link_design dill_cfar_chip]} { stop "the wrapper does not link to the view" }

  # Of the mode's constraints, those of the chip: clocks on ports, case analysis on ports, drivers,
  # loads and derates
  set taken 0
  foreach line $logical {
    if {[regexp {^\s*(create_clock|set_case_analysis|set_driving_cell|set_load|set_timing_derate)\M} $line -> command]} {
      if {$command in {create_clock set_case_analysis} && ![regexp {\[get_ports [^\]]+\]\s*$} $line]} {
        continue
      }
      uplevel #0 $line
      incr taken
    }
  }
  if {!$taken} { stop "no clock, driver, load or derate taken from $sdc" }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}
foreach name $clock_ports {
  if {![llength [get_clocks -quiet $name]]} { stop "no clock $name in $sdc" }
}
set_clock_uncertainty 0 [all_clocks]

# Every port at zero delay against its clock's ideal edge
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
foreach port $inputs {
  set_input_delay 0 -clock [port_clock [get_full_name $port]] $port
}
foreach port $outputs {
  set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
}

# Worst path end of a search, read at once (the next search frees it)
proc worst {args} {
  foreach end [sta::find_timing_paths {*}$args -sort_by_slack] {
    return [list [$end slack] [$end data_arrival_time] [$end check_role]]
  }
  return ""
}
set ns 1e9
set rows {}
foreach port $inputs {
  set name [get_full_name $port]
  set clock [port_clock $name]
  foreach edge {rise fall} {
    set late [worst -${edge}_from $port -path_delay max]
    set early [worst -${edge}_from $port -path_delay min]
    lappend rows [list $name input $clock $edge latest \
      [expr {$late eq "" ? "untimed" : [format %.4f [expr {[lindex $late 0] * $ns}]]}] [lindex $late 2]]
    lappend rows [list $name input $clock $edge earliest \
      [expr {$early eq "" ? "untimed" : [format %.4f [expr {-[lindex $early 0] * $ns}]]}] [lindex $early 2]]
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  set clock [port_clock $name]
  foreach edge {rise fall} {
    set late [worst -${edge}_to $port -path_delay max]
    set early [worst -${edge}_to $port -path_delay min]
    lappend rows [list $name output $clock $edge late \
      [expr {$late eq "" ? "untimed" : [format %.4f [expr {[lindex $late 1] * $ns}]]}] [lindex $late 2]]
    lappend rows [list $name output $clock $edge early \
      [expr {$early eq "" ? "untimed" : [format %.4f [expr {[lindex $early 1] * $ns}]]}] [lindex $early 2]]
  }
}
file mkdir [file dirname $out]
set file [open $out.part w]
puts $file "# view_ports side=$side mode=$mode corner=$corner sdc=[file tail $sdc]"
puts $file "port,direction,clock,edge,kind,value_ns,role"
foreach row $rows { puts $file [join $row ,] }
close $file
file rename -force $out.part $out
puts "view_ports: $side $mode/$corner, [llength $inputs] inputs and [llength $outputs] outputs in $out"
