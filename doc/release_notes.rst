=======================
Dill-CFAR release notes
=======================

Each release is built from its commit on a clean clone with an empty HOME: release 3.1.1 is
1f69f3a (R146), release 3.1 is af526e8 (its release run is described in its section), release
3.0 is 99aa5e1, release 2.1 is
c2851bc and release 2.0 is 7d8dccd, each with ``make release`` (R122, R103, R82); release 1.2 is
e0b0997,
with ``make release`` (R69); release 1.1 is 69633f9 with its change applied to a copy (``make
eco-change-dill_cfar``, then ``make eco-signoff-dill_cfar ECO_SIGNOFF_ARGS=--release``, R53);
release 1.0.1 is 7bb14e0, with ``make release`` (R42). What is closed and open in each release is
in its section below; items that a later release closed say so there.

Release 3.1.1
=============

Release 3.1.1 is release 3.1 with the top's hold cells that it does not need taken out by its ECO
round, and one count of the memory BIST results corrected. The RTL, the partition's layout, the
top's floorplan, placement and clock tree, the outline, pins, LEF and STIL are release 3.1's; the
Liberty views and the port constraints are written again and move by a few picoseconds at most.
Chips that integrate release 3.1 take 3.1.1 as a drop-in.

What changed from 3.1:

* Layout of the top (``runs/r140_hold_cell_removal.rst``): the ECO round removes 92 hold cells of
  74 chains with at least 0.10 ns of flat hold slack without them in every mode and corner,
  between top registers or into the queue's SRAM inputs (``scripts/hold_removal.py``,
  ``eco/dill_cfar/hold_removal.txt``). In front of an SRAM pin the last cell of a chain stays, to
  drive the long wire. The route stage's hold repair, on the partitions' timing views and before
  the ECO round moved queue bank 0's clock, had left them.
* Documents: a partition's ``bist_done`` rises on the 2,564th rising edge of ``clk`` after
  ``bist_run`` rises, and the 2,565th edge is the first that samples it high (Dill-CFAR memory BIST
  results, Cycles). Release 3.1's documents said 2,563 and 2,564, one edge short; the design and the
  BIST timing table were right. The specification's TAP and BIST paragraph now points to that item.

The figures that changed from 3.1, from the runs named in ``runs/runs.csv``:

============================================ ================= =================
figure                                       3.1               3.1.1
============================================ ================= =================
hold cells, top                              1.962%            1.526%
hold cells, top (cells / chains)             314 / 246         222 / 178
cells: top final                             7,240             7,148
top cell area (um2)                          158,689           157,987
top utilization outside the partitions       36.58%            36.49%
routed wire, top (um)                        733,516           732,663
flat setup / hold (ns)                       +0.050 / +0.075   +0.049 / +0.075
queue reads / top ports flat (ns)            +0.114 / +0.188   +0.115 / +0.191
skew top registers / with SRAMs (ns)         0.498 / 0.534     0.485 / 0.518
skew across the hierarchy, every sink (ns)   0.661             0.659
sign-off setup / hold, top (ns)              +0.047 / +0.074   +0.047 / +0.074
power, top (mW)                              79.06             79.06
============================================ ================= =================

Release 3.1.1 is commit 1f69f3a. On a clean clone of it with an empty build folder and an empty
HOME, ``make release`` rebuilt both layouts to the same DEFs as the project's checkout (partition
1c9092d3, top 7_eco a3fa24e9) and gave SIGNOFF PASS under the release bars at both levels: the
partition with 29 checks and the top with 32 (the lock is judged in the project's checkout, where
the top's whole run gave 33, R143), with the equivalence, scan, planted-fault, own and flat IR
checks passing, in 169 minutes (R146). ``make check`` on a clean clone of 8c05e50 passed 23 of 23
steps (R147). The flat static IR of both levels, which release 3.1 had not run again, is 0.52% at
1.25 times the workload, 0.75% in the busiest window and 1.42% in shift, against 2% (R145).

Open in release 3.1.1:

* The partition's domain spreads over 0.580 ns with its SRAM clock pins (target 0.55 ns, limit
  0.6 ns met), as in release 3.0; its layout is release 3.0's.
* The router's crosstalk warnings on ``scan_mode`` and ``ring_rst_n`` (0.73 of the supply each) stay
  (``signoff/pending``); with ``sg13g2_buf_8`` drivers from the chip they go away (R114).
* The directed benches run on the RTL, where the synchronizers resolve the same way every time.
* Carried from 3.1: the partition's tree (F2), the SRAMs' minimum cycle time (T7), release-equiv,
  the views fitted at ``sg13g2_buf_4``, netlist fault runs at zero delay, STIL read only by the
  project's reader, the partition bench's gate-check limits, the handshake bench at zero delay
  (U1).

Release 3.1
===========

Release 3.1 is release 3.0 with three faults of the top's TAP and register ring mended, and the
top laid out once more in release 3.0's outline and pins. The partition is release 3.0's, rebuilt
by the release run to the same layout (DEF 1c9092d3). Chips that integrate release 3.0 take 3.1
as a drop-in: the outline, pins, pin order and taps are unchanged, and the views are written
again from the new top.

