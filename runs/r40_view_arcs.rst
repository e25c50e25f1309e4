R40 to R44: the ports of the Liberty views and release 1.0.1
=============================================================

Release 1.0's timing results listed four port groups whose Liberty clock-to-output delays were
shorter than the flat design's at the slow corner: ``tap_tdo`` by 0.265 ns, ``ring_out`` by
0.229 ns, ``scan_out`` by 0.157 ns and the detection stream by 0.072 ns (views of R33 against flat
timing R34). R40 reads those paths again, in the flat design and through the views as a chip's
timer uses them, and finds what the model writer left out. R41 is ``make views`` with the writer's
setup fixed. Both use the same layout as release 1.0 (the DEFs of R27, R28 and the ECO round R32).


How the two sides are timed
---------------------------

``scripts/view_ports.tcl`` times both sides the same way. The flat side is both levels' routed
netlists, each partition copy with its own parasitics of the corner, and the nets across the
partition pins joined to the copies' inside wire, under the mode's constraints. The view side is
the Liberty cell under a wrapper that only passes the ports through, with the mode's clocks on the
clock ports, ``sg13g2_buf_4`` driving every input, 20 fF on every output, and the mode's derates and
port case analysis. Neither side has clock uncertainty, and every port is at zero delay against the
ideal edge of its clock. Inputs give the latest and earliest input delay that meet setup and hold;
outputs the late and early arrival. R40 ran it on the committed views of release 1.0
(``git show fb34d60:views/dill_cfar/dill_cfar_slow.lib`` and ``_fast``) against the flat design, in
capture, where those views were written, and in func::

    SIDE=flat MODE=capture CORNER=slow sta -no_init -no_splash -exit scripts/view_ports.tcl
    SIDE=view MODE=capture CORNER=slow VIEW=old/dill_cfar_slow.lib sta ... scripts/view_ports.tcl
    python3 scripts/view_check.py compare --view-name old --corner slow --modes capture \
        --flat build/views/work/ports/flat_capture_slow.csv --view old_capture_slow.csv --report ...


The four outputs at the slow corner
-----------------------------------

The flat path to ``tap_tdo`` in capture, with the mode's derates::

    20.0000   clock tap_tck' (rise edge)
     0.1346    0.1883    0.1659   20.1659 v tap_tck (in)                  buf_4 driver of the SDC
     0.0220    0.0773    0.2306   20.3966 v clkbuf_0_tap_tck/X (sg13g2_buf_2)
     0.0498    0.0532    0.1596   20.5561 v clkbuf_1_1__f_tap_tck/X (sg13g2_buf_8)
     0.0345    0.0641    0.1561   20.7123 v clkbuf_leaf_6_tap_tck/X (sg13g2_buf_4)
     0.0041    0.0444    0.0625   20.7748 ^ _09518_/Y (sg13g2_inv_1)      falling-edge launch
     0.0094    0.0520    0.3088   21.0836 ^ u_jtag_tap.tdo$_DFF_NP0_/Q (sg13g2_dfrbpq_2)
     0.2430    0.2019    0.2264   21.3100 ^ output1903/X (sg13g2_buf_8)   0.223 pF wire + 20 fF
               0.2289    0.0591   21.3692 ^ tap_tdo (out)

and the same port through release 1.0's slow view::

    20.0000   clock tap_tck (fall edge)
     0.1346    0.1865    0.1500   20.1500 v tap_tck (in)                  pin capacitance, lumped
     0.2430    0.2294    1.2401   21.3901 ^ u_block/tap_tdo (dill_cfar)

