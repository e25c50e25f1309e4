# dill_cfar clock tree: trunk to the partitions' gates, the top's gated tree, early branches, repair
set flow_dir [file dirname [file normalize [info script]]]
set stage 4_cts
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set db [ord::get_db]
set block [ord::get_db_block]
read_timing_scenes
estimate_parasitics -placement
set scene [[lindex [sta::scenes] 0] name]

# Partition resets. The partitions' timing views time rst_n through their scan-mode reset bypass,
# which asks it early in the cycle, so each rst_n pin gets a driver of its own beside it, fed by a
# head at their centre from the root of the core reset, ahead of the tree that repair built for the
# top's own flops.
source $flow_dir/../common/early_loads.tcl
set partition_resets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} { lappend partition_resets [$inst findITerm rst_n] }
}
set reset_net [[lindex $partition_resets 0] getNet]
while 1 {
  set driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} { break }
  set reset_net [[$driver findITerm A] getNet]
}
set reset_loads {}
foreach load [tree_loads $reset_net] {
  if {[lindex $load 0] in $partition_resets} { lappend reset_loads $load }
}
if {[llength $reset_loads] != [llength $partition_resets] || [llength [lsort -unique [lmap load $reset_loads {lindex $load 1}]]] != 1} {
  error "partition resets: [llength $reset_loads] of [llength $partition_resets] rst_n pins found behind [$reset_net getName], or of both polarities"
}
set head_net [odb::dbNet_create $block partition_reset_head_net]
set parity [lindex $reset_loads 0 1]
early_cell [lindex $partition_reset_head $parity] partition_reset_head [iterm_centre $partition_resets] \
  [dict create A $reset_net [expr {$parity ? "Y" : "X"}] $head_net]
set index 0
foreach iterm $partition_resets {
  set net [odb::dbNet_create $block partition_reset_${index}_net]
  $iterm disconnect
  $iterm connect $net
  early_cell $partition_reset_buffer partition_reset_$index [iterm_centre [list $iterm]] [dict create A $head_net X $net]
  incr index
}
puts "partition resets: [llength $partition_resets] rst_n pins behind their own drivers from [$reset_net getName]"
detailed_placement
estimate_parasitics -placement

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc pin_of {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc location_of {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Clock nets below the given nets, through clock gates, muxes, buffers and inverters, up to the
# register, latch and macro clock pins
set clock_path_cells {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_}
proc clock_nets_below {nets} {
  global clock_path_cells
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $found} { continue }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $clock_path_cells [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# The top's gate drives the magnitude port registers; the partitions' gates drive their clock pins
set magnitude_registers [magnitude_registers]
set top_gate [driver_of [[[lindex $magnitude_registers 0] findITerm CLK] getNet]]
set partition_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_gates [driver_of [[$inst findITerm clk] getNet]]
  }
}
puts "clock gates: [$top_gate getName] for the top, [join [lmap gate $partition_gates {$gate getName}] {, }] for the partitions"

# Trunk: everything on the clock port but the top's gate moves behind one strong buffer by the
# pin, whose net the builder carries along the spine
set root [[$block findBTerm $clock_port] getNet]
set trunk_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $top_gate} { lappend trunk_loads [pin_of $iterm] }
}
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
insert_buffer -buffer_cell $trunk_buffer -load_pins $trunk_loads -load_pins_on_diff_nets \
  -location [list [expr {[microns $pin_x] + $trunk_buffer_offset}] [microns $pin_y]] \
  -buffer_name clock_trunk -net_name clock_trunk

# Partition clock buffers: each partition's clock pin gets a strong buffer of its own beside its
# gate, fed straight from the gate after the trees are built. The gate's lockup latches keep their
# own tree, which would otherwise be balanced against the partition's internal latency and push
# the pin late.
set hand_built {}
set partition_buffers {}
foreach gate $partition_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $partition_master} { continue }
    set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins [pin_of $iterm] \
      -location [location_of $gate] -buffer_name partition_clock -net_name partition_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $root
    lappend partition_buffers $buffer $gate
    lappend hand_built $buffer
  }
}

