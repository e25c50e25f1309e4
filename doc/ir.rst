========================
Dill-CFAR static IR drop
========================

Both rails of the chip are fed from ten taps each, five on the north edge and five on the south
edge of the top's TopMetal2 grid. The current reaches the spine on TopMetal1, through the top's
trunks and through the partitions' own straps, and the partitions' Metal1 rails hang from those
straps by via stacks (the Dill-CFAR floorplan and clocking, Power grid). The drop limit is 2% of
the supply per rail, at 1.25 times the power of the dense-clutter workload and in shift with every
flop toggling (the Dill-CFAR design specification, Power and IR drop). Each level's sign-off run
checks its own grid from its own pins. The flat analysis below checks the two levels together,
because the drop along the partitions' TopMetal1 straps belongs to the top's current and neither
level's run sees it whole.


Flat analysis
=============

``scripts/flat_ir.tcl`` reads the top's routed DEF and places the partition's routed DEF into it
once for each copy, with the copy's orientation, so that every cell and every supply wire of both
levels is in one database. The taps are the top's ``power.sources`` from its power-grid stage, each
a 2 um square on TopMetal2 at the supply (VDD at 1.20 V, VSS at 0 V). Wire and via resistances are
the kit's, and the analysis is static: each instance draws the mean current of its power at the
typical corner, which is the corner of the sign-off power check. The limit is 24 mV per rail.

The three cases differ only in the power given to each instance.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Power of each instance
   * - func
     - the sign-off power run of its level (the workload's mean over the whole run), times 1.25.
       Every partition copy takes the partition run's figures, which come from ``u_part0``.
   * - shift
     - every register output toggles once a shift cycle, and the timer carries that activity into
       the logic, one timing session a level with the shift constraints; times 1.25
   * - peak
     - the timer's power over the busiest 20-cycle window of the workload, each copy with its own
       activity, unscaled

The specification names the window snapshots as the functional IR peak, because a lane loads its
whole snapshot register in one cycle. A lane's slot is 20 cycles (114.3 ns at 175 MHz), so the
peak case takes the window of 20 cycles with the most switching.


Finding the peak window
=======================

``scripts/peak_window.py`` runs the bench's ``workload`` run (``+test=workload`` of
``tb/dill_cfar_tb.sv``, the dense-clutter workload) on the final netlists of the top and of the
partition, with the kit's cell and SRAM models and no cell delays. The simulator writes a VCD of the
whole design into a named pipe, and ``scripts/peak_window.c`` reads it as it comes. It counts the
toggles of every net of both levels (0 to 1 and 1 to 0, not the first values out of x) in each core
cycle, and also weighs each toggle by its net's capacitance with pins and wire at the typical
corner, as the timer gives it from the sign-off parasitics. A cycle is counted from a quarter period
before its rising edge, where nothing in the bench changes.

Every run of 20 consecutive cycles is a window, starting at any cycle. The script takes the eight
busiest windows by weighted toggles and the eight busiest by plain toggles, none overlapping
another of its list, and the median window by weighted toggles for comparison. A second run of the
same bench, stopped after the last of them, cuts out a VCD of each window with the values at its
start.

The timer (``scripts/peak_power.tcl``) then takes each level's power over each window as the
sign-off power check does: the platform's typical Liberty, the typical SPEF that sign-off extracted
from the same layout, the drivers and loads of the functional constraints, and ``read_vcd`` over the
window for every pin. No clock is defined while the power is taken, so the flops see the clock
tree's own slews. The top counts its own cells and SRAMs, and each copy of the partition counts
with its own session, as at sign-off. The peak window is the one of highest total power among those
timed.

Two workarounds are needed. ``read_vcd`` needs a clock for its checks, so a clock on ``clk`` stands
while it reads. And the timer's activity propagation does not pass a macro's clock-to-output arcs,
which left the SRAMs' read data and the partitions' outputs, and every pin behind them, without
activity. The macros' views are therefore read from copies whose clock-to-output arcs are
combinational, which changes neither their power tables nor their slews.

A session fails when a pin takes no activity from the window, and when a driver with a load has no
parasitics, which is how a SPEF of another netlist shows. The search fails when an instance of a
netlist is missing from its level's sign-off power table, which then belongs to another layout.


Results
=======

