# dill_cfar power grid: TopMetal2 across the die, TopMetal1 trunks, rails in the spine, taps at the edges
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl

set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Supply pins of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Spine trunks at a pitch that puts one pair in the middle of the channel; the partitions cut them
# to the spine, while the channel pair runs the full height. Offsets go to a strap's centre line.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name orientation row column} $partitions {
  dict set quadrant $row-$column [[$block findInst $name] getBBox]
}
set channel_middle [expr {([microns [[dict get $quadrant south-west] xMax]] + [microns [[dict get $quadrant south-east] xMin]]) / 2}]
set trunk_pair [expr {2 * $tm1_trunk_width + $tm1_trunk_spacing}]
set first_trunk [expr {$channel_middle - $trunk_pair / 2 + $tm1_trunk_width / 2}]
set trunk_offset [expr {fmod($first_trunk - [microns [$core xMin]], $tm1_spine_pitch)}]

# TopMetal2 straps in pairs from one edge of the core to the other, the outer pairs over 5 um from
# the ring's TopMetal2
set core_height [microns [$core dy]]
set strap_pair [expr {2 * $tm2_strap_width + $tm2_strap_spacing}]
set strap_count [expr {int(($core_height - 2 * $tm2_edge_offset - $strap_pair) / $tm2_strap_pitch)}]
set strap_pitch [expr {($core_height - 2 * $tm2_edge_offset - $strap_pair) / $strap_count}]
set strap_pitch [expr {floor($strap_pitch * 200) / 200}]

# Core grid
define_pdn_grid -name top -voltage_domains Core -starts_with POWER
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_trunk_width -spacing $tm1_trunk_spacing \
  -pitch $tm1_spine_pitch -offset $trunk_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
  -pitch $strap_pitch -offset $tm2_edge_offset -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 pins join the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Queue SRAMs: Metal5 straps over their Metal4 pins, up to the spine trunks
define_pdn_grid -name queue_srams -macro -cells $queue_sram_master -grid_over_boundary
add_pdn_stripe -grid queue_srams -layer Metal5 -width $m5_sram_strap_width -pitch $m5_sram_strap_pitch \
  -offset [expr {$m5_sram_strap_pitch / 4}]
add_pdn_connect -grid queue_srams -layers {Metal4 Metal5}
add_pdn_connect -grid queue_srams -layers {Metal5 TopMetal1}

pdngen
foreach net $supply_nets {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# TopMetal2 spacing: 5 um where a line is wider than 5 um and runs beside another for over 50 um
set tm2_boxes {}
foreach net $supply_nets {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend tm2_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set tm2_faults 0
set tm2_closest ""
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
for {set i 0} {$i < [llength $tm2_boxes]} {incr i} {
  lassign [lindex $tm2_boxes $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $tm2_boxes]} {incr j} {
    lassign [lindex $tm2_boxes $j] bx0 by0 bx1 by1
    if {min($ay1 - $ay0, $ax1 - $ax0) <= $wide && min($by1 - $by0, $bx1 - $bx0) <= $wide} { continue }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > $run && $overlap_y < 0} {
      set gap [expr {-$overlap_y}]
    } elseif {$overlap_y > $run && $overlap_x < 0} {
      set gap [expr {-$overlap_x}]
    } else {
      continue
    }
    if {$tm2_closest eq "" || $gap < $tm2_closest} { set tm2_closest $gap }
    if {$gap < $wide} { incr tm2_faults }
  }
}
puts [format "TopMetal2 spacing: closest wide lines side by side over 50 um are %.2f um apart, %d pairs under 5 um" \
  [microns $tm2_closest] $tm2_faults]
if {$tm2_faults > 0} { error "TopMetal2 lines closer than 5 um" }

# Taps: five per rail on each of the outermost TopMetal2 straps, which cross every partition's
# TopMetal1 pins, so the current goes north to south on TopMetal1 from the first strap on
set sources {}
foreach net $supply_nets {
  set south ""
  set north ""
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { continue }
      if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
      if {$north eq "" || [$box yMax] > [$north yMax]} { set north $box }
    }
  }
  foreach edge {north south} {
    set box [set $edge]
    set y [expr {[microns [$box yMin]] / 2 + [microns [$box yMax]] / 2}]
    for {set i 0} {$i < $taps_per_edge} {incr i} {
      set x [expr {[microns [$die dx]] * (2 * $i + 1) / (2.0 * $taps_per_edge)}]
      lappend sources $net $edge [format %.2f $x] [format %.2f $y]
    }
  }
}
set taps [open [file rootname $::env(OUT_DB)].taps w]
foreach net $supply_nets {
  set points {}
  foreach {tap_net edge x y} $sources {
    if {$tap_net eq $net} { lappend points "\[\"TopMetal2\", $x, $y\]" }
  }
  puts $taps "sources.$net = \[[join $points {, }]\]"
  puts "taps $net: [llength $points] points"
}
close $taps
foreach {net edge x y} $sources { puts "tap $net $edge $x $y" }

write_stage
