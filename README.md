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
and the resets, and the queue's reads have a tenth of a nanosecond to spare. The design is
specified in `doc/spec.rst`, its ports and registers in `doc/interface.rst`, its floorplan and
clocks in `doc/floorplan.rst`, its clock gating and power in `doc/power.rst`, what the chip
needs to integrate it in `doc/integration.rst`, and its results in `doc/timing.rst`,
`doc/bist.rst` and `doc/ir.rst`. `doc/release_notes.rst` lists what each release holds.

![Routed top level: four partitions around the spine, queue SRAMs at the east end, spare clusters in red, clock gates in magenta](doc/images/dill_cfar_routed.png)

The picture is drawn from the final GDS of release 2.1's top (run R96) by `scripts/gds_picture.py`.

**Status: release 2.1, commit c2851bc.** Release 2.1 is release 2.0 with the status
handshake made safe across a core reset (design review Q5, closed) and the queue's reads given
more time, on new base layers of the top, with release 2.0's partition reused as it is and every
target of the specification held at 5.714 ns. Its plan and the review of it are in Dill-CFAR
timing results, Timing plan for release 2.1, and Dill-CFAR design review, U1 to U15; the top's
layouts are in `runs/r96_release_2_1_layout.rst`. On a clean clone of c2851bc with an empty build
folder and an empty HOME, `make release` rebuilt the partition to R75's layout and the top to R96's
(the same DEFs) and gave SIGNOFF PASS under the release bars at both levels: the partition with 29
checks and the top with 32, the views rebuilt equal to the committed ones, the record of figures
and the goals, the period of 5.714 ns and power among them, met (R103, excerpt in
`runs/r103_release_2_1_signoff.rst`). `signoff lock` passes in the project's checkout. The figures
below come from runs at c2851bc and the commits before it; later commits change documents and the
run table only.

Building the earlier releases:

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
2.1's final layouts: release 2.0's partition (R75) and the top of R96 with its ECO round. Release
2.0's and 1.2's figures are in `doc/release_notes.rst`.