What changed from 3.0:

* TAP (Dill-CFAR interface specification, TAP): MBIST_CTRL's update stage acts on the falling edge
  of ``tap_tck`` in Update-DR, as IEEE 1149.1 has it, so a BIST written with ``tap_tck`` then
  stopped in Run-Test/Idle starts: ``mag_tready`` falls within 4 core cycles of that edge (5 where
  the synchronizer's first stage misses an edge). Release 3.0 needed two more rising edges of
  ``tap_tck``. Test-Logic-Reset now clears the request, done and the map whether ``tap_trst_n``
  or five TMS high bring the TAP there; release 3.0 kept them through a TMS reset and set done.
* Register ring (Dill-CFAR design specification, Register ring and crossings, Update): an update
  on the third or fourth ``ring_clk`` edge after a ring reset is committed. Release 3.0's core
  dropped it whenever it held a configuration (every update on the third edge, and half of those
  on the fourth at 5.714 ns).
* Tests: the directed TAP bench (``make tap-bench``) and ring reset bench (``make ring-bench``, at
  5.714, 8 and 10 ns), each with a bad-input run on release 3.0's RTL that must fail
  (``tests/release_3_0``), among the landing checks; three deliberate-fault patches, planted by the
  top's sign-off (R125).
* Flat timing: the skew item across the hierarchy judges every sink, the SRAM clock pins of both
  levels included, against 0.8 ns. On release 3.0's layouts it reads 0.758 ns (R124); in 3.1
  0.661 ns.
* Layout of the top (``runs/r124_tap_ring_mend.rst``): the flow of 3.0, then an ECO round on the
  routed top with six edits to three clock branches, which the tree stage had aimed on placement
  estimates and the extracted routes moved: the reset registers' branch and queue bank 0's
  resized, a buffer in front of bank 0's clock pins, bank 0's read gate buffer down a size, and
  the output stream's gate one level up the tree.
* Documents: thirteen behaviours that a reader had to guess are settled in the specification, the
  interface and the memory BIST results.

The figures that changed from 3.0, from the runs named in ``runs/runs.csv``:

============================================ ================= =================
figure                                       3.0               3.1
============================================ ================= =================
BIST written, then ``tap_tck`` stopped       not started       started
TMS reset during a BIST                      done kept         result dropped
update on ring edge 3 / 4 after a ring reset 0 of 8 / 4 of 8   8 of 8 / 8 of 8
skew top registers / with SRAMs (ns)         0.464 / 0.533     0.498 / 0.534
skew across the hierarchy, every sink (ns)   0.758             0.661
queue reads flat (ns)                        +0.122            +0.114
top ports / partition interface flat (ns)    +0.098 / +0.011   +0.188 / +0.050
flat setup / hold (ns)                       +0.011 / +0.075   +0.050 / +0.075
hold cells, top                              1.993%            1.962%
cells: top synthesized / placed / final      4,271 / 5,791 /   4,285 / 5,814 /
                                             7,105             7,240
top cell area (um2)                          157,608           158,689
top utilization outside the partitions       36.44%            36.58%
routed wire, top (um)                        733,376           733,516
sign-off setup / hold, top (ns)              +0.024 / +0.075   +0.047 / +0.074
power, top (mW)                              78.94             79.06
energy a frame, top (uJ)                     147.80            148.02
============================================ ================= =================

Release 3.1 is commit af526e8. On a clean clone of ceb66bc with an empty build folder and an empty
HOME, ``make release`` rebuilt both layouts to the same DEFs (partition 1c9092d3, top 7_eco
759107cd) and gave the partition SIGNOFF PASS under the release bars with 29 checks (R133). The
top's whole run in the project's checkout on those layouts (R137) failed only its crossing check,
on a ring register that ends a stitched scan chain and so drives ``scan_out[1]``; the clone's top
run was stopped, and af526e8 lists that crossing (the port is read only in shift). The top's whole
run under the release bars in the project's checkout at af526e8 gave SIGNOFF PASS with 33 checks (R138). A
``make release`` on a clean clone of af526e8 has not been run. ``make check`` on a clean clone of
ceb66bc passed 22 of its 23 steps (R134); the lockstep with release 2.0 failed on the mended TAP's
intended differences and passed once both of its copies took the top's TAP (24ca235, R136).

Open in release 3.1:

* The partition's domain spreads over 0.580 ns with its SRAM clock pins (target 0.55 ns, limit
  0.6 ns met), as in release 3.0; its layout is release 3.0's.
* The top's hold cells take 1.962% of its cell area, over finding F1's 1.6% (under the 2% limit);
  70 of them between the queue and the output stream and 40 between the magnitude input and the
  dealer are not needed in flat timing (R130). Closed in release 3.1.1 (1.526%, R141).
* The router's crosstalk warnings on ``scan_mode`` and ``ring_rst_n`` (0.73 of the supply each) stay
  (``signoff/pending``); with ``sg13g2_buf_8`` drivers from the chip they go away (R114).
* The directed benches run on the RTL, where the synchronizers resolve the same way every time.
* Carried from 3.0: the partition's tree (F2), the SRAMs' minimum cycle time (T7), release-equiv,
  the views fitted at ``sg13g2_buf_4``, netlist fault runs at zero delay, STIL read only by the
  project's reader, the partition bench's gate-check limits, the handshake bench at zero delay
  (U1).

