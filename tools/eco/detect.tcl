# Inputs that a functional change reaches: the synthesized netlist that the layout was built from
# (NETLIST) takes on the new synthesis (NEW_NETLIST) by laypnr's update_netlist, whose solver keeps
# every net that it proves equal. Both states are written out (BEFORE, AFTER) for
# scripts/eco_patch.py, which reads the changed cones from them.
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project/flow/common/setup.tcl

write_verilog $::env(BEFORE)
update_netlist $::env(NEW_NETLIST)
write_verilog $::env(AFTER)