The view's arc starts on the falling edge, as the flat path does, and its late delay is 21 ps
longer than the flat design's, not shorter. The other three behave alike (late arrival, flat
against view): ``ring_out`` 2.6640 and 2.6662 ns, ``scan_out[0]`` 3.3349 and 3.3341 ns,
``det_tdata[46]`` 2.5233 and 2.5253 ns. The ring path runs from ``clk`` through the scan clock gate
and the ring clock mux (capture takes the core's clock), the scan path from a top register's
branch of the tree, and no partition is on any of them.

The figures of release 1.0 came from the way its comparison read the tables, not from the views:

* It read each delay table at 20 fF of total load. The model's load axis counts the block's own
  output wire and pin in, from 0.223 pF on ``tap_tdo``, 0.136 pF on ``ring_out`` and 0.241 pF on
  ``scan_out[0]``, and a chip's timer adds that capacitance to the net as the view path above
  shows (0.2430 pF). Read at 20 fF, the comparison extrapolated below the table's first point by
  up to 0.22 pF.
* It read the tables at 0.0966 ns of clock transition and left out the delay of the chip's driver
  on the clock pin, which the flat arrival includes: 0.150 to 0.166 ns on ``tap_tck`` and 0.054 ns
  on ``clk`` with ``sg13g2_buf_4``, and a transition at the pin of 0.086 to 0.188 ns.

Timed as above, release 1.0's views were within 2.2 ps of the flat design on the late delays of
all four groups, on the safe side.


Where release 1.0's views did ask too little
--------------------------------------------

The same comparison over every port, edge and kind: the largest amount by which the views asked
less than the flat design needs, per group, beyond 1 ps (R40).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Ports
     - Kind
     - capture, slow
     - capture, fast
     - func, slow
     - func, fast
   * - ``scan_en``
     - setup
     - 0.198
     - no
     - held
     - held
   * - ``scan_in``
     - setup, hold
     - 0.059, 0.025
     - no, 0.036
     - 0.059, 0.025
     - no, 0.036
   * - ``ring_in``
     - hold
     - 0.013
     - 0.010
     - wrong clock
     - wrong clock
   * - ``ring_out``
     - early delay
     - 0.001
     - 0.001
     - 0.401
     - 0.185
   * - ``tap_tdo``
     - early delay
     - 0.019
     - 0.014
     - 0.019
     - 0.014
   * - streams, ``scan_out``, ``tap_tms``
     - early delay, setup
     - 0.001 to 0.002
     - 0.001 to 0.002
     - 0.001 to 0.002
     - 0.001 to 0.002
   * - ``rst_n``, ``ring_rst_n``, ``tap_trst_n``
     - setup
     - held
     - held
     - no arc
     - no arc

Each has a cause in the writer's setup or in what the format can hold:

1. Capture constraints only. The views were written once, under capture, where the ring takes
   the core's clock and both resets are held. A chip timing the functional modes found the ring
   ports as arcs of ``clk`` and no arc from ``ring_clk``, so ``ring_out`` launched from the wrong
   clock (0.401 ns early at the slow corner), and no arc at all on the three resets.
2. The partitions through their own views. The writer saw the partitions as their Liberty views,
   written in capture from the partition's nominal parasitics at every corner, while the top's own
   wires had the corner's capacitance (12% higher at the slow corner). The paths of ``scan_en``
   and ``scan_in``, which end inside the partitions, came out 0.198 and 0.059 ns short at setup.
3. The pins' wires lumped. The model holds each pin's wire as one capacitance. The chip's driver
   delays a signal more into that lump than into the routed wire, so in the view the clock reaches
   the registers later (early delays longer, latest input delays later), and the data reaches them
   later (earliest input delays earlier): 19 ps on ``tap_tdo``, 13 to 36 ps on ``ring_in`` and
   ``scan_in`` hold, 1 to 2 ps on the other ports.
4. Bounds that are no clock relation. The resets are bounded to one core period by
   ``set_max_delay -ignore_clock_latency -from`` their ports, which the writer drops: it times each
   reset against the period of its synchronizer's clock (6.4 ns on ``rst_n``, 20 ns on
   ``ring_rst_n``, 40 ns on ``tap_trst_n``) with that clock's latency, and writes no table for the
   falling edge.

Derates are not among the causes. The writer leaves them off its delay arcs, and the chip's timer
puts its own cell derate on them, as the view path above shows (1.05 on the arc); its setup and
hold arcs carry the block's derates already, which an experiment with and without the derates in
the writer's session confirmed (only the check tables and the minimum period changed).


R41: the fixed setup
--------------------

