# Dill-CFAR

Dill-CFAR is the order-statistic CFAR detector of an industrial imaging radar processor, built
in IHP SG13G2 for 175 MHz at the slow corner (1.08 V, 125 C), from release 2.0 (releases up to
1.2 ran at 156.25 MHz). The top level `dill_cfar` takes range-Doppler magnitude lines of 1,024
16-bit cells on a 32-bit AXI4-Stream, deals whole lines round-robin to four copies of the
hardened partition `cfar_partition`, and sends 48-bit hit and frame-end records out on a second
stream. Each partition slides a 24-cell reference window along its lines, chooses the full
window or one half by a variability-index test, finds the k-th ranked cell with four selection
lanes, and compares the cell under test with the scaled statistic. Every one of the 18 SRAMs is
tested by a March C- BIST from the TAP, which names each failing memory. From release 1.2 every
register bank of 8 flops or more that holds its value sits behind a clock gate. From release 2.1
the status handshake to the register ring holds its rule whatever the host does with `ring_clk`
and the resets, and the queue's reads have a tenth of a nanosecond to spare. Release 3.0 has release 2.1's function
and pins in a die 7.3% smaller, release 3.1 mends three faults of its TAP and register ring
that showed at the ports, and release 3.1.1 takes out of 3.1's top the hold cells that it does not
need. The design is
specified in `doc/spec.rst`, its ports and registers in `doc/interface.rst`, its floorplan and
clocks in `doc/floorplan.rst`, its clock gating and power in `doc/power.rst`, what the chip
needs to integrate it in `doc/integration.rst`, and its results in `doc/timing.rst`,
`doc/bist.rst` and `doc/ir.rst`. `doc/release_notes.rst` lists what each release holds.

![Routed top level: four partitions around the spine, queue SRAMs at the east end, spare clusters in red, clock gates in magenta](doc/images/dill_cfar_routed.png)

The picture is drawn from the final GDS of release 3.1.1's top (run R141) by `scripts/gds_picture.py`.

**Status: release 3.1.1, commit 1f69f3a.** Release 3.1.1 is release 3.1 with the top's hold cells
that it does not need taken out: its ECO round removes 92 hold cells with at least 0.10 ns of flat
hold slack without them in every mode and corner, and the top's hold cells fall from 1.962% to
1.526% of its cell area, under finding F1's 1.6% (R141, `runs/r140_hold_cell_removal.rst`). The
RTL, the partition, and the top's floorplan, placement and clock tree are release 3.1's; flat hold
stays at +0.075 ns. The memory BIST results now give a partition's `bist_done` count right (the
2,564th edge after `bist_run`; release 3.1's documents said 2,563). In the project's checkout the
top's whole run under the release bars on the new layout and views gave SIGNOFF PASS with 33
checks (R143), after `signoff --record` renewed its figures (R144). On a clean clone of 1f69f3a
with an empty build folder and an empty HOME, `make release` (R146) rebuilt both layouts to the
same DEFs (partition 1c9092d3, top 7_eco a3fa24e9) and gave SIGNOFF PASS under the release bars at
both levels (partition 29 checks, top 32; the lock is judged in the project's checkout only), with
the equivalence, scan, planted-fault, own and flat IR checks passing, in 169 minutes. `make check`
on a clean clone of 8c05e50 passed 23 of 23 steps (R147). `signoff lock`
passes in the project's checkout. The figures below come from runs at 1f69f3a and the commits
before it, and from the flat IR run at 327c02c (R145); the commits after 1f69f3a change
documents, pictures, result tables and the run table only.

Release 3.1 is commit af526e8: release 3.0 with three faults of the top's RTL mended (MBIST_CTRL's
update stage on the falling edge of `tap_tck` in Update-DR, Test-Logic-Reset by TMS dropping the
request and result, an update on the third or fourth `ring_clk` edge after a ring reset
committed), each with a directed bench run that fails on release 3.0 (R125), and the top laid out
once more with an ECO round on three clock branches (`runs/r124_tap_ring_mend.rst`). `make
release` on a clean clone of ceb66bc rebuilt its layouts and gave the partition SIGNOFF PASS
(R133); the top's whole run in the checkout at af526e8 gave SIGNOFF PASS with 33 checks (R138).

Building the earlier releases:

- Release 3.0 is commit 99aa5e1: `make release` on a clean clone with an empty HOME rebuilds its
  layouts (R122). Its TAP and ring have the faults that release 3.1 mends.
- Release 2.1 is commit c2851bc: `make release` on a clean clone with an empty HOME rebuilds its
  layouts (R103). It keeps release 2.0's outline and is the drop-in line for chips that keep it.
- Release 2.0 is commit 7d8dccd: `make release` on a clean clone with an empty HOME rebuilds its
  layouts (R82).
- Release 1.2 is commit e0b0997: `make release` on a clean checkout rebuilds its layouts (R69).
- Release 1.1 is commit 69633f9 with its change applied to a copy: on a clean checkout of
  69633f9, `make eco-change-dill_cfar` builds release 1.0.1's layouts, applies the patch
  `eco/dill_cfar/change.patch` and the edit list `eco/dill_cfar/change.tcl` in
  `build/eco_dill_cfar/repo`, and proves the ECO's netlist equal to the changed RTL; `make
  eco-signoff-dill_cfar ECO_SIGNOFF_ARGS=--release` signs it off (SIGNOFF PASS at both levels
  in 68 minutes, R53), and `make eco-own-checks-dill_cfar` runs its own checks. Release 1.1's ECO
  netlist is proved equal to this mainline's RTL as it stood at 8fb1e72, before the gating (R55).
- Release 1.0.1 is commit 7bb14e0: `make release` on a clean checkout rebuilds its layouts (R42).

## Targets and results

Figures come from the runs named in `runs/runs.csv`, made at the commits given there, on release
3.1.1's final layouts (the partition of R115, rebuilt unchanged, and the top of R141). Release 3.1's,
3.0's, 2.1's, 2.0's and 1.2's figures are in `doc/release_notes.rst`.

| target | specification | measured | run |
|---|---|---|---|
| period | 5.714 ns in func and bist (project goal since release 2.0), 10 ns in capture, 40 ns shift slots | 5.714 ns, period goal PASS at both levels | R133, R143 |
| setup at the slow corner, four modes | not negative | sign-off: partition +0.250 ns, top +0.047 ns; flat, both levels: +0.049 ns (a lockup latch, partition interface class); queue reads +0.115 ns (target +0.10); line-buffer reads +0.240 ns (target +0.10); top ports +0.191 ns; clock-gate enables +0.457 ns | R133, R143, R141 |
| hold at both corners, four modes | not negative | sign-off: partition +0.127 ns, top +0.074 ns; flat: +0.075 ns; clock-gate enables +0.296 ns | R133, R143, R141 |
| power and energy on the workload | project goals: partition 34.2 mW, top 147.8 mW | partition 17.76 mW, top 79.06 mW (3.0: 17.76 and 78.94 mW); energy a frame 33.25 uJ in a partition and 148.02 uJ for the top (3.0: 33.25 and 147.80 uJ) | R132, R144 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4); sign-off goal PASS | R143 |
| skew per domain | 0.6 ns, gated branches included; release 2.1's targets with the SRAM clock pins 0.55 ns | top registers 0.485 ns, 0.518 ns with the queue SRAMs; partition registers 0.115 ns, 0.580 ns with its SRAMs (over the 0.55 ns target, inside 0.6 ns) | R141 |
| skew across the hierarchy | 0.8 ns | 0.659 ns at the slow corner over every sink, the SRAM clock pins of both levels included (registers alone 0.485 ns); release 3.1: 0.661 ns, release 3.0: 0.758 ns | R141, R130, R124 |
| hold buffers | under 2% of cell area; top 1.6% or less (finding F1) | partition 0.649%, top 1.526% (3.1: 1.962%, 3.0: 1.993%) | R141 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift with every flop toggling | flat, both levels, on release 3.1.1's layouts: VDD 0.462% and VSS 0.522% at 1.25 times the workload (98.8 mW); shift with every flop toggling and every gate open: 1.353% and 1.424%; busiest 20-cycle window: 0.694% and 0.749% (release 3.0: 0.474 / 0.471%, 1.331 / 1.318%, 0.690 / 0.698%, R121); sign-off's own IR check passes at both levels | R145, R133, R143 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 566; top segments 194 to 195 with 4 lockup latches in each chain; shift simulation from the STIL file PASS | R134, R142 |
| utilization | 62% at freeze | partition 61.99% at the floorplan, 69.1% final; top outside the partitions 36.49% final (3.1: 36.58%, 3.0: 36.44%) | R141 |
| outline and pins | 1.2:1; project goal of release 3.0: die at most 5,700,000 um2 | die 2585.28 x 2154.60 um, 5,570,244 um2, ratio 1.1999; partition 1257.12 x 907.20 um; die-area goals PASS at both levels; pins, pin order and taps as in release 3.0 | R143 |
| cells | estimates: partition 28,000, top 15,000, 127,000 in all | synthesized: partition 25,816, top 4,285; placed 29,059 and 5,814, final 32,802 and 7,148 (3.1: top final 7,240; 3.0: 4,271 / 5,791 / 7,105) | R130, R141 |
| spare cells | about 1% of the standard-cell area | partition 36 clusters (1.04%); top 9 clusters (72 cells, 0.96%) | R130 |
| routed wire | | partition 1,860,585 um, top 732,663 um (3.1: 733,516 um, 3.0: 733,375 um) | R132, R144 |
| BIST | every SRAM tested, result per memory | 27 planted-fault runs on the RTL and 5 on the routed netlists pass; a BIST written with `tap_tck` then stopped starts, and a TAP reset by TMS drops its result (directed TAP bench) | R134, R146, R125 |
| configuration after a ring reset | an update on the edges from which the ring acts is taken | 20 of 20 updates committed at 5.714, 8 and 10 ns, edges 3 to 5 (directed ring bench); release 3.0: 12 of 20 missed at 5.714 ns | R125 |
| router violations, antennas, crosstalk | none | 0 and 0 at both levels; the router's crosstalk warnings stay on `scan_mode` (0.73 of the supply) and `ring_rst_n` (0.73) (listed, `signoff/pending`) | R130, R141 |
| sign-off | SIGNOFF PASS at both levels | `make release` on a clean clone of 1f69f3a: partition 29 checks, top 32 checks under the release bars; top 33 checks with the lock in the project's checkout | R146, R143 |

## Closed and open

Closed, each with its run or check:

- Finding F1, the top's hold cells at 1.6% of its cell area or less: 1.526% in release 3.1.1
  (R141; 3.1: 1.962%). The top's ECO round removes the 92 hold cells of 74 chains that keep at
  least 0.10 ns of flat hold slack without them in every mode and corner, between top registers or
  into the queue's SRAM inputs; at an SRAM pin the last cell stays to drive the long wire, since
  without it five SRAM pins broke the slew limit (R140). Flat hold stays at +0.075 ns and
  sign-off's at +0.074 ns (`runs/r140_hold_cell_removal.rst`).
- The flat static IR of both levels on release 3.1.1's layouts (`make ir`, R145; release 3.1 had
  kept release 3.0's figures): 0.52% at 1.25 times the workload, 0.75% in the busiest window and
  1.42% in shift, each on VSS, against 2% (`doc/ir.rst`).
- A partition's `bist_done` count in Dill-CFAR memory BIST results, Cycles: it rises on the
  2,564th rising edge of `clk` after `bist_run` rises and is first sampled high on the 2,565th,
  as the BIST timing table measures (R139); release 3.1's documents were one edge short. The
  specification's TAP and BIST paragraph points to that item (documents only).
- Release 3.1's three mends of the top (R125, `runs/r124_tap_ring_mend.rst`): MBIST_CTRL's update
  stage on the falling edge of `tap_tck` in Update-DR (a BIST written with `tap_tck` then stopped
  starts, and `mag_tready` falls 4 core cycles after that edge), Test-Logic-Reset by TMS clearing
  the request, done and the map as `tap_trst_n` does, and an update on the third or fourth
  `ring_clk` edge after a ring reset committed (20 of 20 at 5.714, 8 and 10 ns). The directed TAP
  and ring reset benches pass on 3.1 and fail on release 3.0's TAP and ring (`make tap-bench-bad`,
  `make ring-bench-bad`), and the three deliberate-fault patches that bring each fault back are
  caught by them and planted by the top's sign-off.
- The flat check's skew item across the hierarchy takes every sink, the SRAM clock pins of both
  levels included: 0.659 ns in release 3.1.1 (R141), 0.661 ns in 3.1 (R130) and 0.758 ns on
  release 3.0's layouts (R124),
  against 0.8 ns; a bad input with one line-buffer SRAM clocked late fails it.
- Specification, interface, floorplan, integration notes and the review table, with the reviews
  of the per-memory BIST result (B1 to B6), status bit 23 (Q1 to Q11), the clock-gating plan
  (R1 to R10), the 175 MHz timing plan (T1 to T13), release 2.1's handshake and queue-read
  plan (U1 to U15) and release 3.0's outline plan (V1 to V13), and the tests or runs that cover
  them (`doc/design_review.rst`).
- Release 3.0's outline: three outlines compared at global route (R109,
  `runs/r108_release_3_0_outline.rst`); the side-by-side queue SRAMs of the first plan overflowed
  beside the western SRAM (design review V1), and outline A, with the partition sized at 62% and
  the SRAMs back to back, routed. Die 2585.28 x 2154.60 um, 5,570,244 um2 (2.1: 6,009,700 um2),
  ratio 1.1999; the die-area goal of 5,700,000 um2 is met at sign-off.
- The partition's line-buffer reads, release 2.1's tightest paths: +0.240 ns flat (2.1: +0.058 ns),
  from the faster-setup capture cell and the SRAMs clocked 0.42 ns ahead (R115,
  `runs/r110_release_3_0_layout.rst`).
- Design review Q5, the status handshake across a core reset with `ring_clk` stopped: fixed in the
  top's RTL in release 2.1, and the host rule of releases 1.1 to 2.0 is gone. The core's reset
  reaches the ring side only through two synchronizers, and the ring shows a captured word two
  `ring_clk` edges after capturing it, unless it saw a core reset meanwhile. The handshake bench
  (`make handshake-bench`, 611 scenarios of stopped clocks and resets in every order) passes on
  release 2.1's RTL and fails on release 2.0's with 104 words that answer a request from before a
  core reset (`make handshake-bench-bad`), and each of its eight planted faults fails it (R98).
- The queue's reads (finding G1 of release 2.0): +0.115 ns flat at the slow corner in func and
  bist in release 3.1.1 (3.1: +0.114 ns, 3.0: +0.122 ns, 2.1: +0.150 and +0.145 ns, 2.0: +0.016 ns),
  with the top domain's spread with its SRAM clock pins at 0.518 ns (target 0.55 ns), from a faster-setup capture register, the
  top's tree of the strongest buffers and the read registers' clock aimed at their SRAM's and
  checked on the extracted wires, and in release 3.1 bank 0's clock branch resized by the ECO
  round (`runs/r96_release_2_1_layout.rst`, `runs/r110_release_3_0_layout.rst`,
  `runs/r124_tap_ring_mend.rst`).
- Bit-exact reference model with its self-check; the bench (twelve runs, locked), the partition's
  own bench with its clock-gate checks (each of the 57 gates held to a count of its bank's loads
  taken without its enable; `make partition-bench-bad` fails as it must), the lane bench, the
  planted-fault BIST runs (27 of 27 on the RTL, R99), the lockstep comparison of release 1.2's
  gated top (release 2.0's copy) with release 1.1's under all twelve bench runs (`make
  gating-lockstep`, 12 of 12 equal, R99), and of the top with release 2.0's, both with release
  3.1's TAP (`make lockstep-2-0`, 24 of 24 runs PASS: no difference but 11 on `ring_out` in
  `reset_core` and `reset_xfer`, each named as a status word shown two ring edges later, R136; a
  planted wrong change fails it).
  Sign-off's mutant check passes at both levels (release 3.1: partition 26 of 30 and 18 of 20,
  top 27 of 30 and 19 of 20, R134); the survivors are explained in `runs/mutants.rst`.
- The timing record of release 1.2's layouts at 5.714 ns (R72), on release 2.0's (R77), on
  release 2.1's (R97), on release 3.0's (R115) and on release 3.1's (R130): every class meets;
  in 3.1 the partition interface is the tightest at +0.050 ns, at a lockup latch (3.0: +0.011 ns),
  and so in 3.1.1 (R141). The top's hold cells by path (R73, `make hold-cells`): 1.965% of the top's cell
  area in release 1.2, 1.321% in release 2.0, after hold repair moved to the extracted routes
  (finding F1), 1.402% in release 2.1 (R97), 1.962% in 3.1 (R130) and 1.526% in 3.1.1 (R141).
- Both levels laid out anew at 5.714 ns for release 2.0 (`runs/r75_release_2_0_layout.rst`), the
  top again for release 2.1 with release 2.0's partition, outline and pins
  (`runs/r96_release_2_1_layout.rst`), and both levels again for release 3.0 in its new outline
  (`runs/r110_release_3_0_layout.rst`), each change with its gain, and one ECO round on each routed
  top with no edit; the top of release 3.1 once more with the mended RTL, with an ECO round of six
  edits to three clock branches (`runs/r124_tap_ring_mend.rst`), to which release 3.1.1 adds the
  removal of 92 hold cells (`runs/r140_hold_cell_removal.rst`); whole sign-off at both levels with
  the record of their figures.
- Equivalence of the synthesized, routed and ECO netlists with the RTL, at both levels (R97), the
  read registers' new cell with set and reset held high included (review U10).
- Own checks: scan structure and shift simulation from the hand-off STIL file, the four-state
  reset run, hold-buffer area, TopMetal2 spacing, flat timing with the clock gates' checks and
  skew, the flat static IR in func, shift and the busiest window, and the LEF against release
  2.1's on the moved outline, which lists each pin's old and new place and the pins whose
  antenna figures moved (R97, R100, R104, R117).
- Hand-off views of release 3.1.1 (`make views`, committed in `views/dill_cfar/`): LEF of release
  3.0's outline with every pin on its edge in release 2.1's order; Liberty by mode at three corners
  with no arc asking less than the flat design needs; stand-alone SDC by mode and corner; STIL
  chain definitions (R142; LEF and STIL as in 3.1, R131). Each corner's Liberty view, of the top and
  of the partition, is written in a timing session of that corner alone, so the fast views carry
  the fast corner's delays (the partition's `bist_done`, clock to output at the tables' least slew
  and load: 0.98 ns fast, 2.30 ns slow).
- Release 1.2's LEF against 1.1's: its antenna figures of 59 of 119 pins, a listed miss in release
  1.2, is no longer a target, because the chip runs its antenna check with the new LEF (Dill-CFAR
  integration notes, Moving from release 1.2); the figure stays in release 1.2's notes.

Open:

- The partition's clock tree is not shorter than release 1.2's (finding F2): 1.43 ns on placement
  estimates against 1.34 ns, and the top keeps its one-buffer chain. Three attempts (a tree built
  by hand with the bank gates as its first level, 1.77 ns; the builder's tree of the strongest
  buffers, kept for its skew; synthesis aimed at 90% of the period, 1.42 ns with 11% more cells)
  are in `runs/r75_release_2_0_layout.rst`. The die's span at a fanout of eight, the gate itself and
  the trees of the four 466-flop and one 546-flop banks set its floor; splitting those banks behind
  copies of their gates is left for a later release.
- The partition's domain spreads over 0.580 ns with its SRAM clock pins in release 3.0 (limit
  0.6 ns met, target 0.55 ns missed): the line-buffer reads need the SRAMs' advance of 0.42 ns,
  and 0.40 ns left two SRAM data pins over their slew limit after routing (R115, R116). The
  partition's tree was not tried again (finding F2 above); it is 0.08 ns deeper on the smaller
  partition.
- The kit gives no minimum cycle time for its SRAMs, so nothing checks it at 5.714 ns (review T7).
  The speed grade rests on static timing (sign-off and the flat check); capture runs at 10 ns.
- Release 1.2 is not proved equivalent to release 1.1 (`make -k release-equiv`): in the partition
  the proof fails at a core reset released on a clock edge, which sign-off's recovery timing
  excludes, and at `bist_mode` raised while a line-buffer read is in flight before that SRAM's
  first read after a reset, where both releases deliver wrong words, differently; at the top the
  proof ends undecided. Function rests on the locked bench at both levels, the partition bench,
  the lockstep comparison of the top, and sign-off's RTL-to-netlist checks. Release 2.0 has 1.2's
  RTL, and release 2.1's top differs from it only by the status handshake (lockstep, R99).
- The handshake bench runs at zero delay, so it cannot show a torn word itself; that no ring
  register deciding a capture changes between `ring_clk` edges rests on the RTL's structure
  (review U1). Without the core-reset term in the ring's capture condition no shown word breaks a
  rule; the term only keeps capture and acknowledge on one edge, which the bench checks (U15).
- The router warns of crosstalk on `scan_mode` (0.73 of the supply) and `ring_rst_n` (0.73) ahead
  of reset pins (review U13 and V7): `make crosstalk-check` fails and stands in `signoff/pending`,
  outside the landing checks, whose bad inputs it passes. Four attempts (three, two and five times
  the least spacing, and the quiet nets on their own layers) cut the extracted coupling from 36 fF
  to 18 fF and, on layers of their own, under 1 fF, and left the warning; the plain channel holds
  no buffer, and with `sg13g2_buf_8` drivers from the chip the warning goes away (R110 to R114).
  Release 3.1's top has the same warnings (R130), and so has 3.1.1's, whose ECO round adds none
  (R141). Sign-off's electrical check passes.
- Sign-off's own mutant check counts top mutant 8 (the ring's held toggle event stuck at 0) as a
  survivor, because the locked bench makes no update right after a ring reset; the ring reset
  bench catches it (R135). It still counts top mutants 9 and 90 (the partition's March engine) as
  survivors, because its bench runs fault-free SRAMs and may not plant a fault inside the design;
  the project's planted-fault runs catch both. Top mutant 23 (a lockup latch's enable) survives
  because the bench never shifts the stitched chains, which the scan shift simulation covers (R100).
  Other survivors are explained in `runs/mutants.rst`.
- The directed TAP and ring reset benches run on the RTL, where a synchronizer always resolves the
  same way, so a release or request that misses the first edge's setup is not exercised; the
  specification's bounds count that edge (R125).
- The Liberty views are fitted to the flat design with the interface's drivers (`sg13g2_buf_4`,
  20 fF); with other drivers some arcs ask less than the flat design needs (R44, for release
  1.0.1); the integration notes have the chip time the resets by the stand-alone SDC's bound.
- The planted-fault runs on the routed netlists run at zero delay, and the STIL file has been read
  only by the project's own reader, not by a test-pattern tool, which must model the bank gates
  (Dill-CFAR design specification, Scan).
- The partition bench's gate checks hold the window's shift and the variability unit's gates to the
  step timer, which their enables also use, and a lane's pass gates to each other; they leave
  shift mode and the top's gates unchecked (Power, Gate checks in the partition bench).

## Using the repository

The test command is

    make check

which CI runs through `.ci/run`. It runs the model's self-check, the bench, coverage and mutants at
both levels through sign-off, the lane bench, the partition bench and the bad inputs of its
clock-gate checks, the lockstep comparison of release 1.2's gated top with release 1.1, the
lockstep comparison of the top with release 2.0 with its bad input, the status handshake bench on
the top's RTL, on release 2.0's RTL (which must fail) and on its planted faults, the directed TAP
and ring reset benches on the top's RTL and on release 3.0's (which must fail), the planted-fault
BIST runs, a four-state reset run, synthesis, equivalence of the synthesized netlists, the layout
of both levels to GDS, equivalence of the last layout netlists, the planted-fault runs on the
routed netlists, the top's ECO round with its equivalence, the views' port check, the early
sign-off on both placed levels, the floorplan, stage-timing and scan checks, and the own checks of
hold area, TopMetal2 spacing, flat timing with the clock gates' checks, the LEF against release
2.1's on the moved outline and the bad inputs of the crosstalk check, and prints a tally.
On a clean clone of 8c05e50 with an empty HOME it passed 23 of its 23 steps in 110 minutes (R147;
bench 2,819 s with mutants, layout 598 s, own checks 590 s). The later commits change documents and
the run table only.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS and the top's ECO round, the whole sign-off of the partition and then of the top, the own checks, the planted-fault runs on the routed netlists and the flat IR |
| `make release` | `make signoff` under sign-off's release bars |
| `make eco-change-dill_cfar`, `make eco-signoff-dill_cfar`, `make eco-own-checks-dill_cfar` | a functional change as a metal-only ECO (`eco/README.rst`): the patch applied to a copy in `build/eco_dill_cfar/repo` and its metal-only round with equivalence; the partition's and the ECO's sign-off in the copy with its views; scan, flat timing and flat IR of the ECO's layout. The mainline holds no pending change; release 1.1's is at commit 69633f9 |
| `make gating-lockstep`, `make -k release-equiv` | release 1.2's gated top (release 2.0's copy in `tests/release_2_0`) against release 1.1's under every bench run, port by port; release 1.2's netlists against release 1.1's RTL by proof at both levels (a listed miss, outside `make check`) |
| `make lockstep-2-0`, `make lockstep-2-0-bad` | the top's RTL against release 2.0's under every bench run, port by port, each difference named by its cause, and a planted wrong change that must fail; both copies take the top's TAP, whose changes since release 3.0 the directed TAP bench judges |
| `make tap-bench`, `make tap-bench-bad`, `make ring-bench`, `make ring-bench-bad` | the directed TAP bench (`tb/tap_bist_tb.sv`: a BIST written with `tap_tck` then stopped, TAP resets by TMS and `tap_trst_n` during a BIST) and ring reset bench (`tb/ring_reset_tb.sv`: updates on the first edges after a ring reset, at 5.714, 8 and 10 ns), and each on release 3.0's RTL, which must fail |
| `make handshake-bench`, `make handshake-bench-bad`, `make handshake-bench-plants` | the status handshake bench (`tb/handshake_tb.sv`): `ring_clk` stopped across core resets at many phases with the other resets, BIST and scan, on the top's RTL; on release 2.0's RTL, which must fail; and on eight planted faults, each of which must fail |
| `make lef-dropin` | the views' LEF against release 2.1's (`tests/lef_dropin/release_2_1.lef`) on a moved outline: pins, their edges, order along each edge, layers and shapes equal; size, each pin's old and new place and the pins whose antenna figures moved listed in `build/views/dill_cfar/lef_dropin.rst` |
| `make crosstalk-check`, `make crosstalk-bad` | the crosstalk warnings of the layout's repairs in the stage logs, failing on any after routing (a listed miss, outside `make check`), and its bad inputs |
| `make timing-record`, `make hold-cells` | the failing and near-failing paths of both levels by class, in every mode (the record of R72 and R77), and the top's hold cells by the paths they sit on (R73) |
| `make 7_eco-LEVEL`, `make equiv-eco-LEVEL` | the ECO round of a level on its routed database with the edit list `eco/LEVEL/edits.tcl`, and its equivalence; `eco/README.rst` gives the functional-change flow |
| `make bist-faults`, `make bist-faults-netlist`, `make partition-bench`, `make partition-bench-bad` | planted-fault BIST runs on the RTL and on the routed netlists, the partition's own bench with its clock-gate checks, and their bad inputs (`STUCK_OPEN` names the gates to hold open) |
| `make views` | hand-off views of the top in `build/views/dill_cfar/`: GDS, netlist, LEF, Liberty by mode and corner with their port check against the flat design (`make views-timing`), SPEF by corner, SDC by mode and corner, and the scan definitions in STIL; the text views are copied to `views/dill_cfar/` for commit, which `make views-build` leaves out |
| `make route`, `make place` | both levels to GDS; the partition to GDS and the top to placement |
| `make synth`, `make counts`, `make lanes` | synthesis, cell counts, and synthesis trials over LANES |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the last layout netlists |
| `make early EARLY_STAGE=3_place`, `make bench` | sign-off's early checks and its bench, coverage and mutants |
| `make own-checks`, `make flat-ir`, `make scan-check`, `make floorplan-check` | the project's own checks |
| `make ir` | the workload on the final netlists, its busiest 20-cycle windows, their power, and the flat IR in func, shift and the peak window, with the results and drop map of `doc/ir.rst` (about 30 minutes) |

Stages rerun only when the content of their inputs changes; `build/` may be a link to a cache
folder.

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2 kit under
`PDK_ROOT`, OpenROAD-flow-scripts under `FLOW_HOME`, OpenROAD with OpenSTA (`sta`), KLayout,
Verilator, Tcl (`tclsh`) and Python 3.
The synthesis, layout, simulation and equivalence tools, their versions and which step each
runs are listed in `tools/README.rst`; everything that names them lives in `tools/`.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `partition/`, `top/`, and the file list |
| `tb/` | the top-level bench (twelve runs), the status handshake bench, the directed TAP and ring reset benches, the partition bench with its clock-gate monitor, and the lane bench |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases, the bad inputs of the project's own checks, release 1.1's and 2.0's top RTL, release 3.0's TAP and ring, and earlier releases' LEFs for the comparisons with them |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, shared setup and the scan stitch |
| `scripts/` | the project's own checks, the GDS merge and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the run table and the records of the runs that decided something |
| `eco/` | the ECO rounds' edit lists |
