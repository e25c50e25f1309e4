================================
Dill-CFAR floorplan and clocking
================================

The die follows the data flow from west to east. Magnitude lines enter at the
west end of a horizontal spine, the dealer sends them east along it to the
four partitions, and the records leave from the queue at the east end. The
partitions sit two by two above and below the spine, mirrored so that each
partition's pin field faces the spine at its inner end, by the centre of the
die. The sizes below follow from the outline derived in the Dill-CFAR design
specification, Sizes and margins, and are planning values until the outline
is fixed at RTL freeze.


Placement
=========

Coordinates are in um from the lower-left corner of the die and give the
lower-left corner of each object.

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 32

   * - Object
     - Position
     - Orientation
     - Note
   * - ``u_part0``
     - (20, 20)
     - R0
     - south-west
   * - ``u_part2``
     - (1287, 20)
     - MY
     - south-east
   * - ``u_part1``
     - (20, 1210)
     - MX
     - north-west
   * - ``u_part3``
     - (1287, 1210)
     - R180
     - north-east
   * - spine
     - (20, 910)
     -
     - 300 um high, full width between the margins
   * - channel
     - (1257, 20) and (1257, 1210)
     -
     - 29.5 um wide on the site grid, routing only
   * - magnitude port strip
     - (20, 915)
     -
     - 40 um wide, west end of the spine
   * - lower queue SRAM
     - (1887, 941.22)
     - R0
     - pins facing south
   * - upper queue SRAM
     - (1887, 1060)
     - MX
     - pins facing north

The margins of about 20 um hold the power ring. They and the channels carry
no standard cells, only wires and the TopMetal1 power trunks, and every macro
has a 5 um halo. The magnitude port registers and the skid buffer are kept in
the strip at the west end of the spine. The queue SRAMs stand back to back on
the spine's centre line, with a channel of about 31 um between each and the
partition edge it faces. Their east sides stop 40 um short of the margin,
which leaves room for the queue's output registers and the detection port.

Inside a partition
------------------

In the R0 frame a partition's spine edge is the north edge and its inner
end is the east end. Its four line-buffer SRAMs are placed in two rows at the
west end with their pins facing the logic between them.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - SRAMs
     - Positions
     - Orientation
   * - two along the outer (south) edge
     - (0, 0) and (416.64, 0)
     - MX, pins facing north
   * - two along the spine edge
     - (0, 771.22) and (416.64, 771.22)
     - R0, pins facing south

The pin field is the rest of the north edge, from x = 833 um to the east end,
about 400 um for some 160 signal pins on vertical routing layers. The window
register sits in the middle of the area between the SRAM rows, with the lanes
and the variability-index unit around it. The line input, the configuration
copies and the hit FIFO sit at the east end, next to the pin field, and the
registers that take the SRAMs' read data sit beside the SRAM pins.

Along the spine
---------------

From west to east the spine holds the magnitude port registers and the skid
buffer at the west edge, the dealer with a line-bus register stage by the two
western pin fields, the collector, the clock gates, the TAP, the ring and the
scan control by the centre, the second line-bus register stage by the two
eastern pin fields, and the queue with the detection port at the east end.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Edge
     - Place
     - Ports
   * - west
     - spine
     - ``clk``, ``rst_n``, ``mag_*``, with ``clk`` at the centre of the group
   * - east
     - spine
     - ``det_*``
   * - south
     - channel
     - ``ring_*``, ``tap_*``, ``scan_*``, routed up the channel to the centre
       of the spine
   * - north and south
     - five taps each
     - VDD and VSS on the top's grid

The south group has 28 pins within the 30 um of the channel. Partition pins
are on the north edge in the partition's R0 frame, so after mirroring all four
pin fields face the spine.


Power grid
==========

The kit's preferred directions are horizontal for Metal1, Metal3, Metal5 and
TopMetal2, and vertical for Metal2, Metal4 and TopMetal1. A partition carries
Metal5 straps over its SRAMs' vertical Metal4 supply pins and vertical
TopMetal1 straps, which are its supply pins. The top runs TopMetal2 straps
east to west across the whole die, joined by vias to the TopMetal1 straps of
all partitions, and vertical TopMetal1 trunks in the channels, the spine and
the east and west margins. The rails enter at the five taps on each of the
north and south edges, and current reaches the spine north to south on
TopMetal1, the partitions' straps included.

Strap widths and pitches are set by the power-grid scripts to meet the drop
budget of each level, and wide TopMetal2 lines keep the spacing of the kit's
rule TM2.bR. Both rules are in the Dill-CFAR design
specification, Power and IR drop.


Clocking
========

``clk`` enters at the west end of the spine. The clock gate of the top's
registers (``shift_clk_top``) sits next to the ``clk`` pin, and the magnitude
port registers take an early branch right after it, so that their clock is
not delayed by the run to the centre and back. The rest of the top's tree
runs east along the spine from the same gate. The ungated trunk runs along the
spine to the slot counter and the four partition gates by the centre, and each
gated clock goes a short way to its partition's ``clk`` pin in the pin field.

Inside a partition the tree starts at the ``clk`` pin at the east end and
reaches the SRAMs at the west end. The clock pins of all 18 SRAMs are clocked
slightly early, and the tree is built with its skew bounded to the domain's
limit. The skew limits, the SRAM budget, the size of the SRAM clock advance
and the latency bounds that the magnitude port sets are in the Dill-CFAR
design specification, Sizes and margins.

``ring_clk`` and ``tap_tck`` enter at the south edge and run up the channel to
the ring and the TAP at the centre of the spine. In scan modes the ring
registers take the top's gated clock through ``clock_mux``. In shift the five
gates make the staggered shift clocks from the tester's ``clk``. The lockup
latches sit by the partition pin fields, where the chains cross between
partitions and into the top.


Checks
======

A script of the project holds the placed design to this plan:
utilization, SRAM positions and orientations, keep-outs, pin sides, channel
width, routing layers and scan chains. The post-route timing checks the skew
at the port registers and at the SRAM clock pins. None of these has run on a
placed design yet.
