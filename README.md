# Dill-CFAR

Dill-CFAR is the order-statistic CFAR detector of an industrial imaging radar processor, built
in IHP SG13G2 for 156.25 MHz at the slow corner (1.08 V, 125 C). The top level `dill_cfar`
takes range-Doppler magnitude lines of 1,024 16-bit cells on a 32-bit AXI4-Stream, deals
whole lines round-robin to four copies of the hardened partition `cfar_partition`, and sends
48-bit hit and frame-end records out on a second stream. Each partition slides a 24-cell
reference window along its lines, chooses the full window or one half by a variability-index
test, finds the k-th ranked cell with four selection lanes, and compares the cell under test
with the scaled statistic. The design is specified in `doc/spec.rst`, its ports and registers
in `doc/interface.rst`, and its floorplan and clocks in `doc/floorplan.rst`.

![Routed top level: four partitions around the spine, queue SRAMs at the east end](doc/images/dill_cfar_routed.png)

The picture is drawn from the routed GDS of run R10 by `scripts/gds_picture.py`.

**Status: signed off.** Both levels give SIGNOFF PASS (partition R15, top R17), again in one
`make signoff` from a clean checkout (R21), and the project's own checks pass (R18, R20). The
RTL is frozen at commit 8094e0d. What is closed and open is listed below.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, made at the commits given there; the layout
figures are those of commit 0285940 (runs R09 and R13), which the sign-off runs R15 and R17 read.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner, four modes | 6.4 ns (10 ns in capture, 40 ns shift slots) | sign-off: partition +0.385 ns, top +0.106 ns (flow: +0.376 and +0.073 ns) | R15, R17 |
| hold at both corners, four modes | not negative | sign-off: partition +0.112 ns, top +0.072 ns | R15, R17 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4); sign-off goal PASS | R17 |
| skew per domain | 0.6 ns | partition registers 0.056 ns (0.407 ns with the SRAM clocks advanced), top registers 0.377 ns | R09, R13 |
| skew across the hierarchy | 0.8 ns | 0.576 ns at the slow corner (0.862 ns in R10, before the clock rework) | R13 |
| hold buffers | under 2% of cell area | partition 0.34%, top 0.83% | R09, R13 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift | flat, both levels: 0.917% at 1.25 times the workload, 1.651% in shift with every flop toggling (also at 1.25 times); each level within its share by sign-off | R18, R15, R17 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 565 to 566, top segment 8 x 188, full chains 2,448 to 2,452 with 4 lockup latches; shift simulation 0 mismatches | `make scan-check` |
| utilization | 62% | partition 61.8% at the floorplan (cells and SRAMs over the core); die 2685.60 x 2237.76 um | R02 |
| cells (estimates) | partition 28,000, top 15,000, 127,000 in all | partition 33,663, top 5,985, about 140,600 in all after synthesis | R01 |
| router violations and antennas | none | 0 and 0 at both levels | R09, R13 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS: partition 28 checks, top 30 checks | R15, R17 |

## Closed and open

Closed, each with its run or check:

- Specification, interface, floorplan and integration documents, and the review table with the
  plan review's ten findings and the second review's five cases (`doc/design_review.rst`).
- Bit-exact reference model with its self-check and generated cases; the bench (twelve runs) and
  the lane bench pass, and sign-off's bench, coverage and mutant checks pass at both levels (top
  27 of 30 and 19 of 20, partition 26 of 30 and 16 of 20 caught).
- Synthesis of both levels at full size, equivalence of the synthesized and of the last layout
  netlists with the RTL.
- Both levels placed, clock-tree built, routed and streamed to GDS with no router violation or
  antenna; sign-off passes at both levels (R15, R17).
- Own checks: scan chains and the shift simulation through every chain, the four-state reset run,
  hold-buffer area, TopMetal2 spacing (TM2.bR), flat timing with skew per level and across the
  hierarchy (`make own-checks`), and the flat static IR of both levels (`make flat-ir`, R18).
- RTL freeze, with the outline in the specification's Outline section.

Open:

- In the clean-checkout run (R21) the lock check was not applicable, because no locked copy lay
  beside that clone; it passes in the repository's own runs (R15, R17).
- Mutants that no test at the ports can catch are listed with their reasons in
  `runs/mutants.rst`.
- Cell counts are off the plan's estimates: the partition has 33,663 cells against 28,000 and the
  top 5,985 against 15,000, with LANES = 4, which the throughput limit needs (R01).

## Using the repository

The test command is

    make check

which CI runs through `.ci/run`. It runs the model's self-check, the bench, coverage and mutants
at both levels through sign-off, the lane bench, a four-state reset run, synthesis, equivalence of
the synthesized netlists, the layout of both levels to GDS, equivalence of the last layout
netlists, the early sign-off on both placed levels, the floorplan, stage-timing and scan checks,
and the own checks of hold area, TopMetal2 spacing and flat timing, and prints a tally. It takes
about 30 minutes on this machine (R20).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, the whole sign-off of the partition and then of the top, the own checks and the flat IR |
| `make views` | hand-off views of the top in `build/views/dill_cfar/`: GDS, netlist, LEF, and Liberty, SPEF and SDC by corner, with the scan definitions in STIL; the text views are copied to `views/dill_cfar/` for commit, which `make views-build` leaves out |
| `make route`, `make place` | both levels to GDS; the partition to GDS and the top to placement |
| `make synth`, `make counts`, `make lanes` | synthesis, cell counts, and synthesis trials over LANES |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the last layout netlists |
| `make early EARLY_STAGE=3_place`, `make bench` | sign-off's early checks and its bench, coverage and mutants |
| `make own-checks`, `make flat-ir`, `make scan-check`, `make floorplan-check` | the project's own checks |

Stages rerun only when the content of their inputs changes; `build/` may be a link to a cache
folder.

The project needs the `signoff` command (the project's sign-off), the IHP SG13G2 kit under
`PDK_ROOT`, OpenROAD-flow-scripts under `FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3.
The synthesis, layout, simulation and equivalence tools, their versions and which step each
runs are listed in `tools/README.rst`; everything that names them lives in `tools/`.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `partition/`, `top/`, and the file list |
| `tb/` | the top-level bench (twelve runs) and the lane bench |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases, and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, shared setup and the scan stitch |
| `scripts/` | the project's own checks, the GDS merge and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the run table and the records of the runs that decided something |