Release 3.0
===========

Release 3.0 is the area derivative of release 2.1: the same RTL, function, ports, pin edges and pin
order, with both levels laid out again in a 1.2:1 die of 2585.28 x 2154.60 um (5,570,244 um2,
7.3% under release 2.1's 6,009,700 um2). Release 2.1 stays buildable from c2851bc and remains the
drop-in line for chips that keep its outline.

What changed from 2.1:

* Outline (Dill-CFAR design specification, Outline): the partition sized at 62% utilization of
  release 2.1's netlist at freeze, 1257.12 x 907.20 um (release 2.1: 1307.52 x 948.78 um, which
  that netlist filled to 56.95%); the spine stays 302.40 um with the queue SRAMs back to back. The
  plan first put the SRAMs side by side in a 189 um spine; its review (Dill-CFAR design review, V1
  to V13) and a comparison of three outlines at global route (``runs/r108_release_3_0_outline.rst``,
  R109) showed the side-by-side outlines overflowing in the channels beside the western SRAM.
* Layout (``runs/r110_release_3_0_layout.rst``, R110 to R117): the line-buffer read registers on
  the faster-setup scan flop and the partition's SRAMs 0.42 ns ahead (reads +0.240 ns flat, 2.1:
  +0.058); the queue SRAMs 0.30 ns ahead (reads +0.122 ns, top domain with SRAMs 0.533 ns); the
  four south reset and test port nets at five times the least spacing; port budgets read with the
  ring's clock mux held, a repair buffer that overflows the first global route removed, and slew
  repaired on the extracted wires. The ECO round has no edit.
* Pins and views: every pin on its edge in release 2.1's order, moved with the outline; the LEF
  has the new size, and ``make lef-dropin`` now holds it to release 2.1's LEF on a moved outline
  (pins, edges, order along each edge, layers and shapes) and lists each pin's old and new place
  and the 91 of 119 pins whose antenna figures moved. New taps at x = 258.53, 775.58, 1292.64,
  1809.70 and 2326.75 um (Dill-CFAR integration notes, Moving from release 2.1).
* Checks: the crosstalk check of the layout's repairs (``make crosstalk-check``, with bad inputs
  among the landing checks), the congestion picture of a global route, and the project's goal of
  5,700,000 um2 on the top's die area in its sign-off configuration.

On a clean clone of 99aa5e1 with an empty build folder and an empty HOME, ``make release`` rebuilt
both layouts to R117's DEFs (partition 1c9092d3, top 7_eco 579ca8b1) and gave SIGNOFF PASS under the
release bars at both levels, the partition with 29 checks and the top with 32, the views rebuilt
equal to the committed ones and the record and goals met (R122). The first release run (R118) had
stopped on the partition's record of release 2.1's figures, renewed at 99aa5e1 (R119). ``make
check`` passed 20 of its 21 steps on a clean clone of 25ce04c and the own checks after the fix at
99aa5e1 (R120).

The figures that changed from 2.1:

============================================ ================= =================
figure                                       2.1               3.0
============================================ ================= =================
die (um2)                                    6,009,700         5,570,244
partition (um2)                              1,240,550         1,140,459
partition utilization, floorplan / final     56.95% / 62.3%    61.99% / 69.1%
top utilization outside the partitions       34.35%            36.44%
line-buffer reads flat (ns)                  +0.058            +0.240
queue reads flat (ns)                        +0.150 / +0.145   +0.122
skew top registers / with SRAMs (ns)         0.513 / 0.544     0.464 / 0.533
skew partition registers / with SRAMs (ns)   0.093 / 0.449     0.115 / 0.580
flat setup / hold (ns)                       +0.058 / +0.075   +0.011 / +0.075
hold cells, partition / top                  0.677% / 1.402%   0.649% / 1.993%
cells: top synthesized / placed / final      4,273 / 5,762 /   4,271 / 5,791 /
                                             6,937             7,105
cells: partition placed / final              28,607 / 31,216   29,059 / 32,802
routed wire, partition / top (mm)            1.810 / 0.722     1.861 / 0.733
sign-off setup, partition / top (ns)         +0.082 / +0.174   +0.250 / +0.024
sign-off hold, partition / top (ns)          +0.123 / +0.075   +0.127 / +0.075
power, partition / top (mW)                  17.62 / 78.39     17.76 / 78.94
energy a frame, partition / top (uJ)         32.98 / 146.78    33.25 / 147.80
============================================ ================= =================

Open in release 3.0:

* The partition's domain spreads over 0.580 ns with its SRAM clock pins, over the target of
  0.55 ns carried from release 2.1 for the queue (limit 0.6 ns met): the line-buffer reads need the
  advance, and 0.40 ns left two SRAM data pins over their slew limit after routing (R116).
* The router's crosstalk warnings on ``scan_mode`` (0.64 of the supply) and ``ring_rst_n`` (0.73)
  stay after four attempts (design review V7, ``signoff/pending``); with ``sg13g2_buf_8`` drivers
  from the chip they go away (R114).
