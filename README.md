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

**Status: not signed off.** RTL freeze has not been declared. Both levels are routed to GDS; the
partition has had a whole sign-off run, the top not yet. What is closed and open is listed below.

## Targets and results

Figures come from commit 172dad8 and the runs before it, in the runs named in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner, four modes | 6.4 ns (10 ns in capture, 40 ns shift slots) | partition +0.376 ns, top +0.090 ns after routing (flow's extraction) | R09, R10 |
| hold at both corners, four modes | not negative | partition +0.055 ns, top +0.084 ns | R09, R10 |
| throughput | 328,000 cycles a frame at most | 327,680 (bench `workload`, LANES = 4) | R01, bench |
| skew per domain | 0.6 ns | partition registers 0.056 ns (0.407 ns with the SRAM clocks advanced), top registers 0.391 ns | R09, R10 |
| skew across the hierarchy | 0.8 ns | **0.862 ns** at the slow corner, on the partition views (missed) | R10 |
| hold buffers | under 2% of cell area | partition 0.34%, top 0.73% | R09, R10 |
| static IR drop | 2% at 1.25 times the workload's power, and in shift | partition within its 0.5% share by sign-off (R07); top and flat run not yet made | R07 |
| scan | 8 chains a level, balanced within 5%, lockup latches | partition 8 x 565 to 566, top segment 8 x 188, full chains 2,448 to 2,452 with 4 lockup latches; shift simulation 0 mismatches | `make scan-check` |
| utilization | 62% | partition 61.8% at the floorplan (cells and SRAMs over the core); die 2685.60 x 2237.76 um | R02 |
| cells (estimates) | partition 28,000, top 15,000, 127,000 in all | partition 33,663, top 5,985, 140,600 in all after synthesis | R01 |
| router and antenna | none | 0 and 0 at both levels | R09, R10 |
| sign-off | SIGNOFF PASS at both levels | partition: 27 of 29 checks in its first whole run (R07), rerun under way; top: not run | R07 |

## Closed and open

Closed, each with its run or check:

- Specification, interface, floorplan and integration documents, and the review table with the
  plan review's ten findings and the second review's five cases (`doc/design_review.rst`).
- Bit-exact reference model with its self-check and generated cases; the bench (twelve runs) and
  the lane bench pass, and sign-off's bench and mutant checks pass at both levels (top 27 of 30
  and 19 of 20, partition 26 of 30 and 16 of 20 caught).
- Synthesis of both levels at full size, equivalence of the synthesized and of the last layout
  netlists with the RTL.
- Both levels placed, clock-tree built, routed and streamed to GDS with no router violation or
  antenna, timing met in all four modes at both corners on the flow's extraction.
- Scan: eight chains per level, the structure check and the shift simulation through every chain.
- Partition sign-off: every check but `electrical` (port buffers, since fixed) and `record`
  passed in R07.

Open:

- Skew across the hierarchy is 0.862 ns against 0.8 (R10): the magnitude port registers take an
  early branch (1.04 ns) for the port budget, while the partitions' registers arrive at 1.84 to
  1.96 ns. Listed in `signoff/pending`.
- The top's whole sign-off has not run; the partition's rerun after the port-buffer fix is under
  way. Neither level is signed off.
- Flat timing across the hierarchy, the flat static IR run of both levels, and the TopMetal2
  spacing and hold-area scripts on the final layouts are not yet part of `make check`.
- RTL freeze is not declared, so the outline still follows the netlist.
- Weakness found by probing: from a random two-state start with some seeds (for example
  `+verilator+seed+7`), RTL assertions in the partition fire at the first clock edge, before any
  reset has acted, because the second reset synchronizer inside the partition gets no reset edge
  in a two-state simulator. Sign-off's runs (seed 1), the four-state runs and gate-level
  simulation pass.
- Mutants that no test at the ports can catch are listed with their reasons in
  `runs/mutants.rst`.
- `make signoff` (every level rebuilt from a clean checkout and signed off) is not written yet.

## Using the repository

The test command is

    make check

which CI runs through `.ci/run`. It runs the model's self-check, the bench and mutants at both
levels through sign-off, the lane bench, a four-state reset run, synthesis, equivalence, the
layout of both levels to GDS, the equivalence of the last layout netlists, the early sign-off
on both placed levels, the floorplan, placement-timing and scan checks, and prints a tally.

Other targets: `make synth`, `make place` (partition to GDS, its views, then the top to
placement), `make route` (both levels to GDS), `make equiv-final`, `make equiv`, `make early EARLY_STAGE=3_place`, `make bench`,
`make counts`, `make lanes` (synthesis trials over LANES). Stages rerun only when the content
of their inputs changes; `build/` may be a link to a cache folder.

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
