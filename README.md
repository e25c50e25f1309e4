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
register bank of 8 flops or more that holds its value sits behind a clock gate. The design is
specified in `doc/spec.rst`, its ports and registers in `doc/interface.rst`, its floorplan and
clocks in `doc/floorplan.rst`, its clock gating and power in `doc/power.rst`, what the chip
needs to integrate it in `doc/integration.rst`, and its results in `doc/timing.rst`,
`doc/bist.rst` and `doc/ir.rst`. `doc/release_notes.rst` lists what each release holds.

![Routed top level: four partitions around the spine, queue SRAMs at the east end, spare clusters in red, clock gates in magenta](doc/images/dill_cfar_routed.png)

The picture is drawn from the final GDS of release 2.0's top (run R75) by `scripts/gds_picture.py`.

**Status: release 2.0, commit 7d8dccd.** Release 2.0 is the 175 MHz speed grade of release 1.2:
`clk` at 5.714 ns in func and bist, with release 1.2's RTL, function, outline, pins and pin order
and every other target of the specification. A frame of 327,680 cycles takes 1.87 ms. Both levels
were laid out again (`runs/r75_release_2_0_layout.rst`) after the record of release 1.2's layouts
at the new period (`runs/r72_timing_at_5714.rst`) and the plan and its review (Dill-CFAR timing
results, Timing plan for 175 MHz; Dill-CFAR design review, T1 to T13). On a clean clone with an empty HOME, `make release` rebuilt both layouts to the DEFs of R75 and gave SIGNOFF PASS under the release bars at both levels: the partition with 29 checks and the top with 32, the views rebuilt equal to the committed ones, the record of figures and the goals, the period of 5.714 ns among them, met (R82). `signoff lock` passes in the project's checkout.

Building the earlier releases:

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
2.0's final layouts: the partition and the top with its ECO round of R75. Release 1.2's figures
are in `doc/release_notes.rst`.

| target | specification | measured | run |
|---|---|---|---|
| period | 5.714 ns in func and bist (project goal of release 2.0), 10 ns in capture, 40 ns shift slots | 5.714 ns, period goal PASS at both levels | R76, R79 |
| setup at the slow corner, four modes | not negative | sign-off: partition +0.082 ns, top +0.051 ns; flat, both levels: +0.016 ns (the queue's bank 0 reads); clock-gate enables +0.503 ns | R76, R79, R78 |
| hold at both corners, four modes | not negative | sign-off: partition +0.123 ns, top +0.077 ns; flat: +0.076 ns; clock-gate enables +0.377 ns | R76, R79, R78 |
| power and energy on the workload | project goals: partition 34.2 mW, top 147.8 mW | partition 17.62 mW (1.2: 14.59 mW at 6.4 ns), top 77.64 mW (1.2: 64.72 mW); energy a frame 32.98 uJ in a partition and 145.37 uJ for the top (1.2: 30.60 and 135.73 uJ, +7.8% and +7.1%; `doc/power.rst`) | R76, R79 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4); sign-off goal PASS | R76, R79 |
| skew per domain | 0.6 ns, gated branches included | partition registers 0.093 ns (0.449 ns with its SRAM clocks advanced), top registers 0.484 ns (0.540 ns with the queue SRAMs) | R78 |
| skew across the hierarchy | 0.8 ns | 0.590 ns at the slow corner | R78 |
| hold buffers | under 2% of cell area | partition 0.677%, top 1.321% (1.2: 0.695% and 1.965%) | R78 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift with every flop toggling | flat, both levels: VDD 0.441% and VSS 0.430% at 1.25 times the workload (97.0 mW); shift with every flop toggling and every gate open, 256.0 mW: 1.502% and 1.572%; busiest 20-cycle window (the core reset at the start of the run, 224.1 mW): 0.669% and 0.682% | R81 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 566, full chains up to 2,455 cells with 4 lockup latches each; shift simulation from the STIL file, 40,303 bits, 0 mismatches | R78 |
| utilization | outlines fixed | partition 59.0% at placement and 62.3% final (1.2: 58.3% and 59.8%); top outside the partitions 34.2% final (1.2: 34.2%) | R75 |
| outline and pins | as release 1.2 | die and partition outlines unchanged (die-area goals PASS); pins and pin order as 1.2; LEF equal to 1.2's in size, pins, order and obstructions, with new antenna figures on 91 of 119 pins | R79, R78 |
| cells | estimates: partition 28,000, top 15,000, 127,000 in all | synthesized: partition 25,816, top 4,199 (1.2: 24,829 and 4,194); placed 28,607 and 5,684 | R75 |
| spare cells | about 1% of the standard-cell area | partition 36 clusters; top 9 clusters | R75 |
| BIST | every SRAM tested, result per memory | 27 planted-fault runs on the RTL and 5 on the routed netlists pass | R74, R78 |
| router violations and antennas | none | 0 and 0 at both levels | R75 |
| sign-off | SIGNOFF PASS at both levels | partition 29 checks (R76), top 32 checks (R79 with two fixes at eee1f4c); both under the release bars on a clean clone (R82) | R76, R79, R82 |

## Closed and open

Closed, each with its run or check:

- Specification, interface, floorplan, integration notes and the review table, with the reviews
  of the per-memory BIST result (B1 to B6), status bit 23 (Q1 to Q11), the clock-gating plan
  (R1 to R10) and the 175 MHz timing plan (T1 to T13), and the tests or runs that cover them
  (`doc/design_review.rst`).