* The partition's tree (finding F2) was not tried again; it is 0.08 ns deeper on the smaller
  partition.
* The top's hold cells take 1.993% of its cell area, over finding F1's 1.6% (under the 2% limit);
  140 of them, between the partitions' pins and the hit collector, are not needed in flat timing
  (R123). Closed in release 3.1.1 (1.526%, R141).
* Carried from 2.1: the SRAMs' minimum cycle time (T7), release-equiv, the views fitted at
  ``sg13g2_buf_4``, netlist fault runs at zero delay, STIL read only by the project's reader, the
  partition bench's gate-check limits, the handshake bench at zero delay (U1).

Release 2.1
===========

Release 2.1 is release 2.0 with the status handshake made safe across a core reset and more time
for the queue's reads, on new base layers of the top, as a drop-in replacement for release 2.0:
the same function otherwise, outline, pins and pin order, and every target of the specification
at 5.714 ns. The partition is release 2.0's, rebuilt by the release run to the same layout.

What changed from 2.0:

* RTL of the top (design review Q5, closed; review U1): the core's reset reaches the ring side of
  the status handshake through a reset synchronizer and a two-stage synchronizer on ``ring_clk``;
  the ring captures the held status word on its acknowledge and shows it two ``ring_clk`` edges
  later unless a core reset was seen meanwhile. The host rule of releases 1.1 to 2.0 (keep
  ``ring_clk`` running through a core reset, or reset the ring after restarting it) is gone. 30
  more flops on ``ring_clk``; every status bit keeps its meaning. After a core or ring reset the
  first new status word comes up to two ``ring_clk`` edges later than in 2.0, inside the bounds of
  the specification.
* Tests: the handshake bench (``make handshake-bench``), which fails on release 2.0's RTL
  (``make handshake-bench-bad``) and on eight planted faults, and the lockstep of the top's RTL with
  release 2.0's under the locked bench (``make lockstep-2-0``), which names each difference; both in
  ``make check``. ``make gating-lockstep`` compares release 2.0's copy of the top with 1.1's.
* Layout of the top (``runs/r96_release_2_1_layout.rst``): the queue's 96 read registers on the
  scan flop with the shorter setup (``sg13g2_sdfbbp_1``), the top's tree of the two strongest
  buffers, the queue SRAMs 0.33 ns ahead, and each bank's read registers clocked a fixed time after
  their SRAM, checked and sized on the extracted wires at the route stage. The ECO round has no
  edit.
* Views written again: ``rst_n`` now also times against ``ring_clk``; the LEF equals 2.0's in
  size, pins, pin order, shapes, vias and obstructions, with the antenna figures of 89 of 119 pins
  moved (a recount on the committed LEF during release 3.0; 91 was stated before) (``make lef-dropin`` against release 2.0's LEF). The chip runs its antenna check with release
  2.1's LEF (Dill-CFAR integration notes, Moving from release 2.0).

Release 2.1 is commit c2851bc. On a clean clone of it with an empty build folder and an empty HOME,
``make release`` rebuilt the partition to R75's layout (DEF MD5 260a5ae3) and the top to R96's
(3c356dd8) and gave SIGNOFF PASS under the release bars at both levels: the partition with 29
checks and the top with 32, the views rebuilt equal to the committed ones, the record of figures
and the goals met, the period of 5.714 ns and power among them (R103,
``runs/r103_release_2_1_signoff.rst``). ``make check`` passed all 21 of its steps on a clean clone
of 6ad96de, with the layouts rebuilt to the same DEFs (R107); the later commits change the run
table and documents only.

The figures that changed from 2.0, from the runs named in ``runs/runs.csv``:

============================================ ================= =================
figure                                       2.0               2.1
============================================ ================= =================
status handshake across a core reset         host rule         no rule
queue reads flat, bank 0 / bank 1 (ns)       +0.016 / +0.064   +0.150 / +0.145
skew, top registers / with SRAMs (ns)        0.484 / 0.540     0.513 / 0.544
skew across the hierarchy (ns)               0.590             0.513
flat setup / hold (ns)                       +0.016 / +0.076   +0.058 / +0.075
sign-off setup / hold, top (ns)              +0.051 / +0.077   +0.174 / +0.075
hold cells, top                              1.32%             1.40%
synthesized / final cells, top               4,199 / 6,795     4,273 / 6,937
utilization outside the partitions           34.2%             34.35%
power, top (mW)                              77.64             78.39
energy a frame, top (uJ)                     145.37            146.78
IR drop, func / shift / busiest window (%)   0.44/1.57/0.68    0.49/1.53/0.72
============================================ ================= =================

Closed by release 2.1: design review Q5 (the host rule of releases 1.1 to 2.0) and finding G1 of
release 2.0 (the queue's reads at +0.015 ns flat, now +0.150 and +0.145 ns with the top domain at
0.544 ns with its SRAMs).

Open in release 2.1, as listed in the README: the partition's tree latency (finding F2, the
partition was not laid out again); the partition's line-buffer reads as the tightest paths
(+0.058 ns flat); the SRAMs' minimum cycle time, which the kit does not give (review T7); the proof
of release 1.2 against 1.1; the handshake bench at zero delay, so the tear itself is not shown and
the ring's capture logic rests on the RTL's structure (review U1), and the capture's core-reset
term that no shown word depends on (U15); the crosstalk warning on ``ring_rst_n`` and
``scan_mode`` carried from 2.0 (U13); sign-off's mutant survivors; the views fitted at the
interface's drivers; the netlist fault runs at zero delay and the STIL file read only by the
project's reader; the partition bench's gate-check limits.

