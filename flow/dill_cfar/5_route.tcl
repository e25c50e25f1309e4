# dill_cfar routing: diodes at the partitions' edges, global route, antennas, detailed route, fill
set flow_dir [file dirname [file normalize [info script]]]
set stage 5_route
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports [stage_reports 5_route]
set ::clock_tree_built 1
read_timing_scenes
set figures [open $reports/figures.txt w]

proc record {step args} {
  global figures
  puts $figures "$step [join $args]"
  puts "$step [join $args]"
  flush $figures
}
proc record_timing {step} {
  foreach line [scene_timing] {
    record $step $line
  }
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

# Diodes at the partitions' edges. The partitions' abstracts carry no antenna values, so the
# router can't see a long top-level wire into a partition's input, nor one from a partition's
# output to a gate here. Each such input pin and each gate input that a partition drives gets a
# diode beside it before the routes are made.
set diode_master [$db findMaster $antenna_diode]
set diodes 0
proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
set partition_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
      dict lappend partition_inputs $net [pin_name $iterm] edge_diode_[expr {$diodes - 1}]/A
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock]} { continue }
        add_diode $net {*}[$cell getLocation]
      }
    }
  }
}

# A net into several partitions can pass the cells' fanout limit once its diodes are added. Its
# partition pins move behind a buffer of their own, with their diodes.
set split 0
dict for {net pins} $partition_inputs {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads <= $max_fanout} { continue }
  insert_buffer -buffer_cell $edge_split_buffer -load_pins [get_pins $pins] -buffer_name edge_split -net_name edge_split
  incr split
}
detailed_placement
check_placement
global_connect
record placement edge_diodes $diodes
record placement edge_split_nets $split

# Global route on Metal1 to Metal5, with the first set of kept room that leaves no overflow,
# starting from the set last used. TopMetal1 and TopMetal2 carry the supply grid alone.
proc route_globally {step} {
  global layer_adjustment_sets adjustment_set reports global_route_iterations
  while 1 {
    set adjustments [lindex $layer_adjustment_sets $adjustment_set]
    foreach {layer adjustment} $adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    clear_route_markers
    global_route -congestion_report_file $reports/congestion_$step.rpt -allow_congestion -verbose \
      -congestion_iterations $global_route_iterations
    set overflow [overflow $reports/congestion_$step.rpt]
    record $step overflow "$overflow with [join $adjustments]"
    if {$overflow == 0 || $adjustment_set == [llength $layer_adjustment_sets] - 1} { return $overflow }
    incr adjustment_set
  }
}
# Repair buffers that drive a net of an overflowed edge, by the congestion report
proc overflow_repair_buffers {report} {
  set block [ord::get_db_block]
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {srcs: (.*)$} $line -> sources]} { continue }
    foreach source [split $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} { continue }
      set net [$block findNet $name]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^rebuffer[0-9]+$} [$inst getName]]
            && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getName] ni $names} {
          lappend names [$inst getName]
        }
      }
    }
  }
  close $file
  return $names
}

# A repair buffer on a net that the global route can't carry goes again, and the net is repaired for
# slew alone. One such buffer fed both queue SRAMs' data pins from the west, and left a track short at
# the north SRAM's pin edge.
proc unbuffer_overflow {step overflow} {
  global reports
  if {$overflow == 0} { return 0 }
  set names [overflow_repair_buffers $reports/congestion_$step.rpt]
  puts "$step: overflow $overflow on nets of the repair buffers [join $names {, }]"
  if {![llength $names]} { return $overflow }
  remove_buffers {*}$names
  repair_design
  detailed_placement
  check_placement
  return [route_globally ${step}_unbuffered]
}

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set adjustment_set 0
set overflow [unbuffer_overflow global_route [route_globally global_route]]
estimate_parasitics -global_routing
read_constraints
record_timing global_route

# Repair of what the routes cost in setup, then the routes again, in a second round too where the
# new routes leave ends short of the margin. Hold waits for the extracted routes: the global routes
# put the queue SRAMs' clock pins about 0.08 ns late, and hold repair here added some 145 cells that
# the final timing did not need.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  if {$overflow > 0} { break }
  if {[sta::worst_slack -max] >= $route_setup_margin} { break }
  repair_timing -setup -setup_margin $route_setup_margin
  detailed_placement
  check_placement
  set overflow [unbuffer_overflow repair_$round [route_globally repair_$round]]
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

