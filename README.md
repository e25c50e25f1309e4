# Dill-CFAR

Dill-CFAR is the order-statistic CFAR detector of an industrial imaging radar processor, built
in IHP SG13G2 for 156.25 MHz at the slow corner (1.08 V, 125 C). The top level `dill_cfar`
takes range-Doppler magnitude lines of 1,024 16-bit cells on a 32-bit AXI4-Stream, deals
whole lines round-robin to four copies of the hardened partition `cfar_partition`, and sends
48-bit hit and frame-end records out on a second stream. Each partition slides a 24-cell
reference window along its lines, chooses the full window or one half by a variability-index
test, finds the k-th ranked cell with four selection lanes, and compares the cell under test
with the scaled statistic. Every one of the 18 SRAMs is tested by a March C- BIST from the TAP,
which names each failing memory. The design is specified in `doc/spec.rst`, its ports and
registers in `doc/interface.rst`, its floorplan and clocks in `doc/floorplan.rst`, what the
chip needs to integrate it in `doc/integration.rst`, and its results in `doc/timing.rst`,
`doc/bist.rst` and `doc/ir.rst`. `doc/release_notes.rst` lists what each release holds.

![Routed top level: four partitions around the spine, queue SRAMs at the east end, spare clusters in red](doc/images/dill_cfar_routed.png)

The picture is drawn from the final GDS of the top (run R33) by `scripts/gds_picture.py`.

**Status: the mainline holds release 1.1's function; release 1.2 (clock gating on new base layers)
is in progress, and the figures below are still release 1.0.1's and 1.1's.** Release 1.1's change
(status word bit 23, a sticky flag that the detection queue has held 512 records since the core's
reset) is now part of the mainline's RTL, model, specifications, integration notes and bench, so
`make signoff` builds new layouts from it. The ECO stage and its metal-only mode stay for the next
metal change (`eco/README.rst`).

Building the earlier releases:

