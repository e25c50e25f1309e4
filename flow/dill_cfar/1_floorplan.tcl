# dill_cfar floorplan: outline, partitions, queue SRAMs, pins, tracks, scan flops
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/../common/scan_swap.tcl
source $flow_dir/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# Outline, frozen with the RTL, with the spine and channels that the partitions leave in the core.
# The core must be whole rows of whole sites.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set channel_width [expr {$die_width - 2 * $margin_x - 2 * $partition_width}]
set spine_height [expr {$die_height - 2 * $margin_y - 2 * $partition_height}]
puts [format "outline: partition %.2f x %.2f, spine %.2f, channel %.2f, margins x %.2f y %.2f" \
  $partition_width $partition_height $spine_height $channel_width $margin_x $margin_y]
puts [format "outline: die %.2f x %.2f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
if {$channel_width <= 0 || $channel_width > $channel_limit || $spine_height <= 0} {
  error [format "outline: partitions of %.2f x %.2f um leave a channel of %.2f um and a spine of %.2f um" \
    $partition_width $partition_height $channel_width $spine_height]
}
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set sites [expr {($die_width - 2 * $margin_x) / [microns [$site getWidth]]}]
set rows [expr {($die_height - 2 * $margin_y) / [microns [$site getHeight]]}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error [format "outline: the core inside margins of %.2f and %.2f um is not whole sites and rows" $margin_x $margin_y]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the signal layers only, in step with the core corner
set core [$block getCoreArea]
set track_offset_x [expr {fmod([microns [$core xMin]], $track_pitch_x)}]
set track_offset_y [expr {fmod([microns [$core yMin]], $track_pitch_y)}]
set inside 0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  if {[$layer getName] eq $signal_layer_bottom} { set inside 1 }
  if {!$inside} { continue }
  make_tracks [$layer getName] -x_pitch $track_pitch_x -x_offset $track_offset_x \
    -y_pitch $track_pitch_y -y_offset $track_offset_y
  if {[$layer getName] eq $signal_layer_top} { break }
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Partitions two by two around the spine
set west_x $margin_x
set east_x [expr {$margin_x + $partition_width + $channel_width}]
set south_y $margin_y
set north_y [expr {$margin_y + $partition_height + $spine_height}]
foreach {name orientation row column} $partitions {
  set x [set ${column}_x]
  set y [set ${row}_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  dict set quadrant $row-$column [$block findInst $name]
}

# Spine and channels between the placed partitions
set south_west [[dict get $quadrant south-west] getBBox]
set south_east [[dict get $quadrant south-east] getBBox]
set north_west [[dict get $quadrant north-west] getBBox]
set spine_bottom [microns [$south_west yMax]]
set spine_top [microns [$north_west yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel_left [microns [$south_west xMax]]
set channel_right [microns [$south_east xMin]]

# Queue SRAMs on the spine's centre line. Side by side they sit in the east half, from the east
# partitions' inner edge, so the spine is only one SRAM deep; stacked they stand back to back at
# the east end.
set queue_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_sram_master} {
    lappend queue_srams [$inst getName]
  }
}
set queue_srams [lsort $queue_srams]
if {[llength $queue_srams] != 2} {
  error "expected two $queue_sram_master instances, found [llength $queue_srams]"
}
set sram [$db findMaster $queue_sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set core_right [expr {$die_width - $margin_x}]
switch $queue_sram_arrangement {
  side_by_side {
    set sram_x [expr {$channel_right + $macro_halo}]
    set sram_y [expr {$spine_middle - $sram_height / 2}]
    set sram_y [expr {$margin_y + round(($sram_y - $margin_y) / 0.01) * 0.01}]
    foreach name $queue_srams orientation $queue_sram_orientations {
      place_macro -macro_name $name -orientation $orientation -location [list $sram_x $sram_y]
      set sram_x [expr {$sram_x + $sram_width + $queue_sram_gap}]
    }
    set east_gap [expr {$core_right - ($sram_x - $queue_sram_gap)}]
    if {$east_gap < $macro_halo} {
      error [format "queue SRAMs side by side end %.2f um from the core edge, inside their halo" $east_gap]
    }
  }
  stacked {
    set sram_x [expr {$core_right - $queue_sram_east_gap - $sram_width}]
    place_macro -macro_name [lindex $queue_srams 0] -orientation [lindex $queue_sram_orientations 0] \
      -location [list $sram_x [expr {$spine_middle - $sram_height}]]
    place_macro -macro_name [lindex $queue_srams 1] -orientation [lindex $queue_sram_orientations 1] \
      -location [list $sram_x $spine_middle]
    set east_gap $queue_sram_east_gap
  }
  default {
    error "queue_sram_arrangement $queue_sram_arrangement: side_by_side or stacked"
  }
}
puts [format "queue SRAMs %s, %.2f um from the core's east edge" $queue_sram_arrangement $east_gap]

# Halos, and rows cut around every macro
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set h [dbu $macro_halo]
  odb::dbBox_create $inst $h $h $h $h
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$master getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Channels between the partitions take no cells
foreach {bottom top} [list $margin_y $spine_bottom $spine_top [expr {$die_height - $margin_y}]] {
  odb::dbBlockage_create $block [dbu $channel_left] [dbu $bottom] [dbu $channel_right] [dbu $top]
}

# Pins exactly where release 1.1 has them, so that the chip takes this block as it took 1.1: the
# clock at the middle of the spine's west end, the streams at the spine's ends, ring, TAP and scan
# at the mouth of the southern channel. The plan is written from 1.1's abstract LEF.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
source $flow_dir/pins.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not in the pin plan"
  }
}

# Quiet nets
create_ndr -name quiet -spacing $quiet_net_spacing
foreach name $quiet_nets {
  if {[$block findNet $name] eq "NULL"} { error "quiet net $name is not in the design" }
  assign_ndr -ndr quiet -net $name
}

# Scan flops, shift enable on the scan_en port and shift data held low until the chains are
# stitched; the stitch puts the slot counter's and the TAP's flops back to plain ones
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set low_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $low_net
set swapped [swap_scan_flops $scan_twins $enable_net $low_net]
$low_net setDoNotTouch 1
puts "scan: $swapped flops swapped to their scan twins"

# Magnitude port registers in a strip at the west end of the spine, with the clock gate that clocks
# them, by the clock pin: their early branch leaves the gate there, since the stream leaves them about
# 2 ns of the period. The skid buffer stays out of the strip, because mag_tready's next value depends
# on the dealer's ready by the centre.
proc port_registers {patterns} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![matches [$bterm getName] $patterns]} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { continue }
      if {[[$iterm getMTerm] getName] eq "D" || [$iterm isOutputSignal]} { lappend registers $inst }
    }
  }
  return [lsort -unique $registers]
}
foreach {interface edge patterns} $pin_interfaces {
  if {$interface eq "magnitude"} { break }
}
set strip_left [microns [$core xMin]]
set strip_right [expr {$strip_left + $port_register_strip}]
set strip_bottom [expr {$spine_bottom + $macro_halo}]
set strip_top [expr {$spine_top - $macro_halo}]
set region [odb::dbRegion_create $block magnitude_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $strip_left] [dbu $strip_bottom] [dbu $strip_right] [dbu $strip_top]
set group [odb::dbGroup_create $region magnitude_ports]
set registers [port_registers $patterns]
set gates {}
foreach inst $registers {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates [$iterm getInst]
    }
  }
}
set gates [lsort -unique $gates]
foreach inst [concat $registers $gates] { $group addInst $inst }
puts [format "region magnitude_ports: %d port registers and the clock gate %s in %.2f %.2f to %.2f %.2f" \
  [llength $registers] [join [lmap gate $gates {$gate getName}] ", "] $strip_left $strip_bottom $strip_right $strip_top]

# Queue read registers beside the SRAM pins: each register that an SRAM output drives directly is
# fixed in the two rows next to the pin edge, under its pin, alternating between the rows. The read
# path leaves only about 0.3 ns for this wire.
proc pin_rows {sram} {
  global block macro_halo
  set box [$sram getBBox]
  set halo [dbu $macro_halo]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} { continue }
    if {[$sram getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {[$sram getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  return [lmap item [lrange [lsort -integer -index 0 $rows] 0 1] { lindex $item 1 }]
}
set fixed 0
foreach name $queue_srams {
  set sram [$block findInst $name]
  set rows [pin_rows $sram]
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x iterm
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [[$register getMaster] findMTerm CLK] eq "NULL"} { continue }
      set row [lindex $rows [expr {$index % 2}]]
      set site_width [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set x [expr {$pin_x - [[$register getMaster] getWidth] / 2 - $origin}]
      set x [expr {$origin + int(round(double($x) / $site_width)) * $site_width}]
      $register setOrient [$row getOrient]
      $register setLocation $x [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      incr index
      incr fixed
    }
  }
}
puts "queue read registers: $fixed fixed beside the SRAM pins"

report_stage_area 1_floorplan

write_stage