# Extracted parasitics, timed from their SPEF as the stage's figures are
set parasitics [file rootname $::env(OUT_DB)].spef
proc extract {parasitics} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $parasitics
  read_spef $parasitics
}

# Queue reads on the extracted wires (doc/timing.rst, Timing plan for release 2.1). Each bank's
# read registers are clocked behind a chain of buffers that the tree stage sized on placement
# estimates, which the extracted wires move by up to 0.03 ns either way. On the extracted wires,
# at the slow corner in func, each bank's registers must lie far enough after their SRAM for the
# reads (the band's low end, midway arrivals) and their latest no further after the earlier SRAM
# than the domain's spread allows (the band's high end). Each chain's buffers take the sizes that
# leave the most margin to both ends, about 0.01 to 0.03 ns apart; where no choice of sizes meets
# the band, one buffer goes in or out at the gate first (about 0.07 ns). The touched nets are
# routed again and the figures read once more.
proc read_register_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  if {![llength $pins]} { error "read registers: none match $pattern" }
  return $pins
}
proc read_band_margin {pins sram earliest scene} {
  global read_skew_band
  set arrivals [lmap pin $pins { rise_arrival $pin $scene }]
  set skew [expr {[mean $arrivals] - [rise_arrival [get_pins $sram/A_CLK] $scene]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]
  list [expr {min($skew - [lindex $read_skew_band 0], [lindex $read_skew_band 1] - $spread)}] $skew $spread
}
proc read_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match read_clock* [$driver getName]]} { break }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
proc read_chain_sizing {chain pins sram earliest scene} {
  global read_chain_sizes
  set choices [list {}]
  foreach buffer $chain {
    set longer {}
    foreach choice $choices {
      foreach master $read_chain_sizes { lappend longer [concat $choice [list $master]] }
    }
    set choices $longer
  }
  set best ""
  foreach choice $choices {
    foreach buffer $chain master $choice { replace_cell $buffer $master }
    set margin [lindex [read_band_margin $pins $sram $earliest $scene] 0]
    if {$best eq "" || $margin > [lindex $best 1]} { set best [list $choice $margin] }
  }
  foreach buffer $chain master [lindex $best 0] { replace_cell $buffer $master }
  return $best
}
extract $parasitics
record_timing extracted
set earliest [tcl::mathfunc::min {*}[lmap sram $read_register_srams { rise_arrival [get_pins $sram/A_CLK] $read_scene }]]
set touched {}
foreach gate_name $read_register_gates sram $read_register_srams pattern $read_capture_registers {
  set gate [$block findInst $gate_name]
  set pins [read_register_pins $pattern]
  lassign [read_band_margin $pins $sram $earliest $read_scene] margin skew spread
  set before [format "%.3f ns after the SRAM, latest %.3f ns after the earlier SRAM" $skew $spread]
  set chain [read_chain $gate]
  set sizes [lmap buffer $chain { [[$block findInst $buffer] getMaster] getName }]
  set action none
  if {$margin < 0} {
    lassign [read_chain_sizing $chain $pins $sram $earliest $read_scene] sized sized_margin
    set action [format "sizes %s (margin %.3f ns)" [join $sized {, }] $sized_margin]
    if {$sized_margin < 0} {
      # Sizes alone leave the band: one buffer in or out as well, whichever way the band was
      # missed, and the better of the two kept
      foreach buffer $chain master $sizes { replace_cell $buffer $master }
      if {$skew < [lindex $read_skew_band 0] || ![llength $chain]} {
        lassign [$gate getLocation] x y
        set added [insert_buffer -buffer_cell $read_chain_buffer -load_pins [get_pins $gate_name/CLK] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name read_clock \
          -net_name read_clock]
        set change "one buffer in"
      } else {
        set buffer [$block findInst [lindex $chain 0]]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        set removed [list [$buffer getName] [[$buffer getMaster] getName] $input [$output getName]]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set change "one buffer out"
      }
      lassign [read_chain_sizing [read_chain $gate] $pins $sram $earliest $read_scene] choice changed_margin
      if {$changed_margin > $sized_margin} {
        set action [format "%s, sizes %s (margin %.3f ns)" $change [join $choice {, }] $changed_margin]
      } else {
        # The sizes alone came nearer: the chain goes back as it was, with those sizes
        if {$change eq "one buffer in"} {
          set buffer [$block findInst [get_full_name $added]]
          set input [[$buffer findITerm A] getNet]
          set output [[$buffer findITerm X] getNet]
          [$gate findITerm CLK] disconnect
          [$gate findITerm CLK] connect $input
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
        } else {
          lassign $removed name master input output_name
          insert_buffer -buffer_cell $master -load_pins [get_pins $gate_name/CLK] \
            -location [list [ord::dbu_to_microns [lindex [$gate getLocation] 0]] \
            [ord::dbu_to_microns [lindex [$gate getLocation] 1]]] -buffer_name read_clock -net_name read_clock
        }
        foreach buffer [read_chain $gate] master $sized { replace_cell $buffer $master }
        append action ", kept: $change left the band further"
      }
    }
    lappend touched $gate_name
  }
  lassign [read_band_margin $pins $sram $earliest $read_scene] margin skew spread
  puts [format "read registers of %s: %s; %s: %.3f and %.3f ns (band %.3f to %.3f ns)" $gate_name $before \
    $action $skew $spread {*}$read_skew_band]
  record extracted [format "read_band %s %.3f %.3f %s" $gate_name $skew $spread [string map {" " _ , ""} $action]]
}
if {[llength $touched]} {
  global_route -start_incremental
  foreach gate_name $touched {
    set nets [list [[[$block findInst $gate_name] findITerm CLK] getNet]]
    foreach buffer [read_chain [$block findInst $gate_name]] {
      lappend nets [[[$block findInst $buffer] findITerm A] getNet]
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt
  record read_chain router_violations [violation_count $reports/drc.rpt]
  extract $parasitics
  record_timing read_chain
  set earliest [tcl::mathfunc::min {*}[lmap sram $read_register_srams { rise_arrival [get_pins $sram/A_CLK] $read_scene }]]
  foreach gate_name $read_register_gates sram $read_register_srams pattern $read_capture_registers {
    lassign [read_band_margin [read_register_pins $pattern] $sram $earliest $read_scene] margin skew spread
    puts [format "read registers of %s once routed again: %.3f ns after the SRAM, latest %.3f ns after the earlier SRAM" \
      $gate_name $skew $spread]
    record read_chain [format "read_band %s %.3f %.3f" $gate_name $skew $spread]
  }
}

# Repair on extracted wires. Hold at the scan ports and partition pins came out up to 0.2 ns
# worse than at global route, and slew into the queue SRAMs over its limit, so what the extraction
# shows is repaired, in two rounds at most, and the touched nets are routed again.
for {set round 1} {$round <= $extracted_repair_rounds} {incr round} {
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $extracted_hold_margin
      && [sta::max_slew_violation_count] == 0} { break }
  global_route -start_incremental
  repair_design -slew_margin $extracted_slew_margin
  repair_timing -setup -setup_margin 0.0
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $extracted_hold_margin
  set_dont_use $hold_delay_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt
  record repaired_$round router_violations [violation_count $reports/drc.rpt]
  extract $parasitics
  record_timing repaired_$round
}

# Fill, supply pins, and the checks of the finished routing
filler_placement $fill_cells
global_connect
check_placement
# The supplies enter at taps on the grid's top layer, with no pins of their own
foreach net $supply_nets {
  check_power_grid -net $net -dont_require_terminals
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
extract $parasitics
record_timing detailed_route
set port_pins [port_registers]
foreach scene [lmap each [sta::scenes] { $each name }] {
  if {[string match func_* $scene]} {
    foreach line [clock_figures $scene [magnitude_registers] $port_pins] {
      record detailed_route $line
    }
  }
}
foreach scene [lmap each [sta::scenes] { $each name }] {
  foreach line [port_offset_figures $scene] {
    record detailed_route $line
  }
}
report_stage_timing 5_route
close $figures

if {$violations > 0 || $antennas > 0} {
  error "routing left $violations rule violations and $antennas antenna violations"
}
