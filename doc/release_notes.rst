=======================
Dill-CFAR release notes
=======================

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
corners, the routed netlist of both levels, SPEF at each corner, stand-alone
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
* The Liberty views give clock-to-output delays shorter than the flat design
  on some outputs, by up to 0.265 ns on ``tap_tdo``, 0.229 ns on ``ring_out``
  and 0.157 ns on ``scan_out`` at the slow corner (views of R33 against flat
  timing R34). The integration notes say how to budget those outputs.
* The Liberty views relate the ring ports to ``clk``, because they are written
  under the capture constraints. In the functional modes those ports are on
  ``ring_clk``, which the stand-alone SDC times.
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
