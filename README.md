# Dill-CFAR

Dill-CFAR is the order-statistic CFAR detector of an industrial imaging radar processor, built
in IHP SG13G2 for 156.25 MHz at the slow corner (1.08 V, 125 C). The top level `dill_cfar`
takes range-Doppler magnitude lines of 1,024 16-bit cells on a 32-bit AXI4-Stream, deals
whole lines round-robin to four copies of the hardened partition `cfar_partition`, and sends
48-bit hit and frame-end records out on a second stream. Each partition slides a 24-cell
reference window along its lines, chooses the full window or one half by a variability-index
test, finds the k-th ranked cell with four selection lanes, and compares the cell under test
with the scaled statistic. Every one of the 18 SRAMs is tested by a March C- BIST from the TAP,
which names each failing memory. From release 1.2 every register bank of 8 flops or more that holds its value sits
behind a clock gate. The design is specified in `doc/spec.rst`, its ports and registers in
`doc/interface.rst`, its floorplan and clocks in `doc/floorplan.rst`, its clock gating and power
in `doc/power.rst`, what the chip needs to integrate it in `doc/integration.rst`, and its results
in `doc/timing.rst`, `doc/bist.rst` and `doc/ir.rst`. `doc/release_notes.rst` lists what each
release holds.

![Routed top level: four partitions around the spine, queue SRAMs at the east end, spare clusters in red, clock gates in magenta](doc/images/dill_cfar_routed.png)

The picture is drawn from the final GDS of release 1.2's top (run R67) by `scripts/gds_picture.py`.

**Status: release 1.2, commit e0b0997.** Release 1.2 has release 1.1's function and recovers
power by clock gating on new base layers: 57 bank gates in each partition and 27 in the top, the
hold multiplexers removed (`doc/power.rst`). Sign-off power on the bench's workload is 14.59 mW a
partition (R61) and 64.72 mW for the top with its four partitions (R67), against
release 1.1's 42.72 and 184.75 mW and the goals of 34.2 and 147.8 mW. On a clean clone of e0b0997 with an empty HOME, `make release` rebuilt both layouts to the DEFs of R60 and R66 and gave SIGNOFF PASS under the release bars at both levels: the partition with 29 checks and the top with 33 checks, the views rebuilt equal to the committed ones (R69). The one
own-check miss is listed in `signoff/pending`: the abstract LEF equals release 1.1's in size,
pins, pin order and obstructions, but 59 of its 119 pins differ in their antenna figures.

Building the earlier releases:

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
1.2's final layouts: the partition of R60 and the top of R66 with its ECO round. Release
1.1's figures are in `doc/release_notes.rst`.

| target | specification | measured | run |
|---|---|---|---|
| power on the workload | project goals: partition 34.2 mW, top 147.8 mW (80% of release 1.1) | partition 14.59 mW, top 64.72 mW (1.1: 42.72 and 184.75 mW); by group in `doc/power.rst` | R61, R67 |
| setup at the slow corner, four modes | 6.4 ns (10 ns in capture, 40 ns shift slots) | sign-off: partition +0.416 ns, top +0.410 ns; flat, both levels: +0.369 ns; clock-gate enables +0.765 setup ns | R61, R67, R66, R68 |
| hold at both corners, four modes | not negative | sign-off: partition +0.100 ns, top +0.077 ns; flat: +0.041 ns; clock-gate enables +0.274 hold ns | R61, R67, R66, R68 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4); sign-off goal PASS | R61, R67 |
| skew per domain | 0.6 ns, gated branches included | partition registers 0.159 ns (0.510 ns with its SRAM clocks advanced), top registers 0.484 ns (0.506 ns with the queue SRAMs), gated branches included; 0.651 ns before the top's ECO round | R66, R68 |
| skew across the hierarchy | 0.8 ns | 0.484 ns at the slow corner | R66, R68 |
| hold buffers | under 2% of cell area | partition 0.695%, top 1.965% (2.36% and 2.43% before the chains kept banks together) | R66, R68 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift with every flop toggling | flat, both levels: VDD 0.373% and VSS 0.361% at 1.25 times the workload (80.9 mW); shift with every flop toggling and every gate open, 249.5 mW: 1.584% and 1.465%; busiest 20-cycle window (the core reset at the start of the run, where every gate is open; 178.1 mW) 0.544% and 0.551% | R66, R68 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 566, top segments 8 x 190 to 191, full chains 2,454 to 2,455 cells with 4 lockup latches each; every gated bank kept together; shift simulation from the STIL file, 40,303 bits, 0 mismatches | R64 |
| utilization | 62% at freeze, outlines fixed | partition 58.3% at placement and 59.8% final (1.1: 61.8% and 65.4%); top outside the partitions 34.2% final (1.1: 35.2%) | R60, R66 |
| outline and pins | as release 1.1 | die 2685.60 x 2237.76 um and partition 1307.52 x 948.78 um unchanged (die-area goals PASS); top pins and pin order from release 1.1's LEF, LEF equal to 1.1's but for the antenna figures of 59 pins (listed miss) | R67, R66, R68 |
| cells | estimates: partition 28,000, top 15,000, 127,000 in all | as synthesized: partition 24,829, top 4,194 (1.1: 33,798 and 6,215) | R61, R67 |
| spare cells | about 1% of the standard-cell area | partition 36 clusters, 1.07%; top 9 clusters | R60, R66 |
| BIST | every SRAM tested, result per memory | 18 fail bits in MBIST_MAP; 27 planted-fault runs on the RTL and 5 on the routed netlists pass | R66, R68 |
| router violations and antennas | none | 0 and 0 at both levels | R60, R66 |
| sign-off | SIGNOFF PASS at both levels | partition 29 checks (R61), top 33 checks (R67); release 1.2 under the release bars on a clean clone: partition 29 and top 33 checks, rebuilt 20 of 20 (R69) | R61, R67, R69 |