# Free registers: the top's flops that hang on its gate's output without a bank gate of their own
# move behind one buffer by their centre. The bank gates stay on the gate's output, so the builder
# clocks them and this buffer alike, and a chain ahead of the buffer later brings the free flops
# level with the gated ones, which come a gate and a subtree later.
set top_net [[$top_gate findITerm GCLK] getNet]
set free_pins {}
set x 0
set y 0
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"
      || [regexp $clock_path_cells [[$inst getMaster] getName]]} { continue }
  lassign [$iterm getAvgXY] found pin_x pin_y
  incr x $pin_x
  incr y $pin_y
  lappend free_pins [pin_of $iterm]
}
set free_centre [list [microns [expr {$x / [llength $free_pins]}]] [microns [expr {$y / [llength $free_pins]}]]]
set free_head [insert_buffer -buffer_cell $free_clock_buffer -load_pins $free_pins -load_pins_on_diff_nets \
  -location $free_centre -buffer_name free_clock -net_name free_clock]
puts "free registers: [llength $free_pins] behind [get_full_name $free_head]"

# Trees on every clock net below the ports but the port net of clk itself
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ni $roots} { lappend roots [$bterm getNet] }
  }
}
set tree_nets {}
foreach net [clock_nets_below $roots] {
  if {$net ne $root && [driver_of $net] ni $hand_built} { lappend tree_nets $net }
}
puts "clock tree nets: [join [lmap net $tree_nets {$net getName}]]"
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] -clk_nets [lmap net $tree_nets {$net getName}]
report_cts
estimate_parasitics -placement

foreach {buffer gate} $partition_buffers {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
}

# Mean arrival at the top's own rising-edge registers, as the port budgets count it: macros and
# clock gates are left out
proc register_mean {scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} { continue }
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  mean $arrivals
}

# Free registers level with the gated ones: buffers ahead of their head until their mean arrival
# reaches the mean of the flops behind bank gates
proc gated_register_mean {scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} { continue }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { break }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [$driver findITerm GCLK] ne "NULL" && ![string match u_scan_clocking.* [$driver getName]]} {
      set arrival [rise_arrival $pin $scene]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
  }
  mean $arrivals
}
estimate_parasitics -placement
set aim [gated_register_mean $scene]
set free_first [lindex $free_pins 0]
set free_mean [mean [lmap pin $free_pins {rise_arrival $pin $scene}]]
set chain 0
while {$free_mean < $aim - $free_chain_step / 2 && $chain < $free_chain_limit} {
  set free_head [insert_buffer -buffer_cell $free_chain_buffer -load_pins [get_pins [get_full_name $free_head]/A] \
    -location $free_centre -buffer_name free_clock -net_name free_clock]
  estimate_parasitics -placement
  set free_mean [mean [lmap pin $free_pins {rise_arrival $pin $scene}]]
  incr chain
}
puts [format "free registers: %d buffers ahead, mean at %.3f ns against the gated flops' %.3f ns" $chain $free_mean $aim]

# The top's tree behind a chain of its own at the top gate's output, so that the top's registers
# come a set time ahead of the partitions' registers. The bank gates deepen the partitions' trees
# by about 0.4 ns, and without the chain the two levels lay 0.96 ns apart, over the 0.8 ns that
# the specification allows across the hierarchy.
proc partition_register_mean {scene} {
  global blocks
  set corner [lindex [split $scene _] end]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $blocks [$master getName]]} { continue }
    set iterm [$inst findITerm clk]
    set pin [get_pins [$inst getName]/clk]
    set view [file dirname [dict get $blocks [$master getName]]]/[$master getName]_$corner.lib
    lassign [block_clock_latency $view clk [get_property $pin slew_max_rise]] low high
    lappend arrivals [expr {[rise_arrival $pin $scene] + $high}]
  }
  mean $arrivals
}
set top_loads {}
foreach iterm [$top_net getITerms] {
  if {[$iterm isInputSignal]} { lappend top_loads [pin_of $iterm] }
}
set top_head [insert_buffer -buffer_cell $top_chain_buffer -load_pins $top_loads -load_pins_on_diff_nets \
  -location [location_of $top_gate] -buffer_name top_clock -net_name top_clock]
