# Top ECO edits

# Round 1 (release 1.2): the output stream's bank gate hangs from a leaf of the top's tree like the
# registers, so its flops come a gate and a subtree later, 0.28 ns after the registers' mean at the
# slow corner, while the queue SRAMs are clocked 0.32 ns ahead of it on purpose. The top's clock
# domain then spread 0.651 ns over its registers and SRAMs, over the 0.6 ns limit (make
# flat-timing, every mode at the slow corner). The gate's clock pin moves one level up the tree,
# onto the net that feeds its leaf buffer. No cell is added.
eco_patch_begin
eco_wire {u_det_output.u_cg_output.u_icg/CLK} net:clknet_3_1__f__00418_