Release 2.0
===========

Release 2.0 is the 175 MHz speed grade: the core clock ``clk`` at 5.714 ns in func and bist, with
release 1.2's function at every port in every mode, its outline, pins and pin order, and every
other target of the specification. A frame of 327,680 cycles takes 1.87 ms instead of 2.10 ms.
Capture stays at 10 ns and the shift slots at 40 ns from the tester's clock, and ``ring_clk`` and
``tap_tck`` keep their periods. The RTL is release 1.2's.

What changed from 1.2:

* Constraints: the core period in func and bist, the partition's output budgets (the period less
  2.0 ns, 3.714 ns), the top's scan and core-reset ports at 40% of the period (2.286 ns), and the
  reset and crossing bounds of one core period (5.714 ns). The magnitude and detection streams
  keep 4.16 and 2.9 ns. The sign-off configurations of both levels hold a goal of 5.714 ns on the
  period.
* Synthesis counts the constraints' 5% late derate in its estimate.
* Layout, both levels anew (``runs/r75_release_2_0_layout.rst``): the partition's SRAM reads
  timed with their planned clock advance at placement and repaired after it at the tree stage,
  setup repaired 0.2 ns past zero at placement and to 0.1 ns at global route, the core reset's and
  scan enable's trees built in clusters of eight and bounded so that the partition's views ask
  ``rst_n`` 2.47 ns and ``scan_en`` 0.13 ns ahead of the clock (3.83 and 3.47 ns in 1.2), a clock
  tree of the two strongest buffers, and the SRAM clocks 0.38 ns ahead; at the top, a driver of its
  own for each partition's ``rst_n``, the queue SRAMs 0.36 ns ahead, the input ports' first cells
  left to port buffering, and hold repaired on the extracted routes alone (finding F1).
* The top's ECO round has no edit: both edits tried for the queue reads widened the top's clock
  domain past 0.6 ns.
* Views: LEF, Liberty, stand-alone SDC and STIL written again at the new period. The LEF equals
  1.2's in size, pins, pin order and obstructions; the antenna figures of 91 of its 119 pins
  describe the new routing (``make lef-dropin`` lists them), so the chip runs its antenna check with
  release 2.0's LEF (Dill-CFAR integration notes, Moving from release 1.2).

Release 2.0 is commit 7d8dccd. On a clean clone with an empty HOME, ``make release`` rebuilt both
levels to the layouts of R75 (the same DEFs) and gave SIGNOFF PASS under the release bars at both:
the partition with 29 checks and the top with 32, the views rebuilt equal to the committed ones, the
record of figures and the goals met, the period of 5.714 ns among them (R82). The layouts were first
built in that clone at eee1f4c, whose landing checks failed the floorplan step on the top's placed
estimate (R83); 7d8dccd times the queue reads there with their planned advance, and its top
placement stage wrote the same database.

The figures that changed from 1.2, from the runs named in ``runs/runs.csv``:

============================================ ================= =================
figure                                       1.2               2.0
============================================ ================= =================
core clock in func and bist (ns)             6.4               5.714
power, partition / top (mW)                  14.59 / 64.72     17.62 / 77.64
energy a frame, partition / top (uJ)         30.60 / 135.73    32.98 / 145.37
sign-off setup / hold, partition (ns)        +0.416 / +0.100   +0.082 / +0.123
sign-off setup / hold, top (ns)              +0.410 / +0.077   +0.051 / +0.077
flat setup / hold (ns)                       +0.369 / +0.041   +0.016 / +0.076
skew, top with SRAMs / hierarchy (ns)        0.506 / 0.484     0.540 / 0.590
hold cells, partition / top                  0.70% / 1.97%     0.68% / 1.32%
synthesized cells, partition / top           24,829 / 4,194    25,816 / 4,199
utilization of the partition, placed / final 58.3% / 59.8%     59.0% / 62.3%
views' setup on ``rst_n`` / ``scan_en`` (ns) 3.83 / 3.47       2.47 / 0.13
LEF pins with new antenna figures            59 of 119 (1.1)   91 of 119 (1.2)
============================================ ================= =================

Open in 2.0: the partition's clock tree, which is not shorter than 1.2's (finding F2); the queue
reads, which the top's domain skew leaves about 0.05 ns to grow; the SRAMs' minimum cycle, which
the kit does not give; the speed grade resting on static timing; and the items of earlier releases
that the README still lists.

Release 1.2
===========

Release 1.2 is commit e0b0997. It has release 1.1's function at every port in every mode and
recovers power by clock gating on new base layers, and the chip takes it as it took 1.1: the same
outline, pins and pin order, and the same targets of the specification.