estimate_parasitics -placement
set aim [expr {[partition_register_mean $scene] - $top_register_advance}]
set chain 1
while {[register_mean $scene] < $aim - $top_chain_step / 2 && $chain < $top_chain_limit} {
  set top_head [insert_buffer -buffer_cell $top_chain_buffer -load_pins [get_pins [get_full_name $top_head]/A] \
    -location [location_of $top_gate] -buffer_name top_clock -net_name top_clock]
  estimate_parasitics -placement
  incr chain
}
puts [format "top registers: %d buffers behind the top gate, mean at %.3f ns, aim %.3f ns" $chain \
  [register_mean $scene] $aim]

# Lockup latch trees: each starts with a small buffer beside its gate. The gate is a weak cell, and
# a tree whose first buffer the builder placed by the latches, up to 150 um away, slowed its edge
# and made the partition's clock pin up to 0.1 ns later than the others.
foreach {buffer gate} $partition_buffers {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} { lappend loads [pin_of $iterm] }
  }
  insert_buffer -buffer_cell $lockup_clock_buffer -load_pins $loads -location [location_of $gate] \
    -buffer_name lockup_clock -net_name lockup_clock
}
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement


# Branches with a head buffer by their sinks and a far buffer at a tap of the top's gated tree.
# A tap is the driver of a net of that tree within reach of the head and of the right polarity.
# Each round, a branch outside its window tries the taps nearest its aim by the delay last
# measured, with every pair of sizes, and keeps the best whose edges at the sinks and at the head
# are sharp enough. The taps tried differ in arrival, one for each level of the tree: taps of one
# level arrive alike, and a branch whose sizes can't reach the aim from one needs another level.
proc branch_setting {branch} {
  set far [dict get $branch far]
  list [[$far findITerm A] getNet] [$far getLocation] [$far getMaster] [[dict get $branch head] getMaster]
}
proc set_branch {branch net location far_master head_master} {
  set far [dict get $branch far]
  set input [$far findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $far setLocation {*}$location
  $far setPlacementStatus PLACED
  if {[$far getMaster] ne $far_master} { $far swapMaster $far_master }
  set head [dict get $branch head]
  if {[$head getMaster] ne $head_master} { $head swapMaster $head_master }
  estimate_parasitics -placement
}
proc branch_arrival {branch scene} { rise_arrival [dict get $branch pin] $scene }
proc branch_taps {branch scene} {
  global tree_nets_top branch_tap_fanout
  set head [dict get $branch head]
  lassign [$head getLocation] head_x head_y
  set taps {}
  foreach net $tree_nets_top {
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq [dict get $branch far]} { continue }
    # A net already at the cells' fanout limit takes no further branch, unless it is this one's
    set loads 0
    set here 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm getInst] eq [dict get $branch far]} { set here 1 }
    }
    if {$loads >= $branch_tap_fanout && !$here} { continue }
    lassign [$driver getLocation] x y
    if {[microns [expr {abs($x - $head_x) + abs($y - $head_y)}]] > [dict get $branch reach]} { continue }
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { set output [pin_of $iterm] }
    }
    set arrival [rise_arrival $output $scene]
    if {$arrival ne ""} { lappend taps [list $net [$driver getLocation] $arrival] }
  }
  return $taps
}
proc place_branches {aims scene} {
  global branches branch_far_buffers branch_near_buffers branch_slew_limit branch_wire_slew_limit \
    branch_taps branch_tap_spread db
  set moved 0
  dict for {name branch} $branches {
    lassign [dict get $aims $name] aim low high
    set arrival [branch_arrival $branch $scene]
    puts [format "%s: clock at %.3f ns, aim %.3f ns" $name $arrival $aim]
    if {$arrival >= $low && $arrival <= $high} { continue }
    set setting [branch_setting $branch]
    set ranked {}
    foreach tap [branch_taps $branch $scene] {
      lassign $tap net location arrival
      lappend ranked [list [expr {abs($arrival + [dict get $branch delay] - $aim)}] $net $location $arrival]
    }
    set candidates {}
    foreach candidate [lsort -real -index 0 $ranked] {
      set close 0
      foreach chosen $candidates {
        if {abs([lindex $chosen 3] - [lindex $candidate 3]) < $branch_tap_spread} { set close 1 }
      }
      if {!$close && [llength $candidates] < $branch_taps} { lappend candidates $candidate }
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate error net location tap_arrival
      foreach far_name $branch_far_buffers {
        foreach head_name $branch_near_buffers {
          set far_master [$db findMaster $far_name]
          set head_master [$db findMaster $head_name]
          set_branch $branch $net $location $far_master $head_master
          set miss [expr {abs([branch_arrival $branch $scene] - $aim)}]
          set head_input [get_pins [[dict get $branch head] getName]/A]
          if {[get_property [dict get $branch pin] slew_max_rise] > $branch_slew_limit
              || [get_property $head_input slew_max_rise] > $branch_wire_slew_limit} {
            set miss [expr {$miss + 1.0}]
          }
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $location $far_master $head_master $tap_arrival]
          }
        }
      }
    }
    if {$best eq ""} {
      error "$name: no tap of the top's tree within [dict get $branch reach] um"
    }
    lassign $best miss net location far_master head_master tap_arrival
    set_branch $branch $net $location $far_master $head_master
    if {[branch_setting $branch] ne $setting} { incr moved }
    set arrival [branch_arrival $branch $scene]
    dict set branches $name delay [expr {$arrival - $tap_arrival}]
    puts [format "%s: now on %s through %s and %s, clock at %.3f ns" $name [$net getName] \
      [$far_master getName] [$head_master getName] $arrival]
  }
  return $moved
}

