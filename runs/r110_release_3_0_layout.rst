R110 to R117: both levels of release 3.0 laid out
=================================================

Release 3.0 lays both levels out in outline A (Dill-CFAR design specification, Outline; the
choice is in ``runs/r108_release_3_0_outline.rst``) with release 2.1's RTL. Each run went through
every stage of both levels at the pinned thread counts (partition 4, top 8), and the figures below
are the stages' own and those of the project's flat timing check on the final netlists. The final
layout is R115's, rebuilt from the committed flow in R117 to the same DEFs (partition 1c9092d3,
top 7_eco 579ca8b1).

Partition
---------

The partition is 8% smaller than release 2.1's and is placed at 62% (61.99% at the floorplan,
64.6% after placement, 69.1% final). It routed with no overflow at the last adjustment (87, 7 and
0 at the three adjustments in R115) and no router violation in every run.

Its line-buffer reads were release 2.1's tightest paths (+0.058 ns flat, R97). Two changes, each
timed flat:

=================================================== ============== ========================
change                                              line buffer    partition with its SRAMs
                                                    flat (ns)      spread, flat (ns)
=================================================== ============== ========================
release 2.1 (R97)                                   +0.058         0.449
read registers on ``sg13g2_sdfbbp_1`` (setup from   +0.078         0.488
D 0.22 ns against 0.32), SRAM advance 0.38 ns
(R112)
SRAM advance 0.42 ns (R115)                         +0.240         0.580
SRAM advance 0.40 ns (R116)                         not timed      not timed
=================================================== ============== ========================

The read registers' bank gates sit early in the partition's tree, so in R112 the read register
of ``g_sram[2]`` was clocked only 0.069 ns after its SRAM, and the faster cell gave only 0.02 ns.
The SRAMs' advance then moves the reads and the spread with them. At 0.42 ns the reads have
+0.240 ns, but the spread is 0.580 ns, over the target of 0.55 ns though inside the limit of 0.6
ns. At 0.40 ns the partition's route stage ended with two SRAM data pins over their slew limit
(``A_DIN[29]`` of ``g_sram[2]`` and ``g_sram[3]`` at 0.80 ns against 0.60), which its route stage,
unlike the top's, does not repair on the extracted wires. The release keeps 0.42 ns, and the
spread target is listed as missed. The 128 new cells have their set
held by 16 tie cells, one for each eight registers in a row of 20 um. In R112 these ties and their
nets shared names, and the flat check could not place the partition's parasitics on them (64
drivers "annotated to some loads only"); from R115 the nets are named apart.

Top
---

============================== ======== ======== ======== ======== ======== ========
figure                         2.1      R110     R111     R112     R113     R115
                               (R96)
============================== ======== ======== ======== ======== ======== ========
quiet nets' spacing            none     x3       2 um     x5       x5 and   x5
                                                                   layers
global route overflow,         284/     184/62/  266/126/ 106/46/0 1418/80/ 482/86/0
three adjustments              129/0    1, 0 *   0                 0
route setup / hold (ns)        +0.145 / +0.113 / +0.125 / +0.080 / +0.073 / -0.000 /
                               +0.075   +0.076   +0.074   +0.074   +0.074   +0.075
crosstalk warnings after       0.70     0.75,    0.73,    0.73,    0.63     0.73,
routing (worst, of the supply)          0.68     0.67     0.64              0.64
ECO round                      no edit  no edit  no edit  no edit  stopped  no edit
============================== ======== ======== ======== ======== ======== ========

\* In R110 the last global route overflowed by one on a write-data net that a repair buffer west of
the SRAMs fed to both queue SRAMs' ``A_DIN[6]``, over the upper SRAM's edge. The route stage now
removes such a buffer after the first global route too, as it did after its repair rounds, and
repairs the net for slew alone (overflow 0 in the same run).

