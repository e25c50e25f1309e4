R84 to R96: the top of release 2.1 laid out again
==================================================

Release 2.1 changes the top's RTL for the status handshake (Dill-CFAR design specification,
Register ring and crossings; design review Q5 and U1) and gives the queue's bank reads more time
(Dill-CFAR timing results, Timing plan for release 2.1). The partition is release 2.0's: its
stages were not run again, and its DEF is R75's (MD5 260a5ae3). Each run below is a top layout
from synthesis or placement to the ECO round, with the flat timing check at the slow corner in
func on the result (``make flat-timing-func-slow`` with a list of the two banks' read paths). The
runs were made in the project's checkout with the flow as it stood before each commit; the final
one, R96, is the flow of commit 31f3a18 with the RTL of 903117a.

Release 2.0's final layout (R78) is the start: the queue's bank 0 reads at +0.016 ns and bank 1's at
+0.064 ns, flat; the top's registers spread over 0.484 ns and, with the queue SRAMs' clock pins,
0.540 ns. The targets are the reads at +0.10 ns or more and that spread at 0.55 ns or less.

=====  ============================================================  ===============  ============
run    change                                                        reads, bank 0 /  top domain
                                                                     bank 1 (ns)      with SRAMs
                                                                                      (ns)
=====  ============================================================  ===============  ============
R78    release 2.0                                                   +0.016 / +0.064  0.540
R84    the 96 read registers on ``sg13g2_sdfbbp_1`` (setup from D    +0.215 / +0.089  0.607
       0.21 ns against 0.32 ns); placed estimate of the reads
       +0.016 -> +0.121 ns. The tree came out otherwise: two
       buffers behind the top gate, and the output stage's
       gated bank of 49 registers behind a level of
       ``sg13g2_buf_2``, 0.19 ns past the mean
R86    the top's tree of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` as   +0.185 / +0.128  0.567
       in the partition, queue SRAMs 0.33 ns ahead (0.36), the
       read registers' chain of ``sg13g2_buf_1`` aimed 0.12 ns
       past the mean; bank 0's chain overshot to 2.18 ns
R87    the final RTL of the handshake (30 more flops on              +0.052 / +0.056  0.485
       ``ring_clk``): the read registers came out only 0.43 ns
       after their SRAMs, since the registers' mean moved
       0.13 ns from the tree's estimates to the extracted wires
       and the SRAMs and read registers 0.07 to 0.09 ns
R88    each bank's read registers aimed 0.51 ns after their own      +0.133 / +0.166  0.554
       SRAM (estimates) instead of past the mean
R89    aim 0.50 ns, the last chain buffer's size chosen              +0.144 / +0.149  0.551
R90    aim 0.50 ns, an overshooting buffer taken out and the rest    +0.131 / +0.094  0.524
       made up by moving the last buffer away from the gate
R91    aim 0.53 ns                                                   +0.133 / +0.166  0.554
R92    aim 0.515 ns with the wire: the moved buffers read            +0.187 / +0.097  0.574
       0.05 ns off once routed, so the wire was dropped
R93    aim 0.515 ns, every chain buffer's size chosen                (as R94)
R94    on the extracted wires at the route stage, each bank's        +0.144 / +0.149  0.551
       read registers checked against a band; both were inside
       0.48 to 0.545 ns of their own SRAM, but bank 1's latest
       register lay 0.551 ns after the earlier SRAM (bank 0's)
R95    the band's high end on the latest register against the        not timed flat
       earlier SRAM (0.54 ns); bank 1's sizes alone did not reach
       it and one buffer out left it at 0.461 ns
R96    band high end 0.545 ns, and the better of sizes alone and     +0.150 / +0.145  0.544
       one buffer in or out kept: bank 1's chain on two
       ``sg13g2_buf_8``, 0.527 / 0.544 ns on the extracted wires
=====  ============================================================  ===============  ============

Rejected: moving the chain's last buffer away from the gate to make up the part of a step (R90,
R92), which the extracted wires read up to 0.05 ns off the estimates; aiming the read registers past
the registers' mean (R86, R87), which drifts by 0.13 ns from the estimates to the extracted wires
while the SRAMs and read registers drift together.

What R96 built, from the stages' figures:

- Placement: the read registers on ``sg13g2_sdfbbp_1`` (96, each set held by the tie net of its
  reset); placed setup -0.275 ns at ``u_part3/rst_n`` (inside the stage's 5%; the per-partition
  reset drivers come at the tree stage), the queue reads +0.09 ns there.
- Tree: two ``sg13g2_buf_8`` behind the top gate; queue SRAMs 0.33 ns ahead on estimates; the read
  registers' chains of two buffers, 0.528 and 0.546 ns after their SRAMs on estimates.
- Route: on the extracted wires bank 0's read registers 0.525 ns after its SRAM and bank 1's 0.533
  ns with its latest 0.551 ns after bank 0's SRAM; bank 1's chain took two ``sg13g2_buf_8`` (margin
  0.003 ns), and once routed again 0.531 / 0.534 ns and 0.527 / 0.544 ns. Setup +0.145 ns, hold
  +0.075 ns; 0 router violations, 0 antennas; hold cells 0.92% of the cell area by the flow's count.
- ECO round: no edit, since the routed top meets every check and the queue reads their target
  (``eco/dill_cfar/edits.tcl`` keeps its comment on release 2.0's round, whose two edits for the
  reads were left out); setup +0.081 ns, hold +0.074 ns on its extraction; 6,937 cells; utilization outside the partitions 34.35%.
- Cells: synthesized 4,273 (2.0: 4,199; 30 more flops on ``ring_clk`` and their logic), placed
  5,762, final 6,937 (2.0: 6,795); spare clusters 9 (72 cells), as in 2.0.