# Nets of the top's gated tree, which alone may feed its registers' branches
set top_net [[$top_gate findITerm GCLK] getNet]
set tree_nets_top {}
foreach net [clock_nets_below [list $top_net]] {
  set driver [driver_of $net]
  if {$net eq $top_net || ($driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]])
      || ($driver ne "" && [string match sg13g2_inv_* [[$driver getMaster] getName]])} {
    lappend tree_nets_top $net
  }
}

set branches {}

# Reset branch: the partitions' timing views time rst_n against their registers through the
# scan-mode reset bypass, which leaves the top about 2.5 ns of the period for it. The registers
# that drive the partitions' resets take an early branch.
set reset_pins {}
foreach pin [get_fanin -to [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] -filter "name == rst_n"] \
    -startpoints_only] {
  if {[get_property $pin direction] ne "input"} { continue }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} { lappend reset_pins $pin }
}
if {[llength $reset_pins]} {
  set first [sta::sta_to_db_inst [[lindex $reset_pins 0] instance]]
  set head [insert_buffer -buffer_cell [lindex $branch_near_buffers 0] -load_pins $reset_pins -load_pins_on_diff_nets \
    -location [location_of $first] -buffer_name reset_clock -net_name reset_clock]
  set far [insert_buffer -buffer_cell [lindex $branch_far_buffers 0] -load_pins [get_pins [get_full_name $head]/A] \
    -buffer_name reset_clock -net_name reset_clock]
  dict set branches reset [dict create head [$block findInst [get_full_name $head]] \
    far [$block findInst [get_full_name $far]] pin [lindex $reset_pins 0] reach $reset_tap_distance delay $branch_buffer_delay]
  puts "reset branch: [join [lmap pin $reset_pins {get_full_name $pin}] {, }]"
}