Every register bank of the ``clk`` domain with 8 flops or more under one load enable now sits
behind the kit's latch-based clock gate with test enable (``sg13g2_slgcp_1``, through
``clock_gate``), and its hold multiplexers are gone: 57 gates over 4,358 of the 4,528 flops in
each partition, and 27 gates over 1,056 of the top's flops (Dill-CFAR power, Clock-gating plan).
The test enable is ``scan_en``, so every gate is open in shift, and every gate is also open while
the core reset is asserted. On the bench's workload the gated flops of a partition load in 14.5%
of the cycles.

=========================================== ============ ============
sign-off power on the workload (mW)          1.1 (R53)    1.2 (R61, R65)
=========================================== ============ ============
partition                                   42.72        14.59
top with its four partitions                184.75       64.72
target                                      --           34.2 and 147.8
=========================================== ============ ============

What changed from 1.1:

* RTL: the bank gates at both levels, the line-buffer and queue read registers loaded only after a
  read of their SRAM, and no other function. Release 1.1's change (status bit 23) is part of the
  mainline's RTL, model, specifications and bench.
* Layout, both levels anew: setup repair on the partition's placed estimate (+0.408 ns, so its
  placed-estimate miss is cleared); drivers of their own for the gates' test enable and
  reset-open term; scan chains that keep each gated bank together; at the top, the free registers
  levelled with the gated ones and the top's tree set 0.30 ns ahead of the partitions' registers;
  the top's pins from a plan written from 1.1's LEF, and its input ports' first cells as in 1.1;
  one ECO round on the routed top (``runs/r57_release_1_2_layout.rst``).
* Views: Liberty, stand-alone SDC and STIL written again; the LEF equals 1.1's in size, pins, pin
  order and obstructions, and 59 of its 119 pins differ from 1.1's in their antenna figures (open,
  below).
* Utilization at the fixed outlines: the partition's cells and SRAMs take 58.3% of its core at
  placement and 59.8% final, against 61.8% and 65.4% in 1.1, since the hold multiplexers left; the
  top outside the partitions 34.2% final, against 35.2%.

On a clean checkout of e0b0997 with an empty HOME, ``make release`` rebuilt both levels to the
layouts of R60 and R66 (the same DEFs) and gave SIGNOFF PASS under the release bars at both: the
partition with 29 checks and the top with 33, the views rebuilt equal to the committed ones, the
record of figures 16 of 16 and 17 of 17, and the power goals met (R69). The landing checks passed
18 of 19 steps on a clean clone of 21757dd; the scan step's own bad-input script, which looked for
the window's flops on chain 1 only, was fixed at 6f17305 and then passed (R70).

The figures that changed from 1.1, from the runs named in ``runs/runs.csv``:

============================================ ================= =================
figure                                       1.1               1.2
============================================ ================= =================
power, partition / top (mW)                  42.72 / 184.75    14.59 / 64.72
sign-off setup / hold, partition (ns)        +0.237 / +0.111   +0.416 / +0.100
sign-off setup / hold, top (ns)              +0.458 / +0.104   +0.410 / +0.077
flat setup / hold (ns)                       +0.179 / +0.060   +0.369 / +0.041
skew, top with SRAMs / hierarchy (ns)        0.535 / 0.521     0.506 / 0.484
hold cells, partition / top                  0.42% / 1.53%     0.70% / 1.97%
synthesized cells, partition / top           33,798 / 6,215    24,829 / 4,194
full scan chains (cells)                     2,450 to 2,455    2,454 to 2,455
shift simulation (bits)                      40,285            40,303
utilization of the partition, final          65.4%             59.8%
============================================ ================= =================

Open in 1.2: the LEF's antenna figures (above, listed in ``signoff/pending`` until release 2.0,
which no longer holds them to 1.1's); the proof of 1.2 against
1.1 (``make -k release-equiv``) fails in the partition at a reset released on a clock edge and at
``bist_mode`` raised during a read, and ends undecided at the top, so function rests on the
bench, the partition bench, the lockstep comparison of the top and sign-off's checks; design
review Q5 stays open as 1.1's rule for the host; and the items of 1.1 and 1.0.1 below that the
README still lists.

Release 1.1
===========

Release 1.1 is commit 69633f9 with its change applied by ``make eco-change-dill_cfar``. It
adds status word bit 23: the detection queue has held 512 records in some cycle since the core's
reset. The flag is sticky, cleared by a core reset like bits 3 to 6 and kept through a BIST, and it
reaches the ring in the same held word, request and acknowledge as bits 0 to 22. The host can now
see that the detection stream's consumer held the block back, which before left no trace in the
status word.

The base layers are release 1.0.1's as taped out. The change is a metal-only ECO of the top on
seven spare cells of four clusters along the spine (three scan flops and four MUX2), rewired in
the metal and via layers. No cell is added, removed, moved or resized, and the fill is where it
was. The partition is unchanged.

What changed from 1.0.1:

* RTL, model, bench and the interface and design specifications, as the patch
  ``eco/dill_cfar/change.patch``, which ``make eco-change-dill_cfar`` applies to a copy of the
  repository. The repository's own RTL, scripts and ``make signoff`` still build release 1.0.1.
