R75: layouts of release 2.0 at 5.714 ns
=======================================

Release 2.0 runs ``clk`` at 5.714 ns in func and bist. The record of release 1.2's layouts at the
new period (``runs/r72_timing_at_5714.rst``) put the lanes and the variability index 0.32 ns short,
the queue reads 0.01 ns short and three magnitude inputs 0.07 ns short flat, and sign-off at the
top failed the partitions' ``rst_n`` through the partition's view. Both levels were laid out again
from the RTL of release 1.2, which did not change. Each change below was judged at the stage that
it touches and kept only where it gained. The figures are the flow's own, from the stage reports
(``build/<level>/reports/<stage>/``) at the slow corner in func, unless a line says otherwise.

Partition
---------

With the new constraints alone (b6c6e2d), placement's estimate was -0.214 ns and repair stopped
early. The worst ends were the line-buffer reads, which take 5.40 ns from the SRAM's clock with
the derate and are timed with ideal clocks at placement, so repair could not close them and never
reached the lanes. The same happened after the tree, where setup was repaired before the SRAM
clocks were advanced (RSZ-9962: the miss is over 4% of the period). Placement now times the reads
with the tree's planned advance, and the tree stage repairs setup after the advance.

The lanes' paths are 23 logic cells deep (a 16-bit compare mapped as a chain of 14 ``a221oi``
cells, then a 12-input count). Synthesis left them so because its estimate has no derate: with the
constraints' 5% late derate given to the estimate (``tools/synth.tcl``), the worst synthesized path
went from -0.60 to -0.40 ns for 2% more cells. Aiming synthesis at 90% of the period as well gave
11% more cells and a worse tree stage (-0.022 ns), so it was not kept. The extracted routes took
about 0.1 ns from the lanes, so the route stage now repairs setup at global route to 0.1 ns.

The partition's view timed ``rst_n`` and ``scan_en`` through trees that repair had built as chains
of small buffers, 4 and 5.5 ns deep, since the partition's own checks left them that much slack.
The top then had too little time for both. Placement now builds both trees in clusters of eight
from their roots (``flow/common/load_tree.tcl``), and every later stage bounds them with
constraints of the flow's own (3.0 ns from the reset synchronizer in func and bist, 4.0 ns from
``scan_en`` with its 2.0 ns input delay in capture and shift), because without a bound repair folded
the clustered reset tree back into a chain. The tree is built of ``buf_8`` and ``buf_16`` alone,
which kept the registers within 0.09 ns of each other (0.22 ns with the kit's whole range) and let
the SRAM clocks sit 0.38 ns ahead. With strong buffers most tree nets are full, so an SRAM's far
buffer now tries every level of the tree as a tap and takes one below the fanout limit.

=========================================================== ============ ========= =========
change                                                       figure       before    after
=========================================================== ============ ========= =========
constraints at 5.714 ns alone                                placed       --        -0.214
reads timed with the planned 0.35 ns advance                 placed       -0.214    +0.093
placement repair aimed 0.2 ns past zero                      placed       +0.093    +0.121
synthesis counts the 5% derate                               placed       +0.121    +0.137
(same)                                                       tree         -0.022    -0.012
setup repair after the SRAM clock advance                    tree         -0.012    +0.062
setup repair to 0.1 ns at global route                       extracted    -0.058    +0.044
reset and scan-enable trees clustered and bounded            view's       3.83 /    2.47 /
                                                             ``rst_n`` /  4.81 ns   0.13 ns
                                                             ``scan_en``
                                                             setup
tree of ``buf_8`` and ``buf_16``, SRAM taps at every level    register     0.216 /   0.091 /
                                                             spread /     0.535 ns  0.496 ns
                                                             domain skew
final layout                                                 placed /     --        +0.159 /
                                                             tree /                 +0.037 /
                                                             extracted              +0.058
=========================================================== ============ ========= =========

The final partition has setup +0.058 ns and hold +0.087 ns on its extracted routes, no router
violation and no antenna. Synthesis gives 25,816 cells (release 1.2: 24,829), placement 28,607 and
routing 31,216. The reset and scan-enable trees add about 1,300 buffers in place of some 1,900
small ones, and the stronger tree and repair the rest: utilization at the fixed outline is 59.0%
placed and 62.3% final (release 1.2: 58.3% and 59.8%). Hold cells are 0.34% of the cell area
(release 1.2: 0.695%).

Top
---

The top keeps release 1.2's flow with four changes. Each partition's ``rst_n`` gets a driver of
its own beside the pin from the core reset's root, so the pins no longer wait at the end of the
tree that repair built for the top's flops (arrival 5.6 ns before, 2.46 ns after, with release 1.2's
view). The queue SRAMs are clocked 0.36 ns ahead (0.32 ns), and the queue read registers' gates
get a chain when their registers fall below the mean (none was needed). Hold is repaired on the
extracted routes alone, in up to two rounds with a margin of 0.06 ns, and after the tree only at
the queue SRAMs' clock pins, where the 0.1 ns margin is kept as more hold uncertainty (finding F1,
``runs/r73_top_hold_cells.rst``). The input ports' first cells are no longer release 1.1's, which
were 0.65 ns delay cells on the magnitude inputs (review T3).

