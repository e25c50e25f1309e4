# Top ECO edits

# Round 1 (release 2.0): the queue's bank 0 reads take 5.6 ns from the SRAM's clock, which the tree
# sets 0.35 ns ahead of the registers' mean, and came out 0.015 ns short of a miss on the extracted
# routes (both queue read classes of the route stage's report, func and bist at the slow corner).
# Their read registers sit near the mean, below the domain's latest registers, so a small buffer in
# front of their gate's clock pin gives the reads about 0.08 ns more without widening the domain's
# skew. Release 1.2's round (commit e0b0997) moved the output stream's gate up the tree of that
# release's layout.
eco_buffer sg13g2_buf_1 queue_read_clock -pins {u_det_queue.u_cg_bank0_read.u_icg/CLK}
