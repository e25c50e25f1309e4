# cfar_partition clock tree: the tree of clk, early SRAM clocks, repair at both corners
set flow_dir [file dirname [file normalize [info script]]]
set stage 4_cts
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set block [ord::get_db_block]
read_timing_scenes
estimate_parasitics -placement

# Bank gates sit near the root of the tree, so their test enable and their reset-open term get
# drivers of their own from the roots of scan_en and the core reset. Left in the trees that repair
# built for the flops, the gates' checks set the partition's input timing on both pins.
source $flow_dir/../common/early_loads.tcl
set gate_pattern {^sg13g2_slgcp_}
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set test_loads {}
foreach load [tree_loads $scan_net] {
  set iterm [lindex $load 0]
  if {[regexp $gate_pattern [[[$iterm getInst] getMaster] getName]]} { lappend test_loads $load }
}
early_loads $scan_net $test_loads gate_test {*}$early_load_cells

set reset_pin [[$block findInst [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match u_window.cells* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]] findITerm RESET_B]
set reset_net [$reset_pin getNet]
while 1 {
  set driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate[a-z0-9]*)_[0-9]+$} [[$driver getMaster] getName]]} { break }
  set reset_net [[$driver findITerm A] getNet]
}
set reset_loads {}
foreach load [tree_loads $reset_net] {
  set inst [[lindex $load 0] getInst]
  if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} { lappend reset_loads $load }
}
set connections [dict create]
foreach iterm [$driver getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
}
set reset_copy_net [odb::dbNet_create $block gate_reset_root_net]
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal]} { dict set connections [[$iterm getMTerm] getName] $reset_copy_net }
}
early_cell [[$driver getMaster] getName] gate_reset_root [iterm_centre [$driver getITerms]] $connections
puts "core reset: [$driver getName] copied for the gates' reset-open term"
early_loads $reset_copy_net $reset_loads gate_reset {*}$early_load_cells
detailed_placement
estimate_parasitics -placement

# Clock tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers \
  -root_buf [lindex $cts_buffers end]
report_cts
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, for a rise of the clock at its root.
# Empty where the pin sees the falling edge.
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean arrival at the registers' clock pins, the reference of the port budgets
proc register_arrivals {scene} {
  set arrivals {}
  set db [ord::get_db]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[$db findMaster [get_property [$pin instance] ref_name]] isBlock]} { continue }
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Tree nets from an SRAM's clock net up to the clock port, each with its driver pin and place
proc tree_taps {net} {
  set taps {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend taps [list $net [get_ports [$bterm getName]] [list $x $y]]
      }
      break
    }
    set inst [$driver getInst]
    lappend taps [list $net [get_pins [$inst getName]/[[$driver getMTerm] getName]] [$inst getLocation]]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
  }
  return $taps
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM clocks ahead of the registers. Each SRAM's clock pins get a pair of buffers of their own:
# one beside the pins, and one by the driver of a net of the tree above them (or by the clock
# port), which drives the long wire between, so that the upper tree sees only a short stub and the
# SRAM a sharp edge. The tree's levels lie about 0.2 ns apart, so the buffers' sizes set the rest.
# In each round an SRAM outside its window tries the taps nearest the aim, by the delay last
# measured, with every pair of sizes, and keeps the best whose edge at the SRAM is sharp enough.
# Taps near the root move the registers' mean a little, so rounds go on until no SRAM changes.
proc tap_fanout {net far} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $far} { incr count }
  }
  return $count
}
proc advance_of {clock mean scene} {
  expr {$mean - [rise_arrival [dict get $clock pin] $scene]}
}
proc sram_clock_setting {clock} {
  set far [dict get $clock far]
  list [[$far findITerm A] getNet] [$far getLocation] [$far getMaster] [[dict get $clock near] getMaster]
}
proc set_sram_clock {clock net location far_master near_master} {
  set far [dict get $clock far]
  set input [$far findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $far setLocation {*}$location
  $far setPlacementStatus PLACED
  if {[$far getMaster] ne $far_master} { $far swapMaster $far_master }
  set near [dict get $clock near]
  if {[$near getMaster] ne $near_master} { $near swapMaster $near_master }
  estimate_parasitics -placement
}
set db [ord::get_db]
set scene [[lindex [sta::scenes] 0] name]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pins {}
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [get_pins [$inst getName]/$name] }
  }
  if {![llength $pins]} { continue }
  lassign [[$inst findITerm [lindex $sram_clock_pins 0]] getAvgXY] found pin_x pin_y
  set near [insert_buffer -buffer_cell [lindex $sram_clock_near_buffers 0] -load_pins $pins -load_pins_on_diff_nets \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock -net_name sram_clock]
  set far [insert_buffer -buffer_cell [lindex $sram_clock_far_buffers 0] -load_pins [get_pins [get_full_name $near]/A] \
    -buffer_name sram_clock -net_name sram_clock]
  set near [$block findInst [get_full_name $near]]
  set far [$block findInst [get_full_name $far]]
  dict set sram_clocks [$inst getName] [dict create pin [lindex $pins 0] near $near far $far \
    taps [tree_taps [[$far findITerm A] getNet]] delay $sram_clock_buffer_delay]
}
lassign $sram_clock_window low high
for {set round 1} {$round <= $sram_clock_rounds} {incr round} {
  set register_mean [mean [register_arrivals $scene]]
  set aim [expr {$register_mean - $sram_clock_advance}]
  set moved 0
  dict for {sram clock} $sram_clocks {
    set advance [advance_of $clock $register_mean $scene]
    puts [format "round %d: %s clocked %.3f ns ahead of the registers' mean of %.3f ns" $round $sram \
      $advance $register_mean]
    if {$advance >= $low && $advance <= $high} { continue }
    set setting [sram_clock_setting $clock]
    set ranked {}
    foreach tap [dict get $clock taps] {
      if {[tap_fanout [lindex $tap 0] [dict get $clock far]] >= $sram_clock_tap_fanout} { continue }
      set arrival [rise_arrival [lindex $tap 1] $scene]
      if {$arrival eq ""} { continue }
      lappend ranked [list [expr {abs($arrival + [dict get $clock delay] - $aim)}] {*}$tap]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_taps - 1}]] {
      lassign $candidate error net driver location
      foreach far_name $sram_clock_far_buffers {
        foreach near_name $sram_clock_near_buffers {
          set far_master [$db findMaster $far_name]
          set near_master [$db findMaster $near_name]
          set_sram_clock $clock $net $location $far_master $near_master
          set miss [expr {abs([advance_of $clock $register_mean $scene] - $sram_clock_advance)}]
          if {[get_property [dict get $clock pin] slew_max_rise] > $sram_clock_slew_limit} {
            set miss [expr {$miss + 1.0}]
          }
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $driver $location $far_master $near_master]
          }
        }
      }
    }
    lassign $best miss net driver location far_master near_master
    set_sram_clock $clock $net $location $far_master $near_master
    if {[sram_clock_setting $clock] ne $setting} { incr moved }
    set arrival [rise_arrival [dict get $clock pin] $scene]
    dict set sram_clocks $sram delay [expr {$arrival - [rise_arrival $driver $scene]}]
    puts [format "round %d: %s now on %s through %s and %s, %.3f ns ahead" $round $sram [$net getName] \
      [$far_master getName] [$near_master getName] [expr {$register_mean - $arrival}]]
  }
  if {!$moved} { break }
}
dict for {sram clock} $sram_clocks {
  foreach buffer [list [dict get $clock far] [dict get $clock near]] {
    set_dont_touch [list [$buffer getName] [[[$buffer findITerm X] getNet] getName]]
  }
}
estimate_parasitics -placement