The top then routed at the first attempt with the final partition: setup +0.015 ns and hold
+0.066 ns on the extracted routes, hold +0.076 ns after one repair round, no router violation and
no antenna. Hold cells take 0.83% of the top's cell area (release 1.2: 1.965%). Synthesis gives
4,199 cells (4,194), placement 5,684 and routing 6,795, and the top's cells outside the partitions
take 34.2% of its free core, as in release 1.2.

ECO round
---------

The round on the routed top (``make 7_eco-dill_cfar``, ``eco/dill_cfar/edits.tcl``) has no edit.
The top meets every check, and its tightest paths are the queue reads: 0.04 ns for bank 0 and
0.06 ns for bank 1 in ``make flat-timing`` (func at the slow corner). Their read registers are
already the top domain's latest, at 2.00 ns against the earliest SRAM clock pin at 1.47 ns, so
the domain's 0.6 ns leaves the reads about 0.05 ns more (review T1). Two edits that gave bank 0 more
time were tried on this layout:

============================================================== ================= ==================
edit                                                           bank 0 read (ns)  top registers and
                                                                                 SRAMs spread (ns)
============================================================== ================= ==================
none                                                           +0.04             0.536
``sg13g2_buf_1`` in front of the read registers' gate          +0.121            0.607
``sg13g2_buf_4`` there                                         +0.151            0.631
the middle buffer of their tree, ``buf_8`` to ``buf_4``        +0.144            0.622
============================================================== ================= ==================

Each delayed the registers by 0.08 to 0.1 ns, twice what the skew allows, so the round stands as
a check that the stage runs on the new database: it routes and fills the start again, with no cell
placed and no net touched, and its layout is the routed one. Sign-off's frozen check refuses a start
that is the final layout itself, so the top's configuration has no ``[frozen]`` table in this
release.

Clock latency and the top's chain (finding F2)
----------------------------------------------

Release 1.2's partition tree was 1.34 ns deep on placement estimates and 1.50 ns extracted at
sign-off, against 1.04 ns in release 1.1, and the top carried one buffer behind its gate to stay
0.30 ns ahead of the partitions' registers. We tried to shorten the partition's tree three ways:

* A tree built by hand above the gates, with the gates as its first level: a root buffer by the
  clock pin driving the five gates of banks over 256 flops and two heads, each feeding trunk
  buffers at the centres of groups of gates, the builder making only the trees below the gates,
  and chains levelling the branches. The mean latency came out at 1.77 ns. The lanes' four
  466-flop banks and the window's 546-flop bank need trees of 0.70 to 0.80 ns below their gates,
  and every other branch was chained to them (181 buffers).
* The builder's tree of ``buf_8`` and ``buf_16`` alone: 1.49 to 1.46 ns on one placement, and the
  registers' spread from 0.22 to 0.09 ns. Kept.
* Synthesis aimed at 90% of the period, for shallower logic and a smaller placement: 1.42 ns, with
  11% more cells and worse setup. Not kept.

The final partition's tree is 1.43 ns deep on placement estimates. Its floor is set by the die's
span at a fanout of eight (about 0.6 ns to reach 57 gates over 1,300 by 950 um), the gate itself
(0.2 ns) and the largest banks' own trees (0.55 to 0.8 ns for 466 to 546 flops), so the bank gates
cost about 0.4 ns over release 1.1 whatever the tree. The top's chain stays one buffer (release
1.2: one buffer), and the hierarchy skew is 0.58 ns at the tree stage. Splitting the largest banks
behind copies of their gates would shorten it further, but changes the netlists that the proofs
and the bench's gate checks read, and was left for a later release.
