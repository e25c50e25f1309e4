============================
Dill-CFAR integration notes
============================

Dill-CFAR is handed over as one hard block, ``dill_cfar``, which contains the
four placed partitions. The chip sees it through the ports listed in the
Dill-CFAR interface specification, Top-level ports, with the pins on the edges
given in Dill-CFAR floorplan and clocking, Pins.


Hand-off views
==============

``make views`` builds the views of both levels from their routed layouts and
writes them to ``build/views/LEVEL/``, one folder for ``dill_cfar`` and one for
``cfar_partition``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the routed layout, for the top with the four partitions merged in
   * - netlist
     - routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - LEF
     - abstract of the routed layout, with its signal and supply pins and
       its blockages
   * - Liberty
     - timing model at the slow, typical and fast corners, one file each
   * - SDC
     - the level's constraints for each mode (func, bist, capture, shift)
   * - scan chains
     - the chain file of the level, described below

The top's LEF and Liberty are written by ``flow/dill_cfar/views.tcl``, and the
partition's come from its abstract step, which also gives the top the views
that it is synthesized and placed against. Both are written under the capture
constraints, where ``scan_en`` is free and the reset reaches every flop, so
the timing models hold the arcs of every mode. The results of the sign-off
runs (R15, R17) and of the flat IR run (R18) are recorded with those runs.
The libraries and the SRAM models come from the IHP SG13G2 kit and are not
handed over.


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

The scan stitch writes one chain file for each level, in the level's scan
folder of the build. The file is plain text. Its first line is the comment
``# scan chains of LEVEL, written by flow/scan/stitch.tcl``, with LEVEL the
level's module name. Each of the eight chains then starts with the line

::

    chain K scan_in[K] scan_out[K] LENGTH

and continues with one line per element in shift order, from ``scan_in[K]``
to ``scan_out[K]``. An element line holds the instance name as the
netlist spells it, without the escape of an escaped identifier, and the shift
clock of that element. LENGTH counts the level's own flops in the chain, so
it leaves out partitions and lockup latches.

In a partition every element is a flop on ``clk``. In the top, chain K lists
first the partitions and lockup latches that it passes, then the top's own
flops on ``shift_clk_top``. A partition is one line with its instance name and
its shift clock, and stands for chain K of the partition's file. A lockup
latch is listed with the shift clock of the segment that launches into it.
The top's chain 0 begins as follows.

::

    # scan chains of dill_cfar, written by flow/scan/stitch.tcl
    chain 0 scan_in[0] scan_out[0] 188
    u_part3 shift_clk3
    g_chain[0].u_lockup_part3.u_latch shift_clk3
    u_part2 shift_clk2
    g_chain[0].u_lockup_part2.u_latch shift_clk2
    u_part1 shift_clk1
    g_chain[0].u_lockup_part1.u_latch shift_clk1
    u_part0 shift_clk0
    g_chain[0].u_lockup_part0.u_latch shift_clk0
    u_mag_input.port_data_q[21]$_DFF_P_ shift_clk_top

The chip's pattern generator therefore reads the partition's file and the
top's file together, and expands each partition line into that partition's
chain. The chain lengths are fixed with the frozen RTL. Partition chain 0
holds 566 flops and the others 565, and every top segment holds 188, so chain
0 holds 2,452 flops in all, the others 2,448, each with four lockup latches.
The shift order and clocking are given in the Dill-CFAR design specification,
Scan.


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
the views after a rebuild from synthesis that reproduced both layouts (R19). The chain files are the
stitch's output at placement; the scan check and the shift simulation read
them with the routed netlists. The README gives
the current state, what is closed and open, and the commit its figures come
from.
