# Top ECO edits

# Round 1 (release 1.2): the first prefetch entry's bank gate came out a level deeper in the top's
# tree than the other banks, and its flops 0.37 ns after the registers' mean at the slow corner, so
# the top's clock domain spread 0.697 ns over registers and 0.717 ns with the queue SRAMs, over the
# 0.6 ns limit (make flat-timing, every mode at the slow corner). The gate's clock pin moves two
# levels up the tree, onto the net that feeds the leaf buffer it hung from. No cell is added.
eco_patch_begin
eco_wire {u_det_queue.g_prefetch[0].u_cg_prefetch.u_icg/CLK} net:clknet_2_0_0__00418_