Crosstalk (design review V7). Every warning names a south port net, which runs about 930 um up
the southern channel from the chip's driver to its first buffer in the spine. The extracted
coupling of ``ring_rst_n`` was 36 fF against 55 fF to ground at three times the least spacing
(R110), 61 fF at 2 um, where the router wrote the routes at the least spacing around 351 nets
(R111), and 18 fF at five times (R112). With the quiet nets on Metal4 and Metal5 and the other 24
south port nets on Metal1 to Metal3 (R113) the route stage's extraction gave the quiet nets under
1 fF of coupling, yet the warning stayed at 0.63 on ``scan_mode``, and the timing session after
routing stopped on a slew of 0.63 ns at a queue SRAM address pin in the crowded spine, so that
layer split was dropped. In R114 the routed database of R111 was timed again in sessions of its
own: with the quiet nets' coupling scaled to a quarter the warning went away, and with their
drivers taken as ``sg13g2_buf_8`` or ``sg13g2_buf_16`` instead of the interface's ``sg13g2_buf_4``
it went away too; wire resistance scaled to a third changed nothing. The plain channel holds no
cell for a buffer, so the layout keeps five times the spacing and the check stays open with its
best figure.

Two faults of the flow showed in R115 and were mended there:

* The tree stage stopped with ``mag_tready`` 1.46 ns short. The port budgets' reference register
  is the one nearest clk's mean arrival over every scene of the session, and on reading the
  constraints again with all scenes defined it was a ring register (``u_reset_ring.meta_q``),
  which clk reaches only through the ring's clock mux in the scan modes, so the functional
  budgets lost the tree's latency. The flow now holds the mux on ``ring_clk`` in every mode while
  it reads the constraints again; a session of its own on the same database showed the budget
  back at 3.57 ns and the path at +0.74 ns.
* The route stage ended with two SRAM pins over their slew limit (``A_BIST_EN`` of bank 1 at
  0.610 ns against 0.600). Slew repair with a 15% margin on the global routes put buffers at the
  SRAMs' west corner and overflowed by one, so it was dropped; the repair on the extracted wires
  now also repairs slew with a 5% margin and runs while any slew is over its limit.

The top's queue SRAMs were aimed 0.30 ns ahead of the registers' mean instead of 0.33 ns, since on
the extracted wires of R112 one of them came 0.39 ns ahead and the top domain's spread with them
was 0.571 ns against the target of 0.55 ns; in R115 it was 0.533 ns.

Final layout (R115, rebuilt in R117)
------------------------------------

Flat timing of both levels at the slow corner in func and bist (``make flat-timing``) and the
timing record (``make timing-record``) on the final netlists:

===================================== ================= =================
figure                                release 2.1 (R97) release 3.0 (R115)
===================================== ================= =================
setup, worst                          +0.058 (line      +0.011 (partition
                                      buffer)           interface)
hold, worst (fast)                    +0.075            +0.075
queue reads                           +0.145            +0.122
line-buffer reads                     +0.058            +0.240
lanes / variability index             +0.105 / +0.077   +0.181 / +0.253
top ports                             +0.191            +0.098
partition interface                   +0.186            +0.011
top registers / with queue SRAMs      0.513 / 0.544     0.464 / 0.533
partition registers / with SRAMs      0.093 / 0.449     0.115 / 0.580
hierarchy                             0.513             0.464
===================================== ================= =================

The partition interface's worst path ends at the lockup latch ``g_chain[0].u_lockup_part2`` in
func, a scan path that the functional constraints leave timed; the top's tree came out 0.08 ns
later than in release 2.1 behind the partitions' deeper tree, which also took 0.09 ns from the
magnitude ports.

Cells and wire, from the stages' reports:

===================================== ================= =================
figure                                release 2.1       release 3.0
===================================== ================= =================
partition cells synthesized / placed  25,816 / 28,607   25,816 / 29,059
/ final                               / 31,216          / 32,802
partition utilization at floorplan /  56.95% / 62.3%    61.99% / 69.1%
final
top cells synthesized / placed /      4,273 / 5,762 /   4,271 / 5,791 /
final                                 6,937             7,105
utilization outside the partitions,   34.35%            36.44%
final
spare clusters, partition / top       36 / 9            36 / 9
routed wire, partition / top (um)     1,809,584 /       1,860,585 /
                                      721,556           733,375
===================================== ================= =================
