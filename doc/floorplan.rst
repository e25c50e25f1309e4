================================
Dill-CFAR floorplan and clocking
================================

The die follows the data flow from west to east. Magnitude lines enter at the
west end of a horizontal spine, the dealer sends them east along it to the
four partitions, and the records leave from the queue at the east end. The
partitions sit two by two above and below the spine, mirrored so that each
partition's pin field faces the spine at its inner end, by the centre of the
die. The sizes follow from the outline derived in the Dill-CFAR design
specification, Outline, which is frozen with the RTL. Each level's floorplan
stage takes the frozen die and core margins from its settings. The
coordinates below are those of the routed layouts (R09 for the partition,
R13 for the top).


Placement
=========

Coordinates are in um from the lower-left corner of the die and give the
lower-left corner of each object.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Object
     - Position
     - Orientation
     - Note
   * - ``u_part0``
     - (20.64, 18.90)
     - R0
     - south-west
   * - ``u_part2``
     - (1357.44, 18.90)
     - MY
     - south-east
   * - ``u_part1``
     - (20.64, 1270.08)
     - MX
     - north-west
   * - ``u_part3``
     - (1357.44, 1270.08)
     - R180
     - north-east
   * - spine
     - (20.64, 967.68)
     -
     - full width of the core, between the partition rows
   * - channels
     - (1328.16, 18.90) and (1328.16, 1270.08)
     -
     - between the west and east partitions, routing only
   * - magnitude port strip
     - (20.64, 972.68)
     -
     - 40 um wide, west end of the spine
   * - lower queue SRAM
     - (2028.90, 1000.10)
     - R0
     - pins facing south
   * - upper queue SRAM
     - (2028.90, 1118.88)
     - MX
     - pins facing north

The margins hold the power ring. They and the channels carry no standard
cells, only wires and the TopMetal1 power trunks, and every macro has a 5 um
halo. The queue SRAMs stand back to back on the spine's centre line, with a
routing channel between each and the partition edge it faces. Their east
sides stop about 40 um short of the core edge, which leaves room for the
queue's output registers and the detection port. Each of the 96 queue read
registers is fixed in one of the two rows next to its SRAM's pin edge, under
the pin that it takes.

Inside a partition
------------------

In the R0 frame a partition's spine edge is the north edge and its inner
end is the east end. Its four line-buffer SRAMs are placed in two rows at the
west end with their pins facing the logic between them. Their halo is 5 um,
and 15 um on the pin edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAMs
     - Positions
     - Orientation
   * - two along the outer (south) edge
     - (4.80, 3.78) and (426.24, 3.78)
     - MX, pins facing north
   * - two along the spine edge
     - (4.80, 826.22) and (426.24, 826.22)
     - R0, pins facing south

The pin field runs along the north edge from x = 897.5 um to 1297.5 um and
holds the 161 signal pins on Metal4. The pins are grouped by interface in the
order in which the top's spine meets them, from west to east: line bus, hit
bus, configuration, BIST and status, scan, then clock and reset nearest the
die centre. The placer puts the window register between the SRAM rows, with
the variability-index unit west of it and the lanes east of it, toward the
pin field. The hit FIFO sits at the east end next to the pin field.

Along the spine
---------------

The 37 magnitude port registers and the clock gate of the top's own registers
are held in the magnitude port strip at the west edge. The skid buffer, the
framing logic and the dealer are left to the placer further east. The dealer
drives ``u_part0`` and ``u_part1`` from a line-bus register stage and feeds a
second stage, which drives ``u_part2`` and ``u_part3``. The collector, the
slot counter with the four partition clock gates, the TAP, the ring and the
lockup latches are placed near the centre, where the four pin fields meet. The
queue and the detection port are at the east end.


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
     - ``clk``, ``rst_n``, ``mag_*``, with ``clk`` on the spine's centre line
   * - east
     - spine
     - ``det_*``
   * - south
     - mouth of the southern channel
     - ``ring_*``, ``tap_*``, ``scan_*``, 28 pins, routed up the channel to
       the centre of the spine
   * - north and south
     - five taps each
     - VDD and VSS on the top's grid

Partition pins are on the north edge in the partition's R0 frame, so after
mirroring all four pin fields face the spine.

From release 1.2 the top's signal pins are not placed by the flow's pin placer
but from a plan (``flow/dill_cfar/pins.tcl``) written by
``scripts/pin_plan.py`` from release 1.1's abstract LEF, so every pin keeps
release 1.1's layer, place and order. In release 1.2 each input port's first
cell also took release 1.1's master and place, so that the LEF's antenna
figures stayed 1.1's, and that put delay cells of 0.65 ns on the magnitude
inputs. Release 2.0 leaves the first cells to port buffering and repair,
because at 5.714 ns the magnitude inputs need that time, and the chip runs its
antenna check with the new LEF (Dill-CFAR integration notes).


Power grid
==========

The kit's preferred directions are horizontal for Metal1, Metal3, Metal5 and
TopMetal2, and vertical for Metal2, Metal4 and TopMetal1.

