R03 and R04: the top's paths across the die
===========================================

The first top placement (R03, stand-in partition views) missed by 0.651 ns on one endpoint,
and placing the skid buffer beside the magnitude port registers, as the plan asks, gave
-1.57 ns on another:

- ``u_queue_march.compare_value_q[1]`` to ``u_queue_march.fail``. The queue BIST compared both
  banks' 48-bit read registers against one expected bit and folded 96 mismatches in one cycle.
  With the read registers fixed beside the pins of two 596 um SRAMs, the expected bit's buffer
  tree alone took 2.0 ns.
- ``skid_count_q`` to ``mag_tready``. The next value of the ready register depended on the
  dealer's ready at the die centre through the skid buffer's pop.

Both were fixed in the RTL (commit ea219d6). Each bank now sets its own mismatch flag, and the
flags are ORed a cycle later. The skid buffer has three entries and its admission is registered
at the west end, so ``mag_tready`` depends only on six local flops. The output stage gained a
skid register, so ``det_tready`` reaches only the 50 output flops and one flag.

=================================== ========== ==========
path                                R03 (ns)   R04 (ns)
=================================== ========== ==========
queue BIST compare to ``fail``       -0.651     met
``skid_count_q`` to ``mag_tready``   -1.57      met
worst setup slack of the top         -0.651     +0.260
=================================== ========== ==========

R04 was timed with ideal clocks, so hold (-0.156 ns at the queue SRAM inputs) waits for the
clock tree. The bench passed after the change with frame_cycles 327,680.
