============================
Dill-CFAR integration notes
============================

Dill-CFAR is handed over as one hard block, ``dill_cfar``, which contains the
four placed partitions. The chip sees it through the ports listed in the
Dill-CFAR interface specification, Top-level ports, with the pins on the edges
given in Dill-CFAR floorplan and clocking, Pins.


Hand-off views
==============

``make views`` builds the views of ``dill_cfar`` from the routed layouts of
both levels and writes them to ``build/views/dill_cfar/``. The text views
(LEF, Liberty, SDC and scan definitions) are also copied to ``views/dill_cfar/``,
where they are committed, and the sign-off compares the two copies. Each begins
with a line saying that ``make views`` wrote it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``dill_cfar.gds``, the routed layout with the four partitions merged in
   * - netlist
     - ``dill_cfar.v``, the routed Verilog netlists of the partition and the
       top, with the scan chains stitched
   * - SPEF
     - ``dill_cfar_CORNER.spef`` for the top's own nets and
       ``cfar_partition_CORNER.spef`` for each partition copy, at the slow,
       typical and fast corners
   * - LEF
     - ``dill_cfar.lef``, abstract of the routed layout, with its signal and
       supply pins and its blockages
   * - Liberty
     - ``dill_cfar_CORNER.lib``, timing model at each corner
   * - SDC
     - ``dill_cfar_MODE_CORNER.sdc``, the constraints of each mode (func,
       bist, capture, shift) at each corner
   * - scan definitions
     - ``dill_cfar.stil``, the chains and test procedures in IEEE 1450 STIL,
       described below

The parasitics are extracted once from each routed layout with the kit's
extraction rules. The slow corner takes their capacitance 12% higher and the
fast corner 12% lower, as the sign-off's own extraction does. The Liberty
models are written from those parasitics by ``flow/dill_cfar/views.tcl``, one
session a corner, under the capture constraints without driving cells. In
capture ``scan_en`` is free and the reset reaches every flop, so the models
hold the arcs of every mode.

The committed constraints time the ports against the mean clock arrival at the
registers, which the sign-off's helper finds on the layout. The hand-off SDC
files carry that arrival as figures instead, so they source nothing and stand
alone. This is why there is one file for each corner. Each port delay is the
committed budget plus the shift that the reference register gives that port's
slack, measured on the routed layout at that corner. ``make views`` then reads
each hand-off SDC alone into the timer and checks that every port and endpoint
has the slack of the committed constraints within 0.5 ps. The results of the
sign-off runs (R15, R17) and of the flat IR run (R18) are recorded with those
runs. The libraries and the SRAM models come from the IHP SG13G2 kit and are
not handed over.


Clocks and resets
=================

The chip provides ``clk``, ``ring_clk`` and ``tap_tck`` at the periods given
in the Dill-CFAR design specification, Clocks and modes. The three clocks need
no phase relation. In capture and shift the tester drives ``clk`` and the
block makes the staggered shift clocks itself, so the chip adds no clock
gating or division.

``rst_n``, ``ring_rst_n`` and ``tap_trst_n`` may be asserted at any time and
released in any order. Each must stay low for at least its minimum length
(the Dill-CFAR design specification, Resets). Their handling in scan modes is
given in the Dill-CFAR interface specification, Timing budgets.


Power
=====

VDD and VSS are taken from the chip grid at five taps each on the north and
south edges of the block, on its outermost TopMetal2 straps (Dill-CFAR
floorplan and clocking, Power grid). The block uses all routing layers up to
TopMetal2, so no chip signal may be routed over it. The drop inside the block
is budgeted in the Dill-CFAR design specification, Power and IR drop, and the
chip grid must deliver the rails at the taps.


Scan chains
===========

The scan definitions give the eight chains of the top in STIL. Each
``ScanChain`` names its scan input and output, its length and its cells in
shift order from ``scan_in[K]``. A cell is named by its instance path in the
routed netlist, with ``/`` between levels, so ``u_part3/NAME`` is a flop of
``u_part3``. Annotations give each segment with its cells, shift clock and
slot, and each lockup latch with the cell that it follows. The latches hold
no bit and are not in the cell list. Chain 0 begins as follows.

::

    ScanChain "chain0" {
      ScanLength 2452;
      ScanIn "scan_in[0]";
      ScanOut "scan_out[0]";
      ScanInversion 0;
      ScanMasterClock "clk";
      Ann {* segment u_part3 cells 1-566 clock shift_clk3 slot 3, rising 36 ns into each shift *}
      Ann {* lockup g_chain[0].u_lockup_part3.u_latch after cell 566, open while shift_clk3 is low *}

The tester runs ``clk`` at 100 MHz, with inputs changed at the start of each
10 ns cycle, outputs strobed at 5 ns and ``clk`` rising at 6 ns. This keeps
the inputs within the 40% budget of the scan modes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Procedure
     - Sequence
   * - ``test_setup``
     - ``scan_mode``, ``rst_n`` and ``ring_rst_n`` high, ``tap_trst_n``,
       ``ring_clk`` and ``tap_tck`` low, ``scan_en`` low for four cycles
       so that the slot counter and the clock gates settle
   * - ``load_unload``
     - ``scan_en`` high; each shift is four tester cycles, slots 0 to 3, with
       ``scan_in`` applied and ``scan_out`` strobed in slot 0 before its edge
   * - ``capture``
     - one 10 ns cycle with ``scan_en`` low, in which every clock gate is
       open and all flops capture on the same edge of ``clk``

The chain files of the stitch (see the Dill-CFAR design specification, Scan)
stay in each level's scan folder of the build, and ``make views`` writes the
definitions from them. ``make scan-check`` holds the committed definitions to
the chains traced through both routed netlists, and its shift simulation of
the top takes the chains, waveforms and procedures from that file, so the file
that is handed off is the one simulated. Partition chain 0 holds 566 flops and
the others 565, and every top segment holds 188, so chain 0 holds 2,452 flops
in all, the others 2,448, each with four lockup latches.


BIST and configuration
======================

The memory BIST is run from the TAP. The chip's test controller loads
MBIST_CTRL, writes 1, keeps the detection stream ready so that the block can
drain, and polls MBIST_STAT until done is set, then reads fail. The codes are
in the Dill-CFAR interface specification, TAP. The configuration is loaded
over the register ring by shifting in the 40-bit word and giving one update
cycle, as in the Dill-CFAR interface specification, Register ring.


Open items
==========

Both levels have passed the whole sign-off (R15, R17) on layouts that
``make route`` built from the committed flow, and again in one ``make signoff``
from a clean checkout (R21). ``make views`` built
the views after a rebuild from synthesis that reproduced both layouts (R19). The scan
definitions are written from the stitch's chain files; the scan check and the
shift simulation read them with the routed netlists. When a layout changes,
``make views`` must be run again and its text views committed, or the scan
check fails on the old definitions. The README gives
the current state, what is closed and open, and the commit its figures come
from.
