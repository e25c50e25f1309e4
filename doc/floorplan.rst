================================
Dill-CFAR floorplan and clocking
================================

The die follows the data flow from west to east. Magnitude lines enter at the
west end of a horizontal spine, the dealer sends them east along it to the
four partitions, and the records leave from the queue at the east end. The
partitions sit two by two above and below the spine, mirrored so that each
partition's pin field faces the spine at its inner end, by the centre of the
die. The sizes follow from the outline derived in the Dill-CFAR design
specification, Outline. Each level's floorplan stage takes the die and core
margins from its settings. The figures below are those of release 3.0
(outline A of the specification). Release 2.1's are in the Dill-CFAR
release notes.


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
     - (21.12, 18.90)
     - R0
     - south-west
   * - ``u_part2``
     - (1307.04, 18.90)
     - MY
     - south-east
   * - ``u_part1``
     - (21.12, 1228.50)
     - MX
     - north-west
   * - ``u_part3``
     - (1307.04, 1228.50)
     - R180
     - north-east
   * - spine
     - (21.12, 926.10)
     -
     - full width of the core, 302.40 um deep, between the partition rows
   * - channels
     - (1278.24, 18.90) and (1278.24, 1228.50)
     -
     - 28.80 um, between the west and east partitions, routing only
   * - magnitude port strip
     - (21.12, 931.10)
     -
     - 40 um wide, west end of the spine
   * - lower queue SRAM
     - (1928.10, 958.52)
     - R0
     - pins facing south
   * - upper queue SRAM
     - (1928.10, 1077.30)
     - MX
     - pins facing north

The margins hold the power ring. They and the channels carry no standard
cells, only wires and the TopMetal1 power trunks, and every macro has a 5 um
halo. The queue SRAMs stand back to back on the spine's centre line, with a
routing channel of 32.4 um between each and the partition edge it faces.
Their east sides stop 40 um short of the core edge, which leaves room for
the queue's output registers and the detection port. Each of the 96 queue
read registers is fixed in one of the two rows next to its SRAM's pin edge,
under the pin that it takes. The SRAMs begin 265 um east of the east
partitions' pin fields, so the wires to those fields and the SRAMs' own
wires use different stretches of the channels. Side by side along the spine
the SRAMs would have stood beside those pin fields, and global route
overflowed there (Dill-CFAR design specification, Outline).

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
     - (4.80, 784.64) and (426.24, 784.64)
     - R0, pins facing south

The pin field runs along the north edge from x = 907.1 um to 1247.1 um and
holds the 161 signal pins on Metal4, 2.11 um apart (release 2.1: 400 um at
2.48 um). The pins are grouped by interface in the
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
lockup latches are placed near the centre, where the four pin fields meet.
The queue and the detection port are at the east end.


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

Release 3.0 keeps every pin on its edge, on its layer and in release 2.1's
order along that edge, and moves the pins with the outline. The plan is
written from release 2.1's LEF by the same script with the old and new
outlines. West and east pins keep their order and are spread over the new
spine between 10 um inside its edges, each at least two tracks from the
next, and the south pins move with the southern channel's centre, keeping
their spacing.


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
       TopMetal2 strap, at x = 258.53, 775.58, 1292.64, 1809.70 and
       2326.75 um, a tenth, three tenths and so on of the die's width
       (release 2.1: 537.12 um apart, now 517.06 um)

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


Release 3.0 layout plan
=======================

Release 3.0 lays both levels out again in the outline above with release
2.1's RTL. The points below are what the smaller die changes, with the
figure of release 2.1 that each must keep. The plan was first written for
outline B, and its review (Dill-CFAR design review, V1 to V13) moved it to
outline A.

* Magnitude stream. The stream leaves 1.364 ns inside the block at the
  port registers (Dill-CFAR design specification, Magnitude port). The port
  strip and its region stay as they are at the full depth of the spine, and
  the west pins keep their spacing, moved 41.58 um south with the spine. The
  die is 100.32 um narrower, so the dealer's wires to the centre are shorter
  by about 50 um.
* Partition interface. Each pin field is 340 um long, 60 um shorter, and
  ends, as before, about 24 um from the die's centre line. The shift-phase
  hold at the partition boundary keeps its lockup latches by the centre and
  its hold repair on extracted wires, and the top's hold cells stay at 1.6%
  or less.