## Closed and open

Closed, each with its run or check:

- Specification, interface, floorplan, integration notes and the review table, with the reviews
  of the per-memory BIST result (B1 to B6), status bit 23 (Q1 to Q11) and the clock-gating plan
  (R1 to R10) and the tests that cover them (`doc/design_review.rst`).
- Bit-exact reference model with its self-check; the bench (twelve runs, locked), the partition's
  own bench with its clock-gate checks (each of the 57 gates held to a count of its bank's loads
  taken without its enable; `make partition-bench-bad` fails as it must), the lane bench, the
  planted-fault BIST runs, and the lockstep comparison of the top's RTL with release 1.1's under
  all twelve bench runs (`make gating-lockstep`, 12 of 12 equal). Sign-off's mutant check passes
  at both levels (partition 26 of 30 and 18 of 20, R61; top 27 of 30 and 19 of 20, R67); the one
  survivor in the new gating logic, partition 5, is caught by the partition bench's gate checks
  (`runs/mutants.rst`).
- Both levels laid out anew with the fixed outlines, the top's pins as in release 1.1, the
  partition's placed estimate at +0.408 ns after setup repair at placement, and one ECO round on
  the routed top (`runs/r57_release_1_2_layout.rst`); whole sign-off at both levels with the
  record of their figures.
- Equivalence of the synthesized, routed and ECO netlists with the RTL, at both levels.
- Own checks: scan structure and shift simulation from the hand-off STIL file, the four-state
  reset run, hold-buffer area, TopMetal2 spacing, flat timing with the clock gates' checks and
  skew, the flat static IR in func, shift and the busiest window, and the LEF against release
  1.1's (R66, R68).
- Hand-off views (`make views`, committed in `views/dill_cfar/`): LEF; Liberty by mode at three
  corners with no arc asking less than the flat design needs; stand-alone SDC by mode and corner;
  STIL chain definitions (R64).
- Release 1.1's metal-only ECO (`runs/r46_status_bit23_eco.rst`), now folded into the mainline.

Open:

- The abstract LEF of release 1.2 differs from release 1.1's in the antenna figures of 59 of its
  119 pins, which describe the new routing between each pin and its first cell; size, pins, pin
  order and obstructions are equal. Three attempts (free pins, pins from 1.1's plan, and the input
  ports' first cells as in 1.1) brought the count from 92 to 65 to 57, and the final layout has
  59 (listed in
  `signoff/pending`; `make lef-dropin`).
- Release 1.2 is not proved equivalent to release 1.1 (`make -k release-equiv`): in the partition
  the proof fails at a core reset released on a clock edge, which sign-off's recovery timing
  excludes, and at `bist_mode` raised while a line-buffer read is in flight before that SRAM's
  first read after a reset, where both releases deliver wrong words, differently; at the top the
  proof ends undecided. Function rests on the locked bench at both levels, the partition bench,
  the lockstep comparison of the top, and sign-off's RTL-to-netlist checks.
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
gates' checks and the LEF against release 1.1's, and prints a tally. On a clean clone of 21757dd with an empty HOME it took 53 minutes beside
the release run, with 18 of its 19 steps passed: the scan step failed in its own bad-input script,
which looked for the window's flops on chain 1 only; with that fixed (6f17305) the scan step
passes in the same clone (R70).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS and the top's ECO round, the whole sign-off of the partition and then of the top, the own checks, the planted-fault runs on the routed netlists and the flat IR |
| `make release` | `make signoff` under sign-off's release bars |
| `make eco-change-dill_cfar`, `make eco-signoff-dill_cfar`, `make eco-own-checks-dill_cfar` | a functional change as a metal-only ECO (`eco/README.rst`): the patch applied to a copy in `build/eco_dill_cfar/repo` and its metal-only round with equivalence; the partition's and the ECO's sign-off in the copy with its views; scan, flat timing and flat IR of the ECO's layout. The mainline holds no pending change; release 1.1's is at commit 69633f9 |
| `make gating-lockstep`, `make -k release-equiv` | the top's RTL against release 1.1's under every bench run, port by port; release 1.2's netlists against release 1.1's RTL by proof at both levels (a listed miss, outside `make check`) |
| `make lef-dropin` | the views' LEF against release 1.1's (`tests/lef_dropin/release_1_1.lef`) |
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