- Bit-exact reference model with its self-check; the bench (twelve runs, locked), the partition's
  own bench with its clock-gate checks (each of the 57 gates held to a count of its bank's loads
  taken without its enable; `make partition-bench-bad` fails as it must), the lane bench, the
  planted-fault BIST runs (27 of 27 on the RTL, R74), and the lockstep comparison of the top's RTL
  with release 1.1's under all twelve bench runs (`make gating-lockstep`, 12 of 12 equal).
  Sign-off's mutant check passes at both levels (partition 26 of 30 and 18 of 20, R76; top
  28 of 30 and 19 of 20, R79); the survivors are explained in `runs/mutants.rst`. Release 2.0 changes no
  RTL, so its netlists are proved against the RTL as every release's are.
- The timing record of release 1.2's layouts at 5.714 ns (R72) and again on release 2.0's (R77):
  every class meets. The top's hold cells by path (R73, `make hold-cells`): 1.965% of the top's cell
  area in release 1.2, 1.321% in release 2.0, after hold repair moved to the extracted routes
  (finding F1).
- Both levels laid out anew at 5.714 ns with the fixed outlines and release 1.2's pins, each change
  with its gain, and one ECO round on the routed top (`runs/r75_release_2_0_layout.rst`); whole
  sign-off at both levels with the record of their figures.
- Equivalence of the synthesized, routed and ECO netlists with the RTL, at both levels (R78).
- Own checks: scan structure and shift simulation from the hand-off STIL file, the four-state
  reset run, hold-buffer area, TopMetal2 spacing, flat timing with the clock gates' checks and
  skew, the flat static IR in func, shift and the busiest window, and the LEF against release
  1.2's, which lists the pins whose antenna figures moved (R78, R81).
- Hand-off views of release 2.0 (`make views`, committed in `views/dill_cfar/`): LEF; Liberty by
  mode at three corners with no arc asking less than the flat design needs; stand-alone SDC by
  mode and corner; STIL chain definitions (R78).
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
- The queue's reads are the tightest paths of release 2.0 (+0.015 ns flat, R77), and the top's
  domain skew with the SRAMs is 0.540 ns: each 0.01 ns more for the reads costs 0.01 ns of skew,
  and the two ECO edits tried for them took the domain over 0.6 ns (review T1, R75).
- The kit gives no minimum cycle time for its SRAMs, so nothing checks it at 5.714 ns (review T7).
  The speed grade rests on static timing (sign-off and the flat check); capture runs at 10 ns.
- Release 1.2 is not proved equivalent to release 1.1 (`make -k release-equiv`): in the partition
  the proof fails at a core reset released on a clock edge, which sign-off's recovery timing
  excludes, and at `bist_mode` raised while a line-buffer read is in flight before that SRAM's
  first read after a reset, where both releases deliver wrong words, differently; at the top the
  proof ends undecided. Function rests on the locked bench at both levels, the partition bench,
  the lockstep comparison of the top, and sign-off's RTL-to-netlist checks. Release 2.0 has 1.2's
  RTL.
- A `ring_clk` stopped across a core reset can let the ring copy a torn status word, in every
  release (design review Q5). Release 1.1's specification makes it a rule for the host: keep
  `ring_clk` running through a core reset, or reset the ring after restarting it.
- Sign-off's own mutant check still counts top mutants 6 and 90 as survivors, because its bench
  may not plant a fault inside the design; the project's planted-fault runs catch both. Other
  survivors are explained in `runs/mutants.rst`.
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
clock-gate checks, the lockstep comparison of the top with release 1.1, the planted-fault BIST
runs, a four-state reset run, synthesis, equivalence of
the synthesized netlists, the layout of both levels to GDS, equivalence of the last layout
netlists, the planted-fault runs on the routed netlists, the top's ECO round with its equivalence,
the views' port check, the early sign-off on both placed levels, the floorplan, stage-timing and
scan checks, and the own checks of hold area, TopMetal2 spacing, flat timing with the clock
gates' checks and the LEF against release 1.2's, and prints a tally. On a clean clone of eee1f4c
with an empty HOME it took 55 minutes beside the release run, with 18 of its 19 steps passed: the
floorplan step failed its stage check on the top's placed estimate, which timed the queue reads
with ideal clocks. 7d8dccd times them with the tree's planned advance, and the top's placement
stage and the floorplan step then passed in the same clone, with the same placement (R83).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS and the top's ECO round, the whole sign-off of the partition and then of the top, the own checks, the planted-fault runs on the routed netlists and the flat IR |
| `make release` | `make signoff` under sign-off's release bars |
| `make eco-change-dill_cfar`, `make eco-signoff-dill_cfar`, `make eco-own-checks-dill_cfar` | a functional change as a metal-only ECO (`eco/README.rst`): the patch applied to a copy in `build/eco_dill_cfar/repo` and its metal-only round with equivalence; the partition's and the ECO's sign-off in the copy with its views; scan, flat timing and flat IR of the ECO's layout. The mainline holds no pending change; release 1.1's is at commit 69633f9 |
| `make gating-lockstep`, `make -k release-equiv` | the top's RTL against release 1.1's under every bench run, port by port; release 1.2's netlists against release 1.1's RTL by proof at both levels (a listed miss, outside `make check`) |
| `make lef-dropin` | the views' LEF against release 1.2's (`tests/lef_dropin/release_1_2.lef`): size, pins, order and obstructions equal, and the pins whose antenna figures moved listed in `build/views/dill_cfar/lef_dropin.rst` |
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
| `tb/` | the top-level bench (twelve runs), the partition bench with its clock-gate monitor, and the lane bench |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases, the bad inputs of the project's own checks, and release 1.1's top RTL and LEF for the comparisons with it |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, shared setup and the scan stitch |
| `scripts/` | the project's own checks, the GDS merge and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the run table and the records of the runs that decided something |
| `eco/` | the ECO rounds' edit lists |
