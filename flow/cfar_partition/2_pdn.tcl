# cfar_partition power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 over the SRAMs
set flow_dir [file dirname [file normalize [info script]]]
set stage 2_pdn
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl

set block [ord::get_db_block]
lassign $supply_nets power_net ground_net

# Supply pins by their use in the masters of the design: the cells' VDD and VSS and the SRAMs'
# VDD!, VDDARRAY! and VSS!
set supply_pins [dict create POWER {} GROUND {}]
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set use [$mterm getSigType]
    if {[dict exists $supply_pins $use] && [$mterm getName] ni [dict get $supply_pins $use]} {
      dict lappend supply_pins $use [$mterm getName]
    }
  }
}
puts "supply pins: power [dict get $supply_pins POWER], ground [dict get $supply_pins GROUND]"
add_global_connection -net $power_net -pin_pattern "^([join [dict get $supply_pins POWER] |])\$" -power
add_global_connection -net $ground_net -pin_pattern "^([join [dict get $supply_pins GROUND] |])\$" -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Core grid: Metal1 rails joined straight to the TopMetal1 straps, which are the partition's
# supply pins and which the top joins from TopMetal2. Core straps on Metal5 would lie along the
# horizontal rails, and their via walls would close Metal2 and Metal4 to every crossing wire.
define_pdn_grid -name core -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins, joined to the TopMetal1 straps
# above. The pitch is short enough for both the VDD! pins, which cover a third of the macro's
# height, and the VDDARRAY! pins above them to be crossed by straps of their net.
define_pdn_grid -name sram -macro -cells [list "^$sram_master\$"] -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_strap_width -pitch $m5_sram_strap_pitch \
  -offset [expr {$m5_sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net, and each net joined into one grid
foreach net $supply_nets {
  check_power_grid -net $net -floorplanning
}

write_stage