- Release 1.1 is commit 69633f9 with its change applied to a copy: on a clean checkout of
  69633f9, `make eco-change-dill_cfar` builds release 1.0.1's layouts, applies the patch
  `eco/dill_cfar/change.patch` and the edit list `eco/dill_cfar/change.tcl` in
  `build/eco_dill_cfar/repo`, and proves the ECO's netlist equal to the changed RTL; `make
  eco-signoff-dill_cfar ECO_SIGNOFF_ARGS=--release` signs it off (SIGNOFF PASS at both levels
  in 68 minutes, R53), and `make eco-own-checks-dill_cfar` runs its own checks.
- Release 1.0.1 is commit 7bb14e0: `make release` on a clean checkout rebuilds its layouts (R42).

Release 1.1's ECO netlist, as R53 built it from 69633f9, is proved equal to the mainline's folded
RTL (run R55, `runs/runs.csv`).

Release 1.0.1 (commit 7bb14e0): `make release` from a clean checkout with an empty HOME rebuilt both
levels to release 1.0's layouts (the same DEFs) and gave SIGNOFF PASS under sign-off's release bars
at both, with the views rebuilt and equal to the committed ones (R42), and `make check` passed its
18 steps (R43). Release 1.1 (69633f9 with its change): SIGNOFF PASS under the release bars at both
levels (R53), `make check` 19 of 19 (R54). The one own-check miss of both releases is the one that
`signoff/pending` lists: the partition's placed timing estimate misses the flow's gate, while its
routed timing is met (below). The figures in the table below are release 1.0.1's, from the runs
named beside them; release 1.1's are in `doc/release_notes.rst` and
`runs/r46_status_bit23_eco.rst`.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, made at the commits given there. The final
layouts are those of commit a1e05a8 (R27, R28) with the top's ECO round of ede0f9b (R32).

| target | specification | measured | run |
|---|---|---|---|
| setup at the slow corner, four modes | 6.4 ns (10 ns in capture, 40 ns shift slots) | sign-off: partition +0.237 ns, top +0.458 ns; flat, both levels: +0.179 ns | R29, R33, R34 |
| hold at both corners, four modes | not negative | sign-off: partition +0.111 ns, top +0.104 ns; flat: +0.060 ns | R29, R33, R34 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4); sign-off goal PASS | R33 |
| skew per domain | 0.6 ns | partition registers 0.125 ns (0.561 ns with its SRAM clocks advanced), top registers and SRAMs 0.326 ns in func and 0.535 ns in capture and shift (0.639 ns before the ECO round) | R34, R31 |
| skew across the hierarchy | 0.8 ns | 0.521 ns at the slow corner | R34 |
| hold buffers | under 2% of cell area | partition 0.424%, top 1.530% | R35 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift | flat, both levels: VDD 0.890% and VSS 0.859% at 1.25 times the workload; shift with every flop toggling (also at 1.25 times) 1.671% and 1.492%; busiest 20-cycle window of the workload (209.8 mW, 0.91 of 1.25 times the average) 0.838% and 0.796% | R35, R36 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 565 to 566, top segments 8 x 190 to 191, full chains 2,450 to 2,455 cells (0.2%) with 4 lockup latches each; shift simulation from the STIL file, 40,282 bits, 0 mismatches | R35 |
| utilization | 62% at freeze | partition 61.8% at the floorplan, 65.4% final (cells after the scan swap, spares and SRAMs over the core); top outside the partitions 35.2% final | R27, R28 |
| outline | 1.2:1, channels of 30 um at most | die 2685.60 x 2237.76 um (6,009,728 um2, goal 6,010,000), partition 1307.52 x 948.78 um (goal 1,240,600 um2), channels 29.28 um | R29, R33 |
| cells | estimates: partition 28,000, top 15,000, 127,000 in all | planned sizes, as synthesized: partition 33,798, top 6,199, 141,391 in all; 162,014 as placed with the clock tree, repair and spares | R27, R28 |
| spare cells | about 1% of the standard-cell area | 178 clusters of 8 cells (NAND2, NOR2, inverter, buffer, MUX2, scan flop, tie cells): partition 1.10%, top 1.00% | R27, R28 |
| BIST | every SRAM tested, result per memory | 18 fail bits in MBIST_MAP; 27 planted-fault runs on the RTL (each SRAM named by its own bit) and 5 on the routed netlists pass | R35 |
| router violations and antennas | none | 0 and 0 at both levels | R27, R28, R32 |
| sign-off | SIGNOFF PASS at both levels | partition 29 checks, top 33 checks; under the release bars partition 30 and top 34 checks, nothing open (R37); release 1.0.1 under the release bars: partition 29 and top 33 checks with rebuilt 20 of 20 on the new views, lock not applicable in a clean clone | R29, R33, R37, R42 |

## Closed and open

Closed, each with its run or check:

- Specification, interface, floorplan, integration notes and the review table, with the review
  of the per-memory BIST result (B1 to B6) and the tests that cover it (`doc/design_review.rst`).
- Bit-exact reference model with its self-check; the bench (twelve runs), the partition's own
  bench, the lane bench and the planted-fault BIST runs pass. Sign-off's mutant check passes at
  both levels (top 27 of 30 and 19 of 20, partition 26 of 30 and 18 of 20, R29 and R33); its
  fault check shows that the planted-fault runs catch a March engine that skips its reads or its
  descending elements, and a TAP that keeps an unconfirmed result.
- Both levels laid out with the fixed outline and spare cells, routed and streamed to GDS, the
  top closed by a scripted ECO round on its routed database (`make 7_eco-dill_cfar`, R32), and
  whole sign-off passes at both levels with the record of their figures (R29, R33).
- Equivalence of the synthesized, routed and ECO netlists with the RTL.
- Own checks: scan structure and shift simulation from the hand-off STIL file, the four-state
  reset run, hold-buffer area, TopMetal2 spacing, flat timing and skew, and the flat static IR
  (R34, R35).
- Hand-off views (`make views`, committed in `views/dill_cfar/`): LEF; Liberty by mode
  (`dill_cfar_func_bist` for func and bist, `dill_cfar_capture_shift` for capture and shift) at
  three corners, written from the flat design and checked against it as a chip's timer sees the
  block, with no arc asking less than the flat design needs (R41, `doc/timing.rst`, Port timing
  of the views); stand-alone SDC by mode and corner; STIL chain definitions; GDS, netlist and
  SPEF are built. Release 1.0's views were optimistic on other arcs than it listed: run R40
  (`runs/r40_view_arcs.rst`) gives each cause.

- Release 1.1's metal-only ECO: the review of the change (Q1 to Q11 in `doc/design_review.rst`),
  the patch with its bench scenarios, the hand-written edit list on seven spares with no cell
  added, removed or moved, its equivalence, and the sign-off, scan, flat timing, flat IR and views
  of the ECO's layout (`runs/r46_status_bit23_eco.rst`).
- Release 1.2's partition gates in the partition bench: each of the 57 bank gates is held to a
  count of its bank's loads taken without its enable, so a gate stuck open fails even where no
  record changes. At commit 2b093b2 both runs pass, `make partition-bench-bad` fails as it must,
  and each of the 57 gates held open failed its own count (Power, Gate checks in the partition
  bench, with each gate's share of load cycles on the bus run).

Open:

- A `ring_clk` stopped across a core reset can let the ring copy a torn status word, in every
  release (design review Q5). Release 1.1's specification makes it a rule for the host: keep
  `ring_clk` running through a core reset, or reset the ring after restarting it. The RTL fix
  needs new base layers.
- The partition's placed timing estimate, with ideal clocks, is -0.508 ns against the flow's gate
  of -0.32 ns (listed in `signoff/pending`). The routed partition meets timing with +0.237 ns at
  sign-off; the fix is setup repair at placement (see runs/r27_rebuild_and_eco.rst).
- Sign-off's own mutant check still counts top mutants 6 and 90 as survivors, because its bench
  may not plant a fault inside the design; the project's planted-fault runs catch both (sign-off
  fault check, R33). Other survivors are explained in `runs/mutants.rst`.
- The Liberty views are fitted to the flat design with the interface's drivers (`sg13g2_buf_4`,
  20 fF). With `sg13g2_buf_1` on every input their reset arcs ask up to 0.545 ns less than the
  flat design needs, and with `sg13g2_buf_16` two hold arcs are up to 3.7 ps short (R44); the
  integration notes have the chip time the resets by the stand-alone SDC's bound.
- The planted-fault runs on the routed netlists run at zero delay, and the STIL file has been read
  only by the project's own reader, not by a test-pattern tool.
- The partition bench's gate checks hold the window's shift and the variability unit's gates to the
  step timer, which their enables also use, and a lane's pass gates to each other; they leave
  shift mode and the top's gates unchecked (Power, Gate checks in the partition bench).

## Using the repository

The test command is

    make check

which CI runs through `.ci/run`. It runs the model's self-check, the bench, coverage and mutants at
both levels through sign-off, the lane bench, the partition bench and the bad inputs of its
clock-gate checks, the planted-fault BIST runs, a four-state reset run, synthesis, equivalence of
the synthesized netlists, the layout of both levels to GDS, equivalence of the last layout
netlists, the planted-fault runs on the routed netlists, the top's ECO round with its equivalence,
the views' port check, the early sign-off on both placed levels, the floorplan, stage-timing and
scan checks, and the own checks of hold area, TopMetal2 spacing and flat timing, and prints a
tally. It takes about 35 minutes on this machine (R54 at 64a420b: 19 passed, 0 failed, in 34
minutes).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS and the top's ECO round, the whole sign-off of the partition and then of the top, the own checks, the planted-fault runs on the routed netlists and the flat IR |
| `make release` | `make signoff` under sign-off's release bars |
| `make eco-change-dill_cfar`, `make eco-signoff-dill_cfar`, `make eco-own-checks-dill_cfar` | a functional change as a metal-only ECO (`eco/README.rst`): the patch applied to a copy in `build/eco_dill_cfar/repo` and its metal-only round with equivalence; the partition's and the ECO's sign-off in the copy with its views; scan, flat timing and flat IR of the ECO's layout. The mainline holds no pending change; release 1.1's is at commit 69633f9 |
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
| `tests/` | generated cases, and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, shared setup and the scan stitch |
| `scripts/` | the project's own checks, the GDS merge and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the run table and the records of the runs that decided something |
| `eco/` | the ECO rounds' edit lists |
