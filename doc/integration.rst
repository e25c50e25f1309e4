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


Spare cells
===========

Both levels carry spare cells, so that a logic fix found after tapeout can be
made in the metal and via layers alone. The spares are grouped in clusters
spread over the placement area. Each cluster holds the cells below side by
side in one row, with every input tied to one of the cluster's own tie cells
and every output left open, so a spare does nothing until a change wires it
up. Names start with ``spare_`` and the cluster's number, for example
``spare_17_mux2``. A partition's spares lie inside its hardened block, so in the
top's netlist they appear as ``u_part2.spare_17_mux2`` and can only be reached
by a change to the partition's layout.

.. list-table:: Cells of cluster N
   :header-rows: 1
   :widths: 24 24 52

   * - Instance
     - Cell
     - Inputs
   * - ``spare_N_nand2``
     - sg13g2_nand2_2
     - A and B tied high
   * - ``spare_N_nor2``
     - sg13g2_nor2_2
     - A and B tied high
   * - ``spare_N_inv``
     - sg13g2_inv_4
     - A tied high
   * - ``spare_N_buf``
     - sg13g2_buf_4
     - A tied high
   * - ``spare_N_tiehi``
     - sg13g2_tiehi
     - drives ``spare_N_tiehi_net``
   * - ``spare_N_tielo``
     - sg13g2_tielo
     - drives ``spare_N_tielo_net``
   * - ``spare_N_mux2``
     - sg13g2_mux2_2
     - A0, A1 and S tied low
   * - ``spare_N_flop``
     - sg13g2_sdfrbp_1
     - D, SCD, SCE, CLK and RESET_B tied low

The inputs are split between the two tie cells so that neither drives more
than eight pins, the cells' fanout limit. The gates have twice and the
inverter and buffer four times the smallest drive of their kind. The flop is
a scan flop with both outputs. It is held in reset with its clock low, so it
is no sink of any clock tree and its outputs are known in simulation.

The placement stage adds the clusters right after the scan stitch, so no
chain passes through them. It lays a regular grid over the extent of the
rows and takes the widest pitch at which the grid points that a cluster can
use give enough clusters for 1% of the standard-cell area. A point is skipped
where the cluster would leave its row or touch a macro with its halo, a
placement blockage (the top's channels), a region (the magnitude port strip),
a fixed cell (the queue read registers) or the 40 um around the signal pins
of a port or a macro. The clusters are fixed on their sites before
legalization, so the other cells make room around them, and they keep their
places through the clock tree and routing stages. Their logic cells are kept
from repair by dont_touch. The flop is left free, because the tree builder
stops at a dont_touch register.

.. list-table:: Spare cells at placement
   :header-rows: 1
   :widths: 18 11 10 13 14 34

   * - Level
     - Clusters
     - Cells
     - Area (um2)
     - Share of the cell area
     - Grid
   * - ``cfar_partition``
     - 42
     - 336
     - 6,325
     - 1.08%
     - 143.73 um pitch, 9 by 6 points, 12 of them on the SRAMs and their
       halos
   * - ``dill_cfar``
     - 10
     - 80
     - 1,506
     - 1.00%
     - 201.84 um pitch, 13 points along the spine's centre line, 3 of them
       on the queue SRAMs
   * - whole block
     - 178
     - 1,424
     - 26,806
     -
     - four partitions and the top

The figures come from the layout flow at commit 4669678 (``make
6_finish-dill_cfar``, with the top's thread count at 4), whose placement
stages write them to ``build/LEVEL/reports/3_place/spare_cells.txt``. That
file also lists the box of every cluster, and ``area.txt`` beside it gives the
spare area within the level's utilization. The floorplan check (``make
floorplan-check``) holds every spare to its row and sites, clear of the
keep-outs and pin fields, with its inputs tied within its cluster and its
outputs open, and the scan checks leave the spare flops out of the chains'
coverage.

To use a spare, a change disconnects the inputs it needs from the tie net and
wires them and the output in metal. The other cells of the cluster stay tied.
A spare flop must also be joined to its clock and reset nets, which adds one
sink to a tree that was balanced without it.

.. figure:: images/cfar_partition_layout.png
   :width: 100%

   The routed partition: standard-cell density from light to dark blue, the
   four line-buffer SRAMs in grey, spare clusters in red, the pin field in
   orange at the east end of the north edge, and the TopMetal1 straps as thin
   grey lines.

.. figure:: images/dill_cfar_layout.png
   :width: 100%

   The routed top with the four partitions merged in: the channels between
   them in green, the partitions' pin fields in orange along the spine, the
   top's spares on the spine's centre line and the TopMetal2 straps as darker
   grey lines. Both pictures are drawn by ``scripts/gds_picture.py`` from the
   final GDS of the flow at commit 4669678.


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
