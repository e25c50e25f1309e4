# Edits of a functional change: the netlist patch that make eco-change writes from the change's
# synthesis, then any edits of the change's own
source $::env(BUILD_DIR)/eco_patch.tcl
