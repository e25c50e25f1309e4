=======================
Dill-CFAR release notes
=======================

Release 1.0 (draft)
===================

Release 1.0 is the first hand-off of Dill-CFAR, the order-statistic CFAR
detector of the imaging radar processor, as one hard block ``dill_cfar`` for
IHP SG13G2 at 156.25 MHz. The block contains four placed copies of the
partition ``cfar_partition`` (four selection lanes each) and the two detection
queue SRAMs, and it handles frames of 256 lines of 1,024 cells at one frame
per 327,680 core cycles.

The fields below are written by ``scripts/result_tables.py`` from the runs
that it is given. The release verdict is entered at release, once the final
runs have been read.

.. include:: results/release_fields.rst

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Value
   * - release verdict
     - entered at release


Contents
========

* RTL of both levels, frozen at commit 8094e0d, with the per-SRAM BIST fail
  map added after the Dill-CFAR design review, Review of the per-memory BIST
  result.
* The top-level testbench with its twelve runs, the lane testbench and the
  bit-exact reference model.
* Constraints of both levels for the four modes, the synthesis, scan,
  floorplan, power grid, placement, clock tree, routing and view scripts, and
  the sign-off configurations.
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
builds them from the routed layouts.


Results
=======

* Timing, skew, latency, port budgets and the views' port timing against the
  flat design: Dill-CFAR timing results.
* Memory BIST, its length, the TAP sequence and its results on the routed
  netlists: Dill-CFAR memory BIST results.
* Static IR drop of each level and of both together: the IR results.


Open items and known misses
===========================

Each item names the run or the record that shows it. This list is read again
from the final runs before the release.

* The Liberty views of R19 give shorter clock-to-output delays than the flat
  design of the same layout on every output, by up to 0.35 ns at the slow
  corner on ``ring_out``, ``tap_tdo`` and ``scan_out`` (R22, Dill-CFAR timing
  results, Port timing of the views). They were extracted with one set of
  parasitics for all corners. The views of the release are extracted at each
  corner, and the table of the final runs gives what remains.
* The Liberty views relate the ring ports to ``clk``, because they are written
  under the capture constraints. In the functional modes those ports are on
  ``ring_clk``, which the stand-alone SDC times.
* The sign-off runs R15 and R17 precede the per-SRAM fail map. Their bench
  ``bist`` run read the 3-bit MBIST_STAT, and the map has been read by the
  bench on the RTL (R23) only. The design review's items B1 to B4 stand open
  until the planted-fault runs and a new sign-off of both levels have run.
* The planted-fault runs are not yet part of the tables, so the table of
  planted faults in Dill-CFAR memory BIST results has no rows.
* Flat timing runs at the slow and fast corners only. The typical corner is
  timed by sign-off at each level.
* Sign-off has not been run with ``--release``.
* In the clean-checkout run R21 the lock check was not applicable, because no
  locked copy lay beside that clone. It passes in R15 and R17.
* Mutants that survive sign-off's mutant check, the top's 6, 22, 26 and 90
  and the partition's 4, 5, 24, 27, 93, 95, 99 and 106, are listed with their
  reasons in ``runs/mutants.rst``. Both levels pass the check.
* The cell counts are off the plan's estimates: the partition has 33,663
  cells against 28,000 and the top 5,985 against 15,000 (R01), with
  ``LANES`` = 4, which the throughput target needs.
* Figures at the fast corner that rest on the SRAMs are estimates, because
  the kit's fast SRAM model is characterized at -55 C.
* The spare cells and the ECO stage are added to the layouts for this
  release, and their runs are added to this list.
* ``signoff/pending`` is not present at this commit, so sign-off lists no
  pending item.