# SRAM branches: a pair of buffers for each queue SRAM's clock pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} { continue }
  set pins {}
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [get_pins [$inst getName]/$name] }
  }
  if {![llength $pins]} { continue }
  lassign [[$inst findITerm [lindex $sram_clock_pins 0]] getAvgXY] found x y
  set head [insert_buffer -buffer_cell [lindex $branch_near_buffers 0] -load_pins $pins -load_pins_on_diff_nets \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock -net_name sram_clock]
  set far [insert_buffer -buffer_cell [lindex $branch_far_buffers 0] -load_pins [get_pins [get_full_name $head]/A] \
    -buffer_name sram_clock -net_name sram_clock]
  dict set branches [$inst getName] [dict create head [$block findInst [get_full_name $head]] \
    far [$block findInst [get_full_name $far]] pin [lindex $pins 0] reach $sram_tap_distance delay $branch_buffer_delay]
}

# Register ring in the scan modes: its registers take the top's gated clock through the clock mux,
# behind the ring's own tree. The mux's input from the gated tree gets a branch of its own, tapped
# so that the ring registers come out at the top registers' mean and scan paths between the two
# need no hold cells.
set ring_registers {}
foreach net [clock_nets_below $roots] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} { continue }
    if {$net in $tree_nets_top} { continue }
    set ring_input [pin_of $iterm]
    set gated_input ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] in $tree_nets_top} { set gated_input [pin_of $input] }
    }
    if {$gated_input eq ""} { continue }
    set ring_clock ""
    foreach clock [all_clocks] {
      if {[llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]] && [rise_arrival $ring_input $scene [get_name $clock]] ne ""} {
        set ring_clock [get_name $clock]
      }
    }
    set ring_registers [all_registers -rise_clock $ring_clock -edge_triggered -clock_pins]
    set head [insert_buffer -buffer_cell [lindex $branch_near_buffers 0] -load_pins $gated_input \
      -location [location_of $inst] -buffer_name ring_clock -net_name ring_clock]
    set far [insert_buffer -buffer_cell [lindex $branch_far_buffers 0] -load_pins [get_pins [get_full_name $head]/A] \
      -buffer_name ring_clock -net_name ring_clock]
    dict set branches ring [dict create head [$block findInst [get_full_name $head]] \
      far [$block findInst [get_full_name $far]] pin $gated_input reach $ring_tap_distance delay $branch_buffer_delay]
  }
}
estimate_parasitics -placement

# Aims at the slow corner: the reset registers at a fixed latency, the SRAMs ahead of the mean
for {set round 1} {$round <= $branch_rounds} {incr round} {
  set mean [register_mean $scene]
  set reset_aim [expr {$mean - $reset_clock_advance}]
  set aims [dict create reset [list $reset_aim [expr {$reset_aim - $reset_clock_tolerance}] \
    [expr {$reset_aim + $reset_clock_tolerance}]]]
  lassign $sram_clock_window low high
  if {[llength $ring_registers]} {
    set ring_delay [expr {[mean [lmap pin $ring_registers {rise_arrival $pin $scene $ring_clock}]] \
      - [rise_arrival $ring_input $scene $ring_clock]}]
    set aim [expr {$mean - $ring_delay}]
    dict set aims ring [list $aim [expr {$aim - $ring_clock_tolerance}] [expr {$aim + $ring_clock_tolerance}]]
  }
  dict for {name branch} $branches {
    if {$name ni {ring reset}} {
      dict set aims $name [list [expr {$mean - $sram_clock_advance}] [expr {$mean - $high}] [expr {$mean - $low}]]
    }
  }
  puts [format "round %d: registers' mean %.3f ns" $round $mean]
  if {![place_branches $aims $scene]} { break }
}
dict for {name branch} $branches {
  foreach buffer [list [dict get $branch far] [dict get $branch head]] {
    set_dont_touch [list [$buffer getName] [[[$buffer findITerm X] getNet] getName]]
  }
}

# Tree cells that the branches left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $name]} { continue }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm [expr {[string match sg13g2_buf_* $name] ? "X" : "Y"}]] getNet]
    if {$input eq "NULL" || $input ni $tree_nets_top || $output eq "NULL"} { continue }
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] > 1} { continue }
    puts "[$inst getName] drives nothing once the branches are placed: removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
  }
}
estimate_parasitics -placement