* The top's layout: the edit list ``eco/dill_cfar/change.tcl`` on release 1.0.1's routed
  database, 29 nets routed again (37 differ from the start with the router's neighbours), the
  longest new wire 293 um. Its netlist is proved equal to the changed RTL.
* The scan chains: the three flops join chains 5, 4 and 3, so the top's segments hold 190 or 191
  flops and the full chains 2,450 to 2,455 cells, with four lockup latches each as before.
* The views: the Liberty views by mode, the stand-alone SDC and the STIL file are written again
  from the ECO's layout by release 1.0.1's view flow (``eco/dill_cfar/views/``); the LEF is
  unchanged.
* The specification now requires ``ring_clk`` to run through a core reset and 4 cycles after it,
  or a ring reset after it restarts. That rule covers an older hazard that the review of the
  change found (Dill-CFAR design review, Q5), which holds for every status bit.

On a clean checkout of 69633f9 with an empty HOME, ``make eco-change-dill_cfar`` rebuilt release
1.0.1's layouts (the same DEFs, sha256 ``09ddcbd5`` for the top's ``7_eco.def``), routed the change
(DEF sha256 ``033f6092``, as in R51) and proved its netlist equal to the changed RTL, and ``make
eco-signoff-dill_cfar ECO_SIGNOFF_ARGS=--release`` gave SIGNOFF PASS under the release bars at
both levels: the partition's sign-off again (29 checks, its bench being the changed top's) and the
ECO's (33 checks, run R53, 68 minutes). The figures that changed from 1.0.1, all from R51 to R53
(``runs/r46_status_bit23_eco.rst``):

=============================== ================ ================
figure                          1.0.1            1.1
=============================== ================ ================
setup / hold slack, sign-off    +0.458 / +0.104  +0.458 / +0.104
power (mW)                      184.73           184.75
wire length (um)                729,834          731,576
timed endpoints                 18,205           18,236
synthesized cells of the top    6,193            6,215
scan flops of the top           1,522            1,525
shift simulation (bits)         40,282           40,285
flat IR, shift VDD / VSS        1.671% / 1.492%  1.672% / 1.493%
=============================== ================ ================

The frozen check found the base layers, ports, pins, pin order and outline unchanged, with 0 cells
added, removed, resized or moved and 37 nets rerouted. The new paths have at least 4.950 ns of
setup and 0.170 ns of hold in all four modes at the slow and fast corners (flat timing, R52). The
bench on the ECO's netlist (sign-off's gatesim, 24 of 24), coverage (lines 98.6%, branches 96.3%)
and mutants (27 of 30, 19 of 20, the known survivors) pass; no mutant of the draw falls in the new
logic, and seven changes planted there by hand each fail the bench (R50). ``make check`` passed
its 19 steps on a clean checkout (R54). What is open in 1.0.1 stays open in 1.1, and the review
added Q5, a rule on the host in 1.1.


Release 1.0.1
=============

Release 1.0.1 is commit 7bb14e0. It changes the block's Liberty views and
nothing in the layout: the DEFs that ``make signoff`` writes are those of
release 1.0, byte for byte (sha256 ``1dc7b77b`` for the partition's
``6_final.def``, ``f99aa7cc`` for the top's ``6_final.def`` and ``09ddcbd5``
for its ``7_eco.def``, in the layouts of release 1.0, runs R27, R28 and R32,
and in the clean-checkout run R42).

What changed from 1.0:

* The Liberty views come by mode. ``dill_cfar_func_bist_CORNER.lib`` serves
  func and bist, with the ring ports on ``ring_clk`` and ``tap_tdo`` on the
  falling edge of ``tap_tck``; ``dill_cfar_capture_shift_CORNER.lib`` serves
  capture and shift, with every port but the TAP's on the tester clock. Each
  is written from the flat design, both levels' routed netlists with the
  corner's parasitics, in place of the top over the partitions' own views.
  The capture-only ``dill_cfar_CORNER.lib`` of 1.0 leave ``views/``.
* ``make views`` times each view as a chip's timer would, in every mode that it
  serves, against the flat design timed the same way, moves the tables that
  ask less than the flat design needs to its figures, and fails on any arc
  still optimistic by more than 1 ps. No arc is: Dill-CFAR timing results,
  Port timing of the views (run R41). The integration notes say which view
  serves which mode and which arcs carry moved figures.
* The clock-to-output figures that release 1.0 listed as optimistic (up to
  0.265 ns on ``tap_tdo``) came from the way its comparison read the tables;
  timed as a chip's timer times them, release 1.0's late delays were within
  2.2 ps of the flat design and on the safe side. Its real shortfalls were
  elsewhere: the ring ports on the wrong clock and no reset arcs in the
  functional modes, 0.198 ns of setup on ``scan_en`` and 0.059 ns on
  ``scan_in``, and early delays and holds 1 to 36 ps short. Run R40
  (``runs/r40_view_arcs.rst``) gives each cause.
* The generated result tables name their inputs by their paths in the
  repository, and ``make check`` runs the views' port check as its
  eighteenth step.