``make views`` now writes two views a corner, ``dill_cfar_func_bist`` under the func constraints and
``dill_cfar_capture_shift`` under capture (cause 1), each from the flat design with the corner's
parasitics at both levels (cause 2, ``flow/dill_cfar/views.tcl``). What the format cannot hold,
causes 3 and 4, the views carry as figures: ``scripts/view_fit.sh`` times the writer's model as
above in every mode that the view serves, moves each table that asks less than the flat design
needs by the difference plus 1 ps (a delay table by the difference over the chip's derate), adds
the tables that the writer left out, and repeats until nothing moves. The check then requires
every port, edge and kind to ask at least what the flat design needs, within 1 ps.

The first round moved 203 to 215 tables a view and corner. Most are moves of 1.5 to 3.4 ps from
the lumped clock pin. The larger ones, at the slow corner: ``tap_tdo`` early delay 21.2 ps,
``scan_in`` hold 21.3 ps, ``ring_out`` early delay in func 16.7 ps, ``scan_en`` and ``ring_in`` hold
in capture 14.7 and 13.7 ps; the reset setup arcs by 1.203 ns (``rst_n``), 14.700 ns
(``ring_rst_n``) and 34.299 ns (``tap_trst_n``), and a falling-edge table added on ``rst_n`` and
``ring_rst_n``. In the functional views a second round moved the two added tables again, by 2 to
39 ps, since each was copied from the rising edge's table and the falling edge reaches the pin with
another transition; the third round moved nothing. In the test views the second round moved
nothing. Every view passed its check at every corner, with the least margin within 0.1 ps
of the flat design (Dill-CFAR timing results, Port timing of the views). The calibration of each
view is in ``build/views/work/ports/calibration_VIEW_CORNER_roundN.csv``, and each moved table
carries a comment in the view.

``tests/views/check_bad.py`` feeds the check the writer's model before the moves (366 arcs
optimistic in func and bist at the slow corner), an input made 2 ps optimistic, an output made
untimed, an unparsed figure, a run without its header, a run short of its last ports and a model
with an unbalanced brace: each fails, and the fitted view passes.


R44: other drivers than the interface's
---------------------------------------

The interface specification drives every input with ``sg13g2_buf_4`` and loads every output with
20 fF, and the views are fitted there. R44 probes the fitted functional view at the slow corner
with another driver on every input, clock pins included, on both sides (``DRIVER=sg13g2_buf_1`` and
``DRIVER=sg13g2_buf_16`` for ``scripts/view_ports.tcl``, then ``scripts/view_check.py compare``):

* With ``sg13g2_buf_1`` the reset arcs ask too little: ``ring_rst_n`` by 0.516 ns, ``tap_trst_n``
  by 0.545 ns and ``rst_n`` by 0.168 ns. Their bound ignores clock latency, while the view's arc
  counts from the clock pin, so a later clock at the pin gives the chip that much more time. Every
  other arc stays within 1 ps.
* With ``sg13g2_buf_16`` the hold of ``scan_in[3]``, ``scan_in[4]`` and ``tap_tdi`` is 1.1 to 3.7 ps
  short, from the lumped pin wire; every other arc stays within 1 ps.

So the views serve the interface's drivers as the check shows. By the same reasoning, any clock
latency of the chip's own ahead of the block's clock pins, which the reset's launch does not share,
gives the reset arcs that much more time than the bound allows. The integration notes tell a chip
to time the resets by the bound of the stand-alone SDC, which holds for any latency, and list both
findings as known limits.


R42 and R43: release 1.0.1 from a clean checkout
------------------------------------------------

R42 is ``make release`` on a clean clone of 7bb14e0 with an empty HOME (81 minutes, make exited 0).
Both layouts came out as release 1.0's, DEF for DEF: sha256 ``1dc7b77bd1dd7ed3`` for the
partition's ``6_final.def``, ``f99aa7cc7b1621b5`` for the top's ``6_final.def`` and
``09ddcbd55c0604ea`` for its ``7_eco.def``, as in the build of R27, R28 and R32. The top's sign-off
under the release bars, from its log::

    PASS  rebuilt      20 of 20 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  slack        84 of 84 items passed, 509 s
    PASS  clocks       38 of 38 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 1257 s
    PASS  faults       3 of 3 items passed, 24 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_cfar: 33 passed; not applicable: lock

``rebuilt`` compared each of the six Liberty views, the LEF, the twelve SDC files and the STIL file
of ``views/dill_cfar/`` with the ones that the run's ``make views-build`` wrote ("0 entries differ"
for each view). ``make views`` in the same clone afterwards rewrote ``views/dill_cfar/`` from that
build, and ``git status`` showed no change. The partition gave ``SIGNOFF PASS cfar_partition: 29 passed`` with setup +0.237 ns,
hold +0.112 ns and 42.7 mW, the top setup +0.458 ns, hold +0.104 ns and 184.7 mW, as in R37. The
lock check had no locked copy beside the clone, as in R37.

R43 is ``make check`` on another clean clone of 7bb14e0 with an empty HOME: 18 passed, 0 failed, in
35 minutes. Its views' port check passed at every view and corner, and the views it built equal the
committed ones byte for byte.