# Shift slot counter: its registers take the ungated clock, which reaches them well before the
# gated tree reaches the top's other registers. A chain of buffers ahead of them brings them to
# the registers' mean, so that they count in the domain's skew like the rest.
set ungated {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $name]} {
      lappend nets [[$inst findITerm [expr {[string match sg13g2_buf_* $name] ? "X" : "Y"}]] getNet]
    } elseif {![regexp $clock_path_cells $name] && ![[$inst getMaster] isBlock]} {
      lappend ungated $iterm
    }
  }
}
set x 0
set y 0
foreach iterm $ungated {
  lassign [$iterm getAvgXY] found pin_x pin_y
  incr x $pin_x
  incr y $pin_y
}
set centre [list [microns [expr {$x / [llength $ungated]}]] [microns [expr {$y / [llength $ungated]}]]]
set first [pin_of [lindex $ungated 0]]
set head [insert_buffer -buffer_cell $slot_chain_buffer -load_pins [lmap iterm $ungated {pin_of $iterm}] \
  -load_pins_on_diff_nets -location $centre -buffer_name slot_clock -net_name slot_clock]
estimate_parasitics -placement
set aim [register_mean $scene]
set chain 1
while {[rise_arrival $first $scene] < $aim - $slot_chain_step / 2 && $chain < $slot_chain_limit} {
  set head [insert_buffer -buffer_cell $slot_chain_buffer -load_pins [get_pins [get_full_name $head]/A] \
    -location $centre -buffer_name slot_clock -net_name slot_clock]
  estimate_parasitics -placement
  incr chain
}
puts [format "slot counter: %d registers behind %d buffers, clock at %.3f ns against the mean of %.3f ns" \
  [llength $ungated] $chain [rise_arrival $first $scene] $aim]

# Every clock gets a built tree: a net that still drives sinks straight from a port, gate or mux
# gets a buffer
foreach net [clock_nets_below $roots] {
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp $clock_path_cells [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [pin_of $iterm]
    }
  }
  if {![llength $loads]} { continue }
  set buffer [insert_buffer -buffer_cell $small_tree_buffer -load_pins $loads -load_pins_on_diff_nets \
    -buffer_name clock_leaf -net_name clock_leaf]
  puts "clock net [$net getName] drove [llength $loads] sinks unbuffered: [get_full_name $buffer] added"
}
estimate_parasitics -placement

# Branch buffers are made legal where they were tapped and then fixed there. Setup repair moves
# cells along late paths, clock buffers among them, and a far buffer that it moved next to its
# head lost the wire delay that its aim counted on (0.19 ns).
detailed_placement
dict for {name branch} $branches {
  foreach buffer [list [dict get $branch far] [dict get $branch head]] {
    $buffer setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
set mean [register_mean $scene]
dict for {name branch} $branches {
  puts [format "%s: clock at %.3f ns once placed, registers' mean %.3f ns" $name [branch_arrival $branch $scene] $mean]
}

# Port budgets again, on the tree as the branches and chains left it. Their reference register is
# the one nearest the mean, and read before the branches it once was a ring register, which clk
# reaches only in the scan modes: the functional budgets then lost the tree's latency, and the
# magnitude port missed hold by 1.3 ns.
read_constraints
estimate_parasitics -placement

# Queue read registers clocked a fixed time after their bank's SRAM. They capture the SRAMs' reads,
# which take 5.6 ns, so a chain ahead of their gate gives the reads time; aimed at the SRAM's own
# clock, the read's skew does not follow the drift of the registers' mean.
foreach name $read_register_gates sram $read_register_srams {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "read registers: no gate $name" }
  set pins {}
  foreach load [tree_loads [[$gate findITerm GCLK] getNet]] {
    set iterm [lindex $load 0]
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins [pin_of $iterm] }
  }
  set sram_clock [get_pins $sram/A_CLK]
  if {![llength $sram_clock]} { error "read registers: no SRAM clock pin $sram/A_CLK" }
  set aim [expr {[rise_arrival $sram_clock $scene] + $read_sram_skew}]
  set chain {}
  while {[mean [lmap pin $pins { rise_arrival $pin $scene }]] < $aim && [llength $chain] < $read_chain_limit} {
    set buffer [insert_buffer -buffer_cell $read_chain_buffer -load_pins [get_pins $name/CLK] \
      -location [location_of $gate] -buffer_name read_clock -net_name read_clock]
    estimate_parasitics -placement
    lappend chain [get_full_name $buffer]
  }
  # The smallest buffer steps by about 0.07 ns, and the stronger ones are a little faster: of every
  # choice of sizes for the chain's buffers, the one that lands nearest the aim is kept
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
    if {![llength $choice]} { continue }
    foreach buffer $chain master $choice { replace_cell $buffer $master }
    estimate_parasitics -placement
    set miss [expr {abs([mean [lmap pin $pins { rise_arrival $pin $scene }]] - $aim)}]
    if {$best eq "" || $miss < [lindex $best 1]} { set best [list $choice $miss] }
  }
  if {$best ne ""} {
    foreach buffer $chain master [lindex $best 0] { replace_cell $buffer $master }
    estimate_parasitics -placement
  }
  puts [format "read registers of %s: %d buffers ahead (%s), mean at %.3f ns, aim %.3f ns, %.3f ns after the SRAM" \
    $name [llength $chain] [join [lindex $best 0] {, }] [mean [lmap pin $pins { rise_arrival $pin $scene }]] $aim \
    [expr {[mean [lmap pin $pins { rise_arrival $pin $scene }]] - [rise_arrival $sram_clock $scene]}]]
}