``make release`` on a clean checkout of 7bb14e0 with an empty HOME rebuilt
both levels and the views and gave SIGNOFF PASS at both levels under the
release bars, with sign-off's ``rebuilt`` check finding the six new Liberty
views, the LEF, the SDC and the STIL file equal to the committed ones
(run R42, 81 minutes; ``runs/r40_view_arcs.rst``). ``make check`` on another
clean checkout passed its 18 steps (R43). The figures of the results
documents and of the README are those of release 1.0 (R29, R33 to R36), with
the views' port table from R41. Later commits add the driver probe option of
the views' port check (R44), the result tables' generator changes and
documents; the views that they build are the same.


Release 1.0
===========

Release 1.0 is the first hand-off of Dill-CFAR, the order-statistic CFAR
detector of the imaging radar processor, as one hard block ``dill_cfar`` for
IHP SG13G2 at 156.25 MHz. The block contains four placed copies of the
partition ``cfar_partition`` (four selection lanes each) and the two detection
queue SRAMs, and it handles frames of 256 lines of 1,024 cells at one frame
per 327,680 core cycles.

The release is commit fb34d60. ``make release`` on a clean checkout of it,
with an empty HOME, rebuilt both levels to the layouts of runs R27, R28 and
R32 and ran sign-off under its release bars, with nothing open (run R37):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Verdict under the release bars (R37)
   * - ``cfar_partition``
     - SIGNOFF PASS, 30 checks; setup +0.237 ns, hold +0.112 ns, 42.7 mW
   * - ``dill_cfar``
     - SIGNOFF PASS, 34 checks; setup +0.458 ns, hold +0.104 ns, 184.7 mW

The same run passed the equivalence of the final netlists, the scan and
floorplan checks, the planted-fault runs on the routed netlists, the own
checks and the flat IR. The floorplan check reported the one listed miss
below. The tables of the result documents come from the whole sign-off runs
of the same layouts (R29, R33) and the own checks (R34 to R36):

.. include:: results/release_fields.rst


Contents
========

* RTL of both levels: the design frozen at commit 8094e0d with the per-SRAM
  BIST result of commit 78c3722 (MBIST_MAP), reviewed in the Dill-CFAR design
  review, Review of the per-memory BIST result.
* The top-level testbench with its twelve runs, the partition's own
  testbench, the lane testbench, the planted-fault BIST runs and the
  bit-exact reference model.
* Constraints of both levels for the four modes; the synthesis, scan,
  floorplan, power grid, placement, spare-cell, clock tree, routing, ECO and
  view scripts; and the sign-off configurations with their locked limits.
* Layouts of both levels with 178 spare clusters, the top closed by one ECO
  round on its routed database (runs R27, R28 and R32).
* The documents: the Dill-CFAR design specification, the interface
  specification, floorplan and clocking, the design review, the integration
  notes, and the timing, BIST and IR results.
* The run table and the records of the runs that decided something, in
  ``runs/``.


Views
=====

The hand-off views are listed in the Dill-CFAR integration notes, Hand-off
views: the merged GDS, the LEF, Liberty at the slow, typical and fast
corners (by mode from release 1.0.1), the routed netlist of both levels, SPEF at each corner, stand-alone
SDC for each mode and corner, and the scan chains in STIL. ``make views``
builds them from the final layouts, and the text views are committed in
``views/dill_cfar/``, where sign-off compares them with the ones just built.


Results
=======

* Timing, skew, latency, port budgets and the views' port timing against the
  flat design: Dill-CFAR timing results.
* Memory BIST, its length, the TAP sequence and its results on the RTL and
  on the routed netlists: Dill-CFAR memory BIST results.
* Static IR drop of both levels together, in func, in shift and in the
  busiest window of the workload: Dill-CFAR static IR drop.


Open items and known misses
===========================

Each item names the run or the record that shows it.

* The partition's placed timing estimate, with ideal clocks, is -0.508 ns
  against the flow's gate of -0.32 ns (R27), listed in ``signoff/pending``.
  The routed partition meets timing at sign-off with +0.237 ns (R29). Setup
  repair at placement clears it in a trial (runs/r27_rebuild_and_eco.rst) and
  is the next layout's first change.
* The Liberty views are fitted to the flat design with the interface's
  drivers (``sg13g2_buf_4``, 20 fF). With ``sg13g2_buf_1`` on every input
  their reset arcs ask up to 0.545 ns less than the flat design needs, and
  with ``sg13g2_buf_16`` the hold of ``scan_in`` and ``tap_tdi`` is up to
  3.7 ps short (R44). The integration notes say to time the resets by the
  stand-alone SDC.
* Flat timing runs at the slow and fast corners only. The typical corner is
  timed by sign-off at each level.
* Mutants that survive sign-off's mutant check, the top's 6, 22, 26 and 90
  and the partition's 4, 5, 24, 27, 93 and 95, are listed with their reasons
  in ``runs/mutants.rst``. Both levels pass the check. Top mutants 6 and 90
  are caught by the planted-fault runs, which sign-off's fault check confirms.
* The planted-fault runs on the routed netlists run at zero delay, and the
  STIL file has been read only by the project's own reader and shift
  simulation.
* Figures at the fast corner that rest on the SRAMs are estimates, because
  the kit's fast SRAM model is characterized at -55 C.
