# Top ECO edits

# Round 1: in capture and shift the ring registers take the top's gated clock through the ring
# clock mux, 1.559 ns after the clock port at the slow corner, while each queue SRAM's clock is
# advanced to 0.920 ns. The top's clock domain then spreads 0.639 ns over registers and SRAMs,
# over the 0.6 ns limit (make flat-timing, capture and shift at the slow corner). A buffer in
# front of each SRAM's clock pins takes back part of the advance. The read path into the queue's
# read registers (0.55 ns) and the hold at the SRAM inputs at the fast corner (0.11 ns) leave room.
# The clock stage holds the SRAM clock nets as they are, so they are freed for the round and held
# again after it.
unset_dont_touch [get_nets {sram_clock2213 sram_clock2215}]
eco_buffer sg13g2_buf_2 eco_sram_clock0 -pins {u_det_queue.u_bank0.u_macro/A_CLK u_det_queue.u_bank0.u_macro/A_BIST_CLK}
eco_buffer sg13g2_buf_2 eco_sram_clock1 -pins {u_det_queue.u_bank1.u_macro/A_CLK u_det_queue.u_bank1.u_macro/A_BIST_CLK}
set_dont_touch [get_nets {sram_clock2213 sram_clock2215 eco_sram_clock0_net eco_sram_clock1_net}]
