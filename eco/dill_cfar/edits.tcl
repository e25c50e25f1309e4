# Top ECO edits

# Clock branches as routed. The tree stage aims its branches on placement estimates, and the
# reset registers' branch and queue bank 0's, each tapped over 1,100 um from its sinks, came out of
# the extracted routes 0.14 and 0.10 ns earlier than aimed, against 0.06 ns for the registers'
# mean. That spread the top's registers and SRAMs over 0.655 ns (limit 0.6 ns). The reset branch's
# far buffer goes down a size and its near one up two, so that the reset registers come 0.285 ns
# ahead of the mean. Bank 0 gets a buffer in front of its clock pins behind a near buffer of the
# smallest size and a far buffer a size up, 0.30 ns ahead, and the buffer before its read
# registers' gate goes down a size, so that the read keeps its margin (0.136 ns, in a timing
# session on the parasitics of the round without the far buffer's change).
# The tree stage fixes its branch cells in place and marks them and their nets untouchable. The
# marks are lifted for the edits and set again after them, and the cells are left placed, so that
# a resized one is legalized with the new buffer.
set branch_cells {reset_clock2095 reset_clock2094 sram_clock2097 sram_clock2096 read_clock2127}
set branch_nets {sram_clock2088}
unset_dont_touch [get_cells $branch_cells]
unset_dont_touch [get_nets $branch_nets]
foreach name $branch_cells {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

eco_resize reset_clock2095 sg13g2_buf_8
eco_resize reset_clock2094 sg13g2_buf_4
eco_buffer sg13g2_buf_2 eco_sram_clock0 -pins {u_det_queue.u_bank0.u_macro/A_CLK u_det_queue.u_bank0.u_macro/A_BIST_CLK}
eco_resize sram_clock2096 sg13g2_buf_1
eco_resize sram_clock2097 sg13g2_buf_16
eco_resize read_clock2127 sg13g2_buf_4

# The output stream's gate hangs on a leaf of the top's tree and has four levels of its own, so its
# registers are the top's latest. It moves one level up, to the net that feeds its leaf.
set block [ord::get_db_block]
set gate_clock [[$block findInst u_det_output.u_cg_output.u_icg] findITerm CLK]
set leaf [$gate_clock getNet]
set trunk [[[[[$leaf getFirstOutput] getInst] findITerm A] getNet] getName]
$gate_clock disconnect
$gate_clock connect [$block findNet $trunk]
eco_note connect u_det_output.u_cg_output.u_icg/CLK [$leaf getName] $trunk

set_dont_touch [get_cells [concat $branch_cells eco_sram_clock0*]]
set_dont_touch [get_nets [concat $branch_nets eco_sram_clock0_net*]]

# Hold cells that flat timing does not need (finding F1). The top's hold repair runs on the
# partitions' timing views and on placement estimates, before this round advances queue bank 0's
# clock, so it left chains that the flat design on the extracted routes does not need.
# hold_removal.txt lists those with at least 0.10 ns of flat hold slack without them in every mode
# and corner, between top registers or into the queue's SRAM inputs (scripts/hold_removal.py);
# chains on ports, partition pins and reset pins stay.
set hold_list [file join [file dirname [file normalize $::env(ECO_EDITS)]] hold_removal.txt]
set hold_names {}
set input [open $hold_list]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  lappend hold_names {*}$line
}
close $input
if {![llength $hold_names]} {
  error "edits.tcl: $hold_list names no hold cell"
}
foreach name $hold_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "edits.tcl: no hold cell $name" }
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    error "edits.tcl: $name is a [[$inst getMaster] getName], not a buffer or delay cell"
  }
}
remove_buffers {*}$hold_names
foreach name $hold_names {
  if {[$block findInst $name] ne "NULL"} { error "edits.tcl: hold cell $name is still there" }
}
eco_note remove_hold_cells [llength $hold_names] from [file tail $hold_list]