| target | specification | measured | run |
|---|---|---|---|
| period | 5.714 ns in func and bist (project goal since release 2.0), 10 ns in capture, 40 ns shift slots | 5.714 ns, period goal PASS at both levels | R103 |
| setup at the slow corner, four modes | not negative | sign-off: partition +0.082 ns, top +0.174 ns; flat, both levels: +0.058 ns (the partitions' line-buffer reads); queue reads +0.150 and +0.145 ns (2.0: +0.016 ns); clock-gate enables +0.503 ns | R103, R97 |
| hold at both corners, four modes | not negative | sign-off: partition +0.123 ns, top +0.075 ns; flat: +0.075 ns; clock-gate enables +0.339 ns | R103, R97 |
| power and energy on the workload | project goals: partition 34.2 mW, top 147.8 mW | partition 17.62 mW (release 2.0's layout), top 78.39 mW (2.0: 77.64 mW); energy a frame 32.98 uJ in a partition and 146.78 uJ for the top (2.0: 145.37 uJ, +1.0%; `doc/power.rst`) | R103 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4); sign-off goal PASS | R103 |
| skew per domain | 0.6 ns, gated branches included; queue target of release 2.1: top with SRAMs 0.55 ns | partition registers 0.093 ns (0.449 ns with its SRAM clocks advanced), top registers 0.513 ns (0.544 ns with the queue SRAMs; 2.0: 0.484 and 0.540 ns) | R97 |
| skew across the hierarchy | 0.8 ns | 0.513 ns at the slow corner | R97 |
| hold buffers | under 2% of cell area; top 1.6% or less (finding F1) | partition 0.677%, top 1.402% (2.0: 0.677% and 1.321%) | R97 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift with every flop toggling | flat, both levels: VDD 0.492% and VSS 0.478% at 1.25 times the workload (98.0 mW); shift with every flop toggling and every gate open, 257.2 mW: 1.528% and 1.457%; busiest 20-cycle window (the core reset at the start of the run, 224.8 mW): 0.706% and 0.723% (2.0: 0.441%, 1.572% and 0.682% at worst) | R104 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 566; top segments 194 to 195, full chains 2,458 to 2,459 cells with 4 lockup latches each; shift simulation from the STIL file PASS | R97, R100 |
| utilization | outlines fixed | partition 59.0% at placement and 62.3% final (release 2.0's layout); top outside the partitions 34.35% final (2.0: 34.2%) | R96 |
| outline and pins | as release 2.0 | die and partition outlines unchanged (die-area goals PASS); pins and pin order as 2.0; LEF equal to 2.0's in size, pins, order, shapes, vias and obstructions, with new antenna figures on 91 of 119 pins | R97, R100 |
| cells | estimates: partition 28,000, top 15,000, 127,000 in all | synthesized: partition 25,816, top 4,273 (2.0: 4,199); top placed 5,762 and final 6,937 (2.0: 5,684 and 6,795) | R96 |
| spare cells | about 1% of the standard-cell area | partition 36 clusters; top 9 clusters (72 cells), as 2.0 | R96 |
| BIST | every SRAM tested, result per memory | 27 planted-fault runs on the RTL and 5 on the routed netlists pass; the at-speed run passes | R99, R101 |
| router violations and antennas | none | 0 and 0 at both levels | R96 |
| sign-off | SIGNOFF PASS at both levels | partition 29 checks and top 32 under the release bars on a clean clone of c2851bc (R103); partition 30 and top (after its crossing entry and record were renewed) in R100 | R103, R100 |

## Closed and open

Closed, each with its run or check:

- Specification, interface, floorplan, integration notes and the review table, with the reviews
  of the per-memory BIST result (B1 to B6), status bit 23 (Q1 to Q11), the clock-gating plan
  (R1 to R10), the 175 MHz timing plan (T1 to T13) and release 2.1's handshake and queue-read
  plan (U1 to U15), and the tests or runs that cover them (`doc/design_review.rst`).
- Design review Q5, the status handshake across a core reset with `ring_clk` stopped: fixed in the
  top's RTL in release 2.1, and the host rule of releases 1.1 to 2.0 is gone. The core's reset
  reaches the ring side only through two synchronizers, and the ring shows a captured word two
  `ring_clk` edges after capturing it, unless it saw a core reset meanwhile. The handshake bench
  (`make handshake-bench`, 611 scenarios of stopped clocks and resets in every order) passes on
  release 2.1's RTL and fails on release 2.0's with 104 words that answer a request from before a
  core reset (`make handshake-bench-bad`), and each of its eight planted faults fails it (R98).
- The queue's reads (finding G1 of release 2.0): +0.150 and +0.145 ns flat at the slow corner in
  func and bist (2.0: +0.016 ns), with the top domain's spread with its SRAM clock pins at 0.544 ns
  (target 0.55 ns), from a faster-setup capture register, the top's tree of the strongest buffers
  and the read registers' clock aimed at their SRAM's and checked on the extracted wires; each
  change with its figure in `runs/r96_release_2_1_layout.rst`.
- Bit-exact reference model with its self-check; the bench (twelve runs, locked), the partition's
  own bench with its clock-gate checks (each of the 57 gates held to a count of its bank's loads
  taken without its enable; `make partition-bench-bad` fails as it must), the lane bench, the
  planted-fault BIST runs (27 of 27 on the RTL, R99), the lockstep comparison of release 1.2's
  gated top (release 2.0's copy) with release 1.1's under all twelve bench runs (`make
  gating-lockstep`, 12 of 12 equal, R99), and of release 2.1's top with release 2.0's (`make
  lockstep-2-0`, 24 of 24 runs PASS: no difference but 11 on `ring_out` in `reset_core` and
  `reset_xfer`, each named as a status word shown two ring edges later, R99; a planted wrong change
  fails it).
  Sign-off's mutant check passes at both levels (partition 26 of 30 and 18 of 20, top 28 of 30 and 19 of 20, R100); the survivors are explained in
  `runs/mutants.rst`.
- The timing record of release 1.2's layouts at 5.714 ns (R72), on release 2.0's (R77) and on
  release 2.1's (R97): every class meets; the queue class at +0.145 ns in 2.1. The top's hold cells by path (R73, `make hold-cells`): 1.965% of the top's cell
  area in release 1.2, 1.321% in release 2.0, after hold repair moved to the extracted routes
  (finding F1), and 1.402% in release 2.1 (R97).
- Both levels laid out anew at 5.714 ns for release 2.0 (`runs/r75_release_2_0_layout.rst`), and
  the top again for release 2.1 with release 2.0's partition, outline and pins, each change with
  its gain, and one ECO round on the routed top with no edit (`runs/r96_release_2_1_layout.rst`);
  whole sign-off at both levels with the record of their figures.
- Equivalence of the synthesized, routed and ECO netlists with the RTL, at both levels (R97), the
  read registers' new cell with set and reset held high included (review U10).
- Own checks: scan structure and shift simulation from the hand-off STIL file, the four-state
  reset run, hold-buffer area, TopMetal2 spacing, flat timing with the clock gates' checks and
  skew, the flat static IR in func, shift and the busiest window, and the LEF against release
  2.0's, which lists the pins whose antenna figures moved (R97, R100, R104).
- Hand-off views of release 2.1 (`make views`, committed in `views/dill_cfar/`): LEF; Liberty by
  mode at three corners with no arc asking less than the flat design needs, `rst_n` now timed
  against `ring_clk` as well; stand-alone SDC by mode and corner; STIL chain definitions (R97).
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
- The partition's line-buffer reads are the tightest paths of release 2.1 (+0.058 ns flat, R97),
  as in release 2.0; the partition was not laid out again.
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
- The router warns of crosstalk on `ring_rst_n` and `scan_mode` ahead of reset pins (0.70 to 0.76
  of the supply), as in release 2.0 (review U13); sign-off's electrical check passes.
- Sign-off's own mutant check still counts top mutants 8 and 90 (the partition's March engine) as
  survivors, because its bench runs fault-free SRAMs and may not plant a fault inside the design;
  the project's planted-fault runs catch both. Top mutant 23 (a lockup latch's enable) survives
  because the bench never shifts the stitched chains, which the scan shift simulation covers (R100).
  Other survivors are explained in `runs/mutants.rst`.
- The top's placed estimate is -0.275 ns at the partitions' `rst_n` pins, inside the placement
  stage's 5% gate; their reset drivers are built at the tree stage, after which the top meets
  (R96). Before the handshake's RTL the placed estimate was +0.121 ns.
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
the top's RTL, on release 2.0's RTL (which must fail) and on its planted faults, the planted-fault
BIST runs, a four-state reset run, synthesis, equivalence of the synthesized netlists, the layout
of both levels to GDS, equivalence of the last layout netlists, the planted-fault runs on the
routed netlists, the top's ECO round with its equivalence, the views' port check, the early
sign-off on both placed levels, the floorplan, stage-timing and scan checks, and the own checks of
hold area, TopMetal2 spacing, flat timing with the clock gates' checks and the LEF against release
2.0's, and prints a tally. On a clean clone of 6ad96de with an empty HOME it passed all 21 of
its steps in 96 minutes, and its layouts came out with the DEFs of R75 and R96 (R107); the later
commits change the run table and documents only.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS and the top's ECO round, the whole sign-off of the partition and then of the top, the own checks, the planted-fault runs on the routed netlists and the flat IR |
| `make release` | `make signoff` under sign-off's release bars |
| `make eco-change-dill_cfar`, `make eco-signoff-dill_cfar`, `make eco-own-checks-dill_cfar` | a functional change as a metal-only ECO (`eco/README.rst`): the patch applied to a copy in `build/eco_dill_cfar/repo` and its metal-only round with equivalence; the partition's and the ECO's sign-off in the copy with its views; scan, flat timing and flat IR of the ECO's layout. The mainline holds no pending change; release 1.1's is at commit 69633f9 |
| `make gating-lockstep`, `make -k release-equiv` | release 1.2's gated top (release 2.0's copy in `tests/release_2_0`) against release 1.1's under every bench run, port by port; release 1.2's netlists against release 1.1's RTL by proof at both levels (a listed miss, outside `make check`) |
| `make lockstep-2-0`, `make lockstep-2-0-bad` | the top's RTL against release 2.0's under every bench run, port by port, each difference named by its cause, and a planted wrong change that must fail |
| `make handshake-bench`, `make handshake-bench-bad`, `make handshake-bench-plants` | the status handshake bench (`tb/handshake_tb.sv`): `ring_clk` stopped across core resets at many phases with the other resets, BIST and scan, on the top's RTL; on release 2.0's RTL, which must fail; and on eight planted faults, each of which must fail |
| `make lef-dropin` | the views' LEF against release 2.0's (`tests/lef_dropin/release_2_0.lef`): size, pins, order and obstructions equal, and the pins whose antenna figures moved listed in `build/views/dill_cfar/lef_dropin.rst` |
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
| `tb/` | the top-level bench (twelve runs), the status handshake bench, the partition bench with its clock-gate monitor, and the lane bench |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases, the bad inputs of the project's own checks, release 1.1's and 2.0's top RTL and earlier releases' LEFs for the comparisons with them |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, shared setup and the scan stitch |
| `scripts/` | the project's own checks, the GDS merge and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the run table and the records of the runs that decided something |
| `eco/` | the ECO rounds' edit lists |
