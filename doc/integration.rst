============================
Dill-CFAR integration notes
============================

Dill-CFAR is handed over as one hard block, ``dill_cfar``, which contains the
four placed partitions. The chip sees it through the ports listed in the
Dill-CFAR interface specification, Top-level ports, with the pins on the edges
given in Dill-CFAR floorplan and clocking, Pins.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the top with the four partitions merged in
   * - LEF
     - abstract of the top, with pins and the power taps
   * - Liberty
     - timing model of the top in the functional mode at slow_1p08V_125C and
       fast_1p32V_m40C
   * - netlist
     - routed Verilog netlist of each level, with the scan chains stitched
   * - SPEF
     - parasitics of each level at both corners
   * - SDC
     - constraints of the top for each mode (func, bist, capture, shift)
   * - scan chains
     - chain definitions of each level, described below
   * - results
     - the IR, timing and BIST results of the sign-off runs

The views are made by the repository's Makefile from a clean checkout. The
libraries and the SRAM models come from the IHP SG13G2 kit and are not handed
over.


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
south edges of the block. The block uses all routing layers up to TopMetal2,
so no chip signal may be routed over it. The drop inside the block is budgeted
in the Dill-CFAR design specification, Power and IR drop, and the chip grid
must deliver the rails at the taps.


Scan chains
===========

For each level a text file lists the eight chains. Each chain starts with a
line ``chain K scan_in[K] scan_out[K] LENGTH`` and continues with one line per
cell in shift order, from scan-in to scan-out, giving the instance path and its
shift clock. Lockup latches are listed as cells too. A chip-level
chain k is the top's chain k with the four partitions' chain k inserted in
the order given in the Dill-CFAR design specification, Scan, so the chip's
pattern generator reads the partition files and the top's file together.


BIST and configuration
======================

The memory BIST is run from the TAP. The chip's test controller loads
MBIST_CTRL, writes 1, keeps the detection stream ready so that the block can
drain, and polls MBIST_STAT until done is set, then reads fail. The codes are
in the Dill-CFAR interface specification, TAP. The configuration is loaded
over the register ring by shifting in the 40-bit word and giving one update
cycle, as in the Dill-CFAR interface specification, Register ring.


Not yet available
=================

No level has been signed off. Until both have, all views above are
provisional, and timing models, parasitics and results taken from it are
estimates. The README gives the current state, what is closed and open, and
the commit its figures come from. The scan chain files exist only after the
scan stitch of a routed design.
