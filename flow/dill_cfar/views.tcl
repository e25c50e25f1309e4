# dill_cfar hand-off views of one corner: timing model of the routed top, and its abstract LEF
set flow_dir [file dirname [file normalize [info script]]]
set stage views
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/reports.tcl

# Constraints without driving cells, which would be counted into every arc of the model
set folder $::env(VIEWS_WORK)
file mkdir $folder
set constraints $folder/${level}_$corner.sdc
set output [open $constraints w]
puts $output "# Written by flow/$level/views.tcl from $::env(SDC), set_driving_cell left out"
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

# Parasitics of this corner
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
puts "views: ${level}_$corner.lib in $folder from [file tail $::env(IN_DB)] and [file tail $::env(PARASITICS)]"