* Queue reads. The SRAMs, their read registers and their channels are
  release 2.1's, moved with the spine, so the queue's tree and the read
  registers' aims after their own SRAM are built as in release 2.1 (margin
  +0.10 ns flat, top domain spread with the SRAM clock pins 0.55 ns or
  less). The SRAMs are aimed 0.30 ns ahead of the registers' mean instead of
  0.33 ns, because on the extracted wires one came 0.39 ns ahead and the
  spread reached 0.571 ns; the final reads have +0.122 ns and the spread is
  0.533 ns.
* Line-buffer reads. The partition's read registers take the scan flop
  with the shorter setup from D (``sg13g2_sdfbbp_1``), as the queue's did
  in release 2.1, with the set held high by a tie cell for each eight
  registers, since these registers have a reset. Their bank gates sit early
  in the partition's tree, so the cell alone gave 0.02 ns, and the SRAMs are
  clocked 0.42 ns ahead of the registers' mean instead of 0.38 ns. The
  reads then have +0.240 ns flat, and the partition's domain spreads over
  0.580 ns with its SRAM clock pins, inside the limit of 0.6 ns but over the
  target of 0.55 ns (``runs/r110_release_3_0_layout.rst``).
* Spine. The spine and its rows are release 2.1's less 100.32 um of width,
  so the top's cells take about 28% of its rows.
* Partition routing. The partition keeps its cells on 8% less area, so its
  global route and detailed route are judged again (no overflow at the
  last adjustment, no router violation).
* Grid and IR. The same power flows on the smaller die. At a fixed aspect
  and strap pitch the drop does not fall with the size, since the paths
  shorten as the current per area rises, so the flat drop is expected near
  release 2.1's (0.49% in func and 1.53% in shift, R104) against 2%. The
  partition's own drop is checked again at 0.5% of the supply. The taps are
  517.06 um apart instead of 537.12 um.
* Clock trees. The top's tree spans a smaller die and the partition's a
  smaller block. Their buffers, the SRAM clock advance and the read register
  aims are built by the same stages, by query, and the skew limits stay at
  0.6 ns per domain and 0.8 ns across the hierarchy.
* Scan. The chains hold the same flops and are stitched by location after
  global placement, eight a level within 5%, with four lockup latches in
  each of the top's chains.
* Spare cells. The spare clusters stay at about 1% of the cell area on a
  grid over the spine's rows, clear of the SRAM halos and the pins.
* Crosstalk. The router warned of crosstalk on ``ring_rst_n`` and
  ``scan_mode`` in release 2.1 (Dill-CFAR design review, U13). Each is a
  port net of about 930 um that runs up the southern channel, where no cell
  stands, from the chip's driver to its first buffer in the spine, beside
  the other south ports' wires. Its driver is the chip's, so the cure planned
  was room: the four south port nets that reach reset or test pins
  (``ring_rst_n``, ``tap_trst_n``, ``scan_mode``, ``scan_en``) are routed by
  a non-default rule at five times the layers' least spacing, set at the
  floorplan, and ``make crosstalk-check`` fails on any such warning after
  routing. The spacing halved the nets' coupling, but the warning stays
  (Dill-CFAR design review, V7, and ``runs/r110_release_3_0_layout.rst``),
  so the check is listed as open.


Checks
======

The floorplan check (``make floorplan-check``) holds each placed level and its
flow settings to this plan: the frozen outline and the ratio, SRAM and
partition positions and orientations, pin sides, keep-outs, channel width,
spare cells, routing layers and the scan chains. It passes on both placed
levels, and each of its bad inputs makes it fail. It reports utilization
without judging it. The 62% target is met by the way the outline is
derived, which gives the partition 61.99% at the floorplan (the Dill-CFAR
design specification, Outline). The same make target also
holds the placed setup slack of each level within 5% of the period, and the
routed partition's setup and hold slack at zero or above. The skew of both
levels together, SRAM clock pins included, is checked by the flat timing
check (``make own-checks``), which passes (R16). The skew across the
hierarchy is 0.576 ns at the slow corner (R13). The port-register offsets of the routed top are
reported by its routing stage (R13).