In a partition the Metal1 rails are joined by via stacks straight to vertical
TopMetal1 straps, 4 um wide at a pitch of 60 um, which are the partition's
supply pins. Over the SRAMs, Metal5 straps 2 um wide at a pitch of 20 um cross
their vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and
join them to the TopMetal1 straps above. The pitch is short enough for straps
of each net to cross both the ``VDD!`` and the ``VDDARRAY!`` pins. There is no
Metal5 over the core, because horizontal straps along the horizontal rails
would turn every join into a wall of vias that Metal2 and Metal4 cannot cross.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Layout
   * - ring
     - TopMetal2 and TopMetal1, 4 um lines 3 um apart, 6 um outside the core,
       in the margins
   * - TopMetal2 straps
     - VDD and VSS pairs of 10 um lines 6 um apart, east to west across the
       whole core at a pitch of 102.09 um, the outer pairs 15 um inside the
       core edge. They cross the TopMetal1 straps of every partition and are
       joined to them by vias.
   * - TopMetal1 trunks
     - VDD and VSS pairs of 6 um lines 3 um apart at a pitch of 150 um, placed
       so that one pair runs the full height in the middle of the channel.
       The partitions cut the others to the spine and the margins.
   * - Metal1 rails
     - in the spine, joined to the TopMetal1 trunks
   * - queue SRAMs
     - Metal5 straps 3 um wide at a pitch of 20 um across their Metal4 pins,
       joined up to the TopMetal1 trunks
   * - taps
     - five per rail on the northernmost and five on the southernmost
       TopMetal2 strap, at x = 268.56, 805.68, 1342.80, 1879.92 and
       2417.04 um

Current from the taps reaches the spine north to south on TopMetal1, the
partitions' straps included. The power-grid stage writes the taps as the
top's power sources for the IR analysis, and it measures the TopMetal2
spacing rule itself. The closest wide TopMetal2 lines that run side by side
are the two lines of a strap pair. The drop budget of each level is in the
Dill-CFAR design specification, Power and IR drop.


Clocking
========

``clk`` enters at the west end of the spine. The clock gate of the top's
registers (``shift_clk_top``) sits next to the ``clk`` pin, and the top's tree
runs east along the spine from it. The ungated trunk runs along the spine to
the slot counter and the four partition gates by the centre, and each gated
clock has a driver of its own at its partition's ``clk`` pin, with a separate
small tree for the lockup latches. The magnitude port registers are ordinary
sinks of the top's tree: port budgets count from the mean clock arrival of the
registers, so an early branch would gain nothing and would only widen the
skew. Three branches are aimed on purpose: the two queue SRAMs are clocked
about 0.35 ns early, and the registers that drive the partitions' ``rst_n``
pins arrive near 1.3 ns. In the routed top (R13) the top's registers arrive at
1.43 ns on average at the slow corner with a spread of 0.38 ns, the partitions'
``clk`` pins at 0.75 to 0.76 ns, and every port register lies within 0.05 ns of
its clock's mean in the functional mode (0.25 ns in capture).

From release 2.1 the top's tree is built of ``sg13g2_buf_8`` and
``sg13g2_buf_16`` alone, the queue SRAMs are aimed 0.33 ns ahead of the top
registers' mean, and each queue bank's read registers sit behind a short
chain ahead of their clock gate that clocks them a fixed time after their own
SRAM: 0.515 ns on the tree's estimates, checked and resized on the extracted
wires at the route stage (Dill-CFAR timing results, Timing plan for release
2.1). In release 2.1's routed top (R96) the top's registers span 1.61 to
2.12 ns at the slow corner, 0.544 ns with the queue SRAMs' clock pins.

Inside a partition the tree starts at the ``clk`` pin at the east end and
reaches the SRAMs at the west end. It is built with leaves of at most eight
sinks and its skew bounded, so that the tree builder spends little of it on
timing. Each SRAM's two clock pins (``A_CLK`` and ``A_BIST_CLK``) then get a
pair of buffers of their own. The near buffer sits beside the pins and keeps
their edge sharp, and the far one drives the long wire from a tap of the tree
above. The flow picks the tap and the buffer sizes that clock the SRAM about
0.35 ns ahead of the registers' mean at the slow corner, and leaves the rest
of the SRAM input hold to hold repair.

.. list-table:: Partition clock tree (R08, unchanged in R09)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - slow corner
     - fast corner
   * - mean latency of the registers
     - 1.079 ns
     - 0.505 ns
   * - SRAM clock pins ahead of that mean
     - 0.348 to 0.383 ns
     - 0.119 to 0.213 ns
   * - spread over the registers
     - 0.056 ns
     - 0.044 ns
   * - spread over the registers and the SRAM clock pins
     - 0.407 ns
     - 0.234 ns

The figures are those of the clock tree stage, with clocks estimated from
placement. The skew limits, the SRAM budget and the latency bounds that the
magnitude port sets are in the Dill-CFAR design specification, Sizes and
margins.

``ring_clk`` and ``tap_tck`` enter at the south edge and run up the channel to
the ring and the TAP at the centre of the spine. In scan modes the ring
registers take the top's gated clock through ``clock_mux``. In shift the five
gates make the staggered shift clocks from the tester's ``clk``. The lockup
latches sit by the centre, where the chains cross between partitions and into
the top.


Checks
======

The floorplan check (``make floorplan-check``) holds each placed level and its
flow settings to this plan: the frozen outline and the ratio, SRAM and
partition positions and orientations, pin sides, keep-outs, channel width,
spare cells, routing layers and the scan chains. It passes on both placed
levels, and each of its bad inputs makes it fail. It reports utilization
without judging it. The 62% target was met by the way the outline was
derived, which gave the partition 61.8% at the floorplan (the Dill-CFAR
design specification, Outline). The same make target also
holds the placed setup slack of each level within 5% of the period, and the
routed partition's setup and hold slack at zero or above. The skew of both
levels together, SRAM clock pins included, is checked by the flat timing
check (``make own-checks``), which passes (R16). The skew across the
hierarchy is 0.576 ns at the slow corner (R13). The port-register offsets of the routed top are
reported by its routing stage (R13).
