# dill_cfar abstract LEF of the routed top, for the chip's floorplan and routing
set flow_dir [file dirname [file normalize [info script]]]
set stage views
source $flow_dir/../common/setup.tcl
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "views: [file tail $::env(LEF)] from [file tail $::env(IN_DB)]"
