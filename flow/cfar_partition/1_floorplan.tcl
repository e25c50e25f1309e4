# cfar_partition floorplan: outline, line-buffer SRAMs, pin field, tracks, scan flops
set flow_dir [file dirname [file normalize [info script]]]
set stage 1_floorplan
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/../common/scan_swap.tcl
source $flow_dir/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# Outline, frozen with the RTL; the core inside the margins must be whole rows of whole sites
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set site [[$inst getMaster] getSite]
    break
  }
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set sites [expr {$core_width / [microns [$site getWidth]]}]
set rows [expr {$core_height / [microns [$site getHeight]]}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error [format "outline: a core of %.2f x %.2f um is not whole sites and rows" $core_width $core_height]
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height [expr {round($rows)}] [expr {round($sites)}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the signal layers only, in step with the rows
set core [$block getCoreArea]
set track_offset_x [expr {fmod([microns [$core xMin]], $track_pitch_x)}]
set track_offset_y [expr {fmod([microns [$core yMin]], $track_pitch_y)}]
set signal_layers {}
set inside 0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $signal_layer_bottom} { set inside 1 }
  if {$inside} { lappend signal_layers [$layer getName] }
  if {[$layer getName] eq $signal_layer_top} break
}
foreach layer $signal_layers {
  make_tracks $layer -x_pitch $track_pitch_x -x_offset $track_offset_x \
    -y_pitch $track_pitch_y -y_offset $track_offset_y
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Line-buffer SRAMs by master, in name order: the first two along the south edge of the core, the
# other two at the west end of its north edge, each row from west to east
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four $sram_master, found [llength $srams]"
}
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# The orientations and halos assume that every signal pin of the SRAM is on its lower edge
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [[$mterm getBBox] yMin] != 0} {
    error "$sram_master pin [$mterm getName] is not on the macro's lower edge"
  }
}
set row_y [dict create south [microns [$core yMin]] north [expr {[microns [$core yMax]] - $sram_height}]]
set index 0
foreach {row orientation} $sram_rows {
  for {set column 0} {$column < 2} {incr column} {
    set name [lindex $srams $index]
    set x [expr {[microns [$core xMin]] + $column * ($sram_width + $sram_gap)}]
    place_macro -macro_name $name -location [list $x [dict get $row_y $row]] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    puts [format "sram: %s %s at (%.2f, %.2f) to (%.2f, %.2f), pins facing %s" $name $orientation \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
      [expr {$row eq "south" ? "north" : "south"}]]
    incr index
  }
}

# Keep-outs. Rows are cut before the halos are set, because the row cutter takes an instance's
# halo in place of its own widths. The halos are in the die's frame, wide on the pin edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo
foreach name $srams {
  set inst [$block findInst $name]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  odb::dbBox_create $inst [dbu $macro_halo] [dbu [expr {$pins_up ? $macro_halo : $macro_pin_halo}]] \
    [dbu $macro_halo] [dbu [expr {$pins_up ? $macro_pin_halo : $macro_halo}]]
}

# Pin field at the east end of the north edge, clear of the north SRAMs
set field_end [expr {$die_width - $pin_field_corner}]
set field_start [expr {$field_end - $pin_field_length}]
set north_row_end [expr {[microns [$core xMin]] + 2 * $sram_width + $sram_gap + $macro_halo}]
if {$field_start < $north_row_end} {
  error "pin field starts at $field_start, over the north SRAMs up to $north_row_end"
}

# Signal pins by interface, each bus in bit order
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set groups {}
set claimed {}
foreach {interface patterns} $pin_interfaces {
  set members {}
  foreach name $signal_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $claimed} {
        lappend members $name
        lappend claimed $name
      }
    }
  }
  if {![llength $members]} {
    error "no pins for the $interface interface"
  }
  lappend groups $interface [lsort -dictionary $members]
}
set stray {}
foreach name $signal_pins {
  if {$name ni $claimed} { lappend stray $name }
}
if {[llength $stray]} {
  error "pins of no interface: $stray"
}

# One stretch per interface, in the order of the settings from west to east, and the pins spread
# evenly over the field
set pitch [expr {$pin_field_length / [llength $signal_pins]}]
set start $field_start
foreach {interface members} $groups {
  set end [expr {$start + $pitch * [llength $members]}]
  set_io_pin_constraint -pin_names $members -region [format "top:%.2f-%.2f" $start $end]
  set_io_pin_constraint -pin_names $members -group -order
  puts [format "pins: %-5s %3d from x = %.1f to %.1f" $interface [llength $members] $start $end]
  set start $end
}
set spacing [expr {floor($pitch / $track_pitch_x) * $track_pitch_x}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $spacing

# No tap cells: the kit's cells carry their own well ties

# Scan flops, shift enable on the scan_en port and shift data held low until the chains are stitched
set enable_net [[$block findBTerm $scan_enable_port] getNet]
lassign $scan_tie_cell tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie_low]
set low_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $low_net
set swapped [swap_scan_flops $scan_twins $enable_net $low_net]
puts "scan: $swapped flops swapped to their scan twins"

# The stitch after global placement rewires every load of the tie net, so repair is kept from
# buffering its 4,500 loads until then
$low_net setDoNotTouch 1

report_stage_area 1_floorplan

write_stage
