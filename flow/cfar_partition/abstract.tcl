# cfar_partition views for the top: abstract LEF and the timing model of one corner, from the
# routed database
set flow_dir [file dirname [file normalize [info script]]]
set stage abstract
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl

# Constraints without driving cells. A driving cell on the clock port would be counted into every
# arc of the model, and the top puts its own drivers on the pins.
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
set constraints $folder/${level}_$corner.sdc
set output [open $constraints w]
puts $output "# Written by flow/$level/abstract.tcl from $::env(SDC), set_driving_cell left out"
foreach sdc $::env(SDC) {
  set input [open $sdc]
  set skipping 0
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set skipping 1
    }
    if {!$skipping} {
      puts $output $line
    }
    if {$skipping && ![regexp {\\$} $line]} {
      set skipping 0
    }
  }
  close $input
}
close $output
# Views of the routed partition carry its clock tree and extracted parasitics, and those of a
# placed one the placer's estimates
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(PARASITICS)
} else {
  read_sdc $constraints
  estimate_parasitics -placement
}

write_abstract_lef -bloat_occupied_layers $folder/$level.lef
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
puts "views: $folder/$level.lef and ${level}_$corner.lib from [file tail $::env(IN_DB)]"