# Setup repair at both corners, once the SRAMs are clocked early. Before that their reads miss by
# more than the repair will close, and it stops on them.
repair_timing -setup -setup_margin $setup_margin

# Hold repair at both corners, with delay cells allowed
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Figures of each scene: skew is the spread of the arrivals, midway between early and late, over
# the registers and the SRAM clock pins; then the hold cells' share of the cell area
set reports [stage_reports 4_cts]
set figures [open $reports/clock.txt w]
foreach scene [lmap each [sta::scenes] { $each name }] {
  set arrivals [register_arrivals $scene]
  set mean [mean $arrivals]
  set sinks $arrivals
  dict for {sram clock} $sram_clocks {
    foreach iterm [[[[dict get $clock near] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [rise_arrival $pin $scene]
        lappend sinks $arrival
        puts $figures [format "%s sram_advance_ns %s %.3f" $scene [get_full_name $pin] [expr {$mean - $arrival}]]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$sinks]
  set high [tcl::mathfunc::max {*}$sinks]
  puts $figures [format "%s latency_mean_ns %.3f" $scene $mean]
  puts $figures [format "%s latency_range_ns %.3f %.3f" $scene $low $high]
  puts $figures [format "%s register_spread_ns %.3f" $scene \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  puts $figures [format "%s skew_ns %.3f" $scene [expr {$high - $low}]]
  puts $figures [format "%s setup_wns_ns %.3f" $scene [sta::worst_slack -max -scene $scene]]
  puts $figures [format "%s setup_tns_ns %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
  puts $figures [format "%s hold_wns_ns %.3f" $scene [sta::worst_slack -min -scene $scene]]
  puts $figures [format "%s hold_tns_ns %.3f" $scene [sta::total_negative_slack -min -scene $scene]]
}
set hold [hold_cells]
dict for {name value} $hold {
  puts $figures [format "%s %s" $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
}
close $figures
puts [string trim [read [set file [open $reports/clock.txt]]]]
close $file
report_clock_skew > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_stage_timing 4_cts
if {[dict get $hold hold_cell_share_pct] > $hold_area_limit_pct} {
  puts [format "hold cells take %.2f%% of the cell area, over the limit of %.1f%%" \
    [dict get $hold hold_cell_share_pct] $hold_area_limit_pct]
}

write_stage