The tables below name the commit and layouts of the run that made them: run R145 on release
3.1.1's layouts (the partition of R117 and the top of R141), with the window power at 5.714 ns.
Release 3.0's run was R121, release 2.1's R104 and release 2.0's R81.

.. include:: ir_results.inc


What the results show
=====================

In release 3.1.1's run (R145) no rail is over the limit: 0.52% at 1.25 times the workload, 0.75%
in the busiest window and 1.42% in shift, each on VSS (release 3.0, R121: 0.47%, 0.70% and 1.33%;
release 2.1, R104: 0.49%, 0.72% and 1.53%; release 2.0, R81: 0.44%, 0.68% and 1.57%; release 1.2,
R68: 0.37%, 0.55% and 1.58%). The power is release 3.0's within 0.1 mW; the worst nodes lie in the
spine at the die's centre, beside a buffer of the top's clock tree (``free_clock2086``), and VSS
there drops 0.06 to 0.07 points more than VDD (release 3.0: within 0.01). The smaller die of release
3.0 carries the same power with taps 517 um apart, and the drop stays where release 2.1's was. The top's tree of the two strongest buffers draws a little more in the
spine, where the worst node lies. Shift comes
closest, because every flop of both levels toggles in it and every bank clock gate is open there
through ``scan_en``.

From release 1.2 the busiest window of the workload is not in the traffic but in the core reset at
its start, cycles 9 to 28: every bank clock gate is open while the core reset is asserted
(Dill-CFAR power, Clock-gating plan, rule G5), so every flop of both levels takes every edge there,
as all of them did in release 1.1. That window draws 2.87 times the workload's average (R104; 2.89 in R81, 2.75 in R68), because the
gates keep the rest of the run far below it, and more than 1.25 times the average, so the func
case does not cover it; it is timed and its drop checked on its own, which is what the peak case is
for, and it stays at about a quarter of the limit. The shift case, with every flop toggling, is
still the highest current the grid carries.

The traffic itself no longer shows each lane's snapshot as every fifth cycle of release 1.1: with
the gates, a bank loads only in its own cycles, so the swing from cycle to cycle is set by which
banks open together (the window's shift and the variability unit's schedule every five cycles, a
lane's snapshot every twenty). That swing is dynamic drop, which a static analysis averages out.

In every case the worst node lies in the top's spine, which is the farthest part of the die from
the taps on the north and south edges. The spine's current comes in along the partitions'
TopMetal1 straps and the top's trunks, about 1,100 um from either edge. In shift the drop is
largest at the east end of the spine beside the queue SRAMs, as the drop map shows.


Rerunning
=========

The results above and the drop map are written by one command, after both levels' whole sign-off
runs (``make signoff``), whose power reports and parasitics it reads:

.. code-block:: sh

    make ir

It runs ``make peak-window``, then the three flat cases side by side (``make flat-ir-func``,
``flat-ir-shift`` and ``flat-ir-peak``), then ``make ir-report``, which writes
``doc/ir_results.inc`` and ``doc/images/ir_drop_map.png`` and fails if a rail is over the limit or a
summary can't be read. It takes about half an hour on this machine, most of it in the two
simulations, because the simulator writes a VCD of the whole design of about 120 GB into the pipe
each time.

``make flat-ir-peak-bad`` shows that each of these checks fails on a bad input: a VCD cut off in
its header, a change of an unknown identifier, a line that is no value change, a scope that holds
no net, a net without a capacitance, a window past the end of the VCD, a window power without the
scope's activity, parasitics of another netlist, a sign-off power table of another layout, a copy
without its power table, a power row that can't be read, the window's power at 12 times, and a
summary without a rail's drop. It needs the results of ``make ir`` and takes about four minutes.


Limits of the analysis
======================

The analysis is static. The peak case takes the mean power of its 20 cycles, while the current of
single cycles inside the window, in the snapshot cycles in particular, is left to the decoupling
capacitance and was not analysed. Giving each partition's lane schedule its own phase would spread
those cycles, but no target asks for it and it was not tried. The simulation has no cell delays, so
glitch power is not counted, as at sign-off. Only the timed windows were ranked by power: the other
windows were ranked by their toggles, with and without weights, which follow the power but not
exactly. The bench drives random noise on idle inputs from the simulator's seed (1), and other seeds
were not run. Current density was not judged.