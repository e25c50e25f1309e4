# dill_cfar ECO round: the edit list on the routed database, new and changed cells legalized, their
# nets routed again, fill, and the final views with the partitions' layout merged in
set flow_dir [file dirname [file normalize [info script]]]
set stage 7_eco_round
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/../eco/eco.tcl
source $flow_dir/../eco/edits.tcl
source [file normalize $flow_dir/../../tools/eco/hooks/$level/7_eco_round.tcl]

set block [ord::get_db_block]
set reports [stage_reports 7_eco_round]
set eco_figures [open $reports/figures.txt w]
set final $::env(BUILD_DIR)/7_eco
set ::clock_tree_built 1

# Start: the routed database, timed on the parasitics that the start's timing session extracted
eco_read_parasitics $::env(SPEF_BASE)
eco_scenes
eco_record_timing start

# Edits, in a session of incremental global routing. Fill comes out first, so that new and resized
# cells find room beside their place.
set cells [eco_cells]
set nets [eco_nets]
set fill [eco_fill_cells]
remove_fillers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} [lindex $layer_adjustment_sets 0] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set eco_edits_done {}
source $::env(ECO_EDITS)
global_connect
eco_record edits count [llength $eco_edits_done]
eco_record_timing edits

# Legalization of new and changed cells alone. A metal-only round has none.
set changed [eco_changed_cells $cells]
if {!$eco_metal_only} {
  eco_legalize $changed
}
eco_record placement changed_cells [llength $changed]

# Routes of the touched nets, global then detailed
set touched [eco_touched_nets $cells $nets]
eco_record routing touched_nets [llength $touched]
eco_clear_wires $touched
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt
eco_record detailed_route router_violations [eco_violations $reports/drc.rpt]

# Antennas: rerouted long nets can break the rules again, so diodes and routes are repeated
set antennas [check_antennas -report_file $reports/antennas_routed.rpt]
for {set round 1} {$antennas > 0 && !$eco_metal_only && $round <= 3} {incr round} {
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  set diodes [eco_changed_cells $cells]
  eco_legalize $diodes
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt
  set antennas [check_antennas -report_file $reports/antennas_routed.rpt]
  eco_record antenna_round_$round antenna_violations $antennas
}

# Fill: the start's fill where nothing new sits, then the gaps; supply pins
set changed [eco_changed_cells $cells]
eco_record fill restored [eco_restore_fill $fill $changed] of [llength $fill]
if {$eco_metal_only} {
  eco_metal_only_check $cells
} else {
  filler_placement -prefix eco_fill_ $fill_cells
}
global_connect
check_placement
foreach net $supply_nets {
  check_power_grid -net $net -dont_require_terminals
}
drt::check_drc -output_file $reports/drc_filled.rpt
set violations [eco_violations $reports/drc_filled.rpt]
eco_record filled drc_violations $violations
set antennas [check_antennas -report_file $reports/antennas.rpt]
eco_record filled antenna_violations $antennas
set unrouted [eco_unrouted]
eco_record filled unrouted_nets [llength $unrouted]

# Database, DEF and netlist. Fill cells carry no logic and stay out of the netlist.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v
close $eco_figures

# GDS from the DEF, with the partitions' layout from their last stage
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach sram $kit_srams {
  if {[[ord::get_db] findMaster $sram] ne "NULL"} {
    lappend lefs $kit/sg13g2_sram/lef/$sram.lef
    lappend layouts $kit/sg13g2_sram/gds/$sram.gds
  }
}
dict for {name lef} $blocks {
  set layout [file normalize $::env(BLOCK_LAYOUT)]
  if {[file rootname [file tail $layout]] ni {6_final 7_eco} || ![file exists $layout]} {
    error "no final layout of $name at $layout"
  }
  lappend lefs [file normalize $lef]
  lappend layouts $layout
}
set project [file dirname [file dirname $flow_dir]]
puts [exec $::env(PYTHON_EXE) $project/scripts/gds_merge.py --def $final.def --top $level \
  --map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map --lef {*}$lefs --cells {*}$layouts \
  --output $final.gds 2>@1]

if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
  error "the ECO round left $violations rule violations, $antennas antenna violations and\
    [llength $unrouted] unrouted nets"
}
