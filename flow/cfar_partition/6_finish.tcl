# cfar_partition final views: database, DEF, netlist, GDS and the abstract for the top
set flow_dir [file dirname [file normalize [info script]]]
set stage 6_finish
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set block [ord::get_db_block]
set final $::env(BUILD_DIR)/6_final

# The routed layout as it stands: legal placement, supply pins joined, every net routed
check_placement
foreach net $supply_nets {
  check_power_grid -net $net
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, [lindex $unrouted 0] first"
}

# Areas and utilization of the final layout
report_stage_area 6_finish

# Database, DEF and netlist. Fill cells carry no logic and stay out of the netlist.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v
if {[file normalize $::env(OUT_DB)] ne [file normalize $final.odb]} {
  file copy -force $final.odb $::env(OUT_DB)
}

# Abstract for the top: every layer that the partition uses is blocked over it, and the top joins
# it at the signal pins on its edge and the TopMetal1 supply pins
write_abstract_lef -bloat_occupied_layers $final.lef

# GDS from the DEF, with the kit's layer map and the layouts of the cells and SRAMs
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach sram $kit_srams {
  if {[[ord::get_db] findMaster $sram] ne "NULL"} {
    lappend lefs $kit/sg13g2_sram/lef/$sram.lef
    lappend layouts $kit/sg13g2_sram/gds/$sram.gds
  }
}
set project [file dirname [file dirname $flow_dir]]
puts [exec $::env(PYTHON_EXE) $project/scripts/gds_merge.py --def $final.def --top $level \
  --map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map --lef {*}$lefs --cells {*}$layouts \
  --output $final.gds 2>@1]