# Setup repair at both corners
repair_timing -setup -setup_margin $setup_margin

# Hold repair at both corners, with delay cells allowed. The margin is kept at the queue SRAMs'
# clock pins alone, as more hold uncertainty there, since elsewhere the extracted routes are
# repaired once more and a margin on every path only added cells.
set sram_clock_sinks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] \
  -filter "name == A_CLK || name == A_BIST_CLK"]
set modes [lmap file $::env(SDC) { file rootname [file tail $file] }]
foreach mode $modes {
  set_mode $mode
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $hold_margin}] $sram_clock_sinks
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 0.0
set_dont_use $hold_delay_cells
foreach mode $modes {
  set_mode $mode
  set_clock_uncertainty -hold $clock_hold_uncertainty $sram_clock_sinks
}
set_mode [lindex $modes 0]
detailed_placement
check_placement
estimate_parasitics -placement

# Figures of each scene, then the hold cells' share of the cell area
set reports [stage_reports 4_cts]
set port_pins [port_registers]
set figures [open $reports/clock.txt w]
foreach each [lmap scene [sta::scenes] { $scene name }] {
  if {![string match func_* $each]} { continue }
  foreach line [clock_figures $each $magnitude_registers $port_pins] {
    puts $figures $line
  }
}
foreach each [lmap scene [sta::scenes] { $scene name }] {
  foreach line [port_offset_figures $each] {
    puts $figures $line
  }
}
foreach line [scene_timing] {
  puts $figures $line
}
set hold [hold_cells]
dict for {name value} $hold {
  puts $figures [format "%s %s" $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
}
close $figures
puts [string trim [read [set file [open $reports/clock.txt]]]]
close $file
set skew [open $reports/skew.rpt w]
set latency [open $reports/latency.rpt w]
foreach each [lmap scene [sta::scenes] { $scene name }] {
  with_output_to_variable setup_text { report_clock_skew -scenes $each -include_internal_latency }
  with_output_to_variable hold_text { report_clock_skew -hold -scenes $each -include_internal_latency }
  with_output_to_variable latency_text { report_clock_latency -scenes $each -include_internal_latency }
  puts $skew "Scene $each\n$setup_text\n$hold_text"
  puts $latency "Scene $each\n$latency_text"
}
close $skew
close $latency
report_stage_timing 4_cts
if {[dict get $hold hold_cell_share_pct] > $hold_area_limit_pct} {
  puts [format "hold cells take %.2f%% of the cell area, over the limit of %.1f%%" \
    [dict get $hold hold_cell_share_pct] $hold_area_limit_pct]
}

write_stage
