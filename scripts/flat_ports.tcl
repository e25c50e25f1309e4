# Port budgets and partition clock latency of dill_cfar in the flat design, for the result tables
#   MODE=capture CORNER=slow sta -no_init -no_splash -exit scripts/flat_ports.tcl
# Reads the parasitics that scripts/flat_timing.tcl joined across the partition pins, so that
# session must have run first for the same mode and corner.
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc stop {text} {
  puts "FAIL flat_ports: $text"
  exit 1
}
set mode [setting MODE capture]
set corner [setting CORNER slow]
set build [setting BUILD $root/build]
set flat_dir [setting FLAT_TIMING_DIR $build/own_checks/flat_timing]
set out [setting OUT $flat_dir/${mode}_${corner}_ports.csv]

# Inputs as the flat timing check takes them
set top_netlist [setting TOP_NETLIST $build/dill_cfar/7_eco.v]
set top_spef [setting TOP_SPEF $build/dill_cfar/7_eco.spef]
set partition cfar_partition
set partition_netlist [setting PARTITION_NETLIST $build/$partition/6_final.v]
set partition_spef [setting PARTITION_SPEF $build/$partition/5_route.spef]
set stitched $flat_dir/${mode}_${corner}_stitched.spef
set sdc [setting SDC $root/constraints/dill_cfar/$mode.sdc]
set kit [setting KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
if {![dict exists {slow 1 fast 1} $corner]} { stop "unknown corner $corner (slow or fast)" }
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach path [list $top_netlist $top_spef $partition_netlist $partition_spef $stitched $sdc {*}$liberty] {
  if {![file readable $path]} { stop "$path is missing" }
}

# Design and parasitics
foreach path $liberty { read_liberty $path }
read_verilog $partition_netlist
read_verilog $top_netlist
link_design dill_cfar
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $copies]} { stop "no instance of $partition in $top_netlist" }
foreach copy $copies { read_spef -path $copy $partition_spef }
read_spef $top_spef
read_spef $stitched

# Constraints of the mode, with the partitions' clock pins cut while they are read, as in the
# flat timing check. Port budgets then count from the built tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
set cut {}
foreach copy $copies {
  lappend cut {*}[get_pins -quiet -of_objects [get_nets -quiet $copy/clk] -filter "direction == input"]
}
if {![llength $cut]} { stop "no load of the partitions' clk pins found" }
set_disable_timing $cut
read_sdc $sdc
unset_disable_timing $cut
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}

# Worst path of the search, read at once: the path ends that a search returns are freed by the next
proc worst {port side role value} {
  foreach end [sta::find_timing_paths {*}$port -path_delay $side -sort_by_slack] {
    if {$role eq "" || [$end check_role] eq $role} { return [$end $value] }
  }
  return ""
}
set ns 1e9
set file [open $out w]
puts $file "port,direction,clock,kind,value_ns"
set skipped {clk ring_clk tap_tck}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $skipped} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}

# Budgets of the mode: the worst slack of every path from an input or to an output, as constrained
foreach {ports way} [list $inputs -from $outputs -to] {
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach {side kind} {max budget_setup_slack min budget_hold_slack} {
      set slack [worst [list $way $port] $side "" slack]
      if {$slack eq ""} {
        puts $file "$name,$direction,,${kind},unconstrained"
      } else {
        puts $file [format "%s,%s,,%s,%.4f" $name $direction $kind [expr {$slack * $ns}]]
      }
    }
  }
}

# Clock arrival at each partition's clk pin, read at the loads of the pin's net inside the copy
foreach copy $copies {
  set loads [get_pins -quiet -of_objects [get_nets $copy/clk] -filter "direction == input"]
  set early {}
  set late {}
  foreach pin $loads {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    # A generated shift clock's edge comes later in its period, and the latency counts from it
    foreach {match clock low high} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      lappend early [expr {$low - $edge}]
      lappend late [expr {$high - $edge}]
    }
  }
  if {![llength $early]} { stop "no clock arrival at the loads of $copy/clk" }
  puts $file [format "%s/clk,clock,,latency_early,%.4f" $copy [tcl::mathfunc::min {*}$early]]
  puts $file [format "%s/clk,clock,,latency_late,%.4f" $copy [tcl::mathfunc::max {*}$late]]
}

# The views' arcs are compared with the flat design by scripts/view_ports.tcl (make views)
close $file
puts "PASS flat_ports $mode/$corner: [llength $inputs] inputs and [llength $outputs] outputs in $out"
