R72: release 1.2's layouts timed at 5.714 ns
=============================================

Release 2.0 runs ``clk`` at 5.714 ns (175 MHz) in func and bist, and the constraints at b6c6e2d
already say so. Before any design change we timed release 1.2's final layouts (the partition of
R60, the top of R66 with its ECO round) against those constraints, to see which paths miss and
why. Nothing in the layouts was changed.

How it was run
--------------

Every run used a worktree of b6c6e2d whose ``build`` holds a copy of release 1.2's final build.
Sign-off's timing group (``signoff run ... --only timing``) ran at both levels, and ``make
flat-timing`` timed both levels as one design in all four modes at both corners. The record's own
runs use three scripts that are committed with this record:

- ``scripts/timing_record.tcl`` writes, for one level, mode and corner, every endpoint whose
  worst setup path has less than 5% of ``clk``'s period of slack (0.286 ns in func and bist,
  0.5 ns in capture and at the top in shift, 2.0 ns in the partition's 40 ns shift clock), or
  whose hold slack is under 0.05 ns, as one TSV row. Each row has the path's logic depth and its
  split into the launch (clock to output, or a port's input delay counted from the clock's edge),
  cell delay, wire delay, both clock latencies, skew and CRPR. ``LEVEL=dill_cfar`` loads the flat
  design as ``make flat-timing`` does, and ``LEVEL=cfar_partition`` times the partition alone with
  its own constraints and SPEF. Setup was taken at the slow corner and hold at the fast one, so
  16 sessions ran, four at a time.
- ``scripts/timing_record.py`` reads the TSVs, sorts each endpoint into a class by the instance
  names of the netlists, and prints the tables below.
- ``scripts/placed_estimate.tcl`` times each level's ``3_place.odb`` in func at the slow corner
  with ideal clocks and placement parasitics, as the placement stage reports it.

The wire column is the interconnect's RC delay between a driver and its load pin. The delay that a
net's capacitance adds to its driver is in the cell column. Like ``make flat-timing``, the record
reads the flow's nominal route SPEF at both corners, while sign-off extracts its own parasitics
for each corner. This is why the partition's worst setup slack is -0.270 ns in sign-off and
-0.317 ns here. We have not looked into that difference further.

Sign-off at 5.714 ns
--------------------

Both levels fail in one check only, slack. Every other check in the timing group passes (7 of 8
at both levels).

=============== ================ ================ ================ ================
mode            partition setup  partition hold   top setup        top hold
                slow / fast (ns) slow / fast (ns) slow / fast (ns) slow / fast (ns)
=============== ================ ================ ================ ================
func            -0.270 / +1.383  +0.426 / +0.127  -0.226 / +0.815  +0.179 / +0.077
bist            -0.270 / +1.383  +0.426 / +0.127  -0.226 / +0.815  +0.179 / +0.077
capture         +0.762 / +1.416  +0.426 / +0.127  +0.410 / +2.763  +0.179 / +0.077
shift           +0.762 / +1.416  +0.426 / +0.127  +2.384 / +3.504  +0.179 / +0.077
=============== ================ ================ ================ ================

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.27018 ns (at least 0), g_lane[2].u_lane.lag_q[49]$_DFF_PP0_/Q
        to g_lane[2].u_lane.lag_count1[3]$_DFF_PP0_/D; 52 of 9446 endpoints miss, by 3.772 ns in all
   fail setup/func/slow_1p08V_125C: -0.22572 ns (at least 0), u_reset_datapath.sync_q$_DFF_PN0_/Q
        to u_part3/rst_n; 42 of 3812 endpoints miss, by 0.9212 ns in all
   fail min_period/func/slow_1p08V_125C: -0.31824 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss

The partition has 52 failing endpoints in func and bist, and the top has 42 in each (3,707
endpoints are timed in bist). The top times the partitions by their release 1.2 timing views,
whose minimum period on ``clk`` is 6.032 ns, so all four copies' clock pins miss by 0.318 ns. That
matches the flat design's worst path inside the partitions (6.032 - 5.714 = 0.318 ns against a
flat WNS of -0.317 ns). The top's worst paths are the core reset into the four partitions' ``rst_n``
(-0.226 to -0.185 ns) and ``mag_tdata[17]`` (-0.009 ns).

Flat timing
-----------

``make flat-timing`` gives the following on the same layouts. Skew is not affected by the period
and is as in R68.

=========== ========================== ============= ============= =============
mode        setup slow                 setup fast    hold slow     hold fast
=========== ========================== ============= ============= =============
func, bist  -0.317 ns, TNS -62.124 ns  +0.775 ns     +0.158 ns     +0.041 ns
capture     +0.462 ns                  +2.722 ns     +0.158 ns     +0.041 ns
shift       +2.373 ns                  +3.498 ns     +0.158 ns     +0.041 ns
=========== ========================== ============= ============= =============

Clock-gate enables have +0.079 ns of setup (func, slow) and +0.274 ns of hold (func, fast). In
func there are 514 failing endpoints, 116 in each partition copy and 50 in the top.

Paths by class
--------------

This table covers the flat design in func at the slow corner. Bist gives the same table, and a
class with no endpoint under 0.286 ns is left out. Depth is the median count of logic cells
between the launch and the capture, with buffers and inverters counted apart. The other columns
describe the worst path of each class. "Launch clock" and "capture clock" are the latencies from
the clock's edge.

===================  ==========  =========  =======  =====  =======  ===========  ==========  =========  =================  ==================  =========  =========
class                worst (ns)  endpoints  failing  depth  buffers  launch (ns)  cells (ns)  wire (ns)  launch clock (ns)  capture clock (ns)  skew (ns)  CRPR (ns)
===================  ==========  =========  =======  =====  =======  ===========  ==========  =========  =================  ==================  =========  =========
lanes                -0.317      732        336      23     2        0.515        4.766       0.005      2.158              1.803               -0.355     0.144
variability index    -0.308      248        128      23     2        0.465        4.858       0.003      2.128              1.804               -0.324     0.169
line buffer          0.102       512        0        0      0        5.430        0.000       0.000      1.702              1.864               0.162      0.167
hit FIFO             0.166       8          0        21     2.5      0.604        4.195       0.006      2.124              1.779               -0.345     0.144
queue                -0.010      96         47       0      0        5.580        0.000       0.000      1.703              1.962               0.259      0.106
top ports            -0.068      35         3        0      1        6.149        0.759       0.011      0.000              1.676               1.676      0.000
partition interface  0.230       3          0        0      5        0.356        0.772       0.020      2.151              0.792               -1.359     0.071
clock-gate enables   0.079       32         0        20     2        0.603        3.919       0.005      2.150              1.311               -0.839     0.144
===================  ==========  =========  =======  =====  =======  ===========  ==========  =========  =================  ==================  =========  =========

The worst paths of the classes are:

===================  ==========  =============================================================  =======================================================
class                slack (ns)  startpoint                                                     endpoint
===================  ==========  =============================================================  =======================================================
lanes                -0.317      ``u_part1/g_lane[3].u_lane.pivot3[1]``                         ``u_part1/g_lane[3].u_lane.lead_count3[3]``
variability index    -0.308      ``u_part1/u_vi.sum_operand[1]``                                ``u_part1/u_vi.sum_square[39]``
line buffer          0.102       ``u_part0/u_line_buffer.g_sram[0].u_sram.u_macro/A_DOUT[14]``  ``u_part0/u_line_buffer.read_data[14]``
hit FIFO             0.166       ``u_part3/g_lane[2].u_lane.cut_q[1]``                          ``u_part3/u_hit_fifo.stored[3]``
queue                -0.010      ``u_det_queue.u_bank0.u_macro/A_DOUT[33]``                     ``u_det_queue.bank0_read_q[33]``
top ports            -0.068      ``mag_tdata[17]``                                              ``u_mag_input.port_data_q[17]``
partition interface  0.230       ``u_part2/g_lane[3].u_lane.seed_high_q[1]``                    ``g_chain[2].u_lockup_part2.u_latch``
clock-gate enables   0.079       ``u_part1/g_lane[2].u_lane.cut_q[1]``                          ``u_part1/u_hit_fifo.g_store[3].u_cg_store.u_icg/GATE``
===================  ==========  =============================================================  =======================================================

Among the failing endpoints, the lanes' count and threshold registers (``lag_count1`` to
``lag_count3``, ``lead_count1`` to ``lead_count3``, ``threshold``) and the variability index's
``sum_square`` and ``scaled`` account for most of them. The five worst distinct paths are:

- -0.317 ns, lane 3, ``pivot3[1]`` to ``lead_count3[3]``, 25 logic cells and 4 buffers (all four copies)
- -0.312 ns, lane 3, ``pivot3[1]`` to ``lead_count3[2]``, 23 and 3
- -0.308 ns, ``u_vi.sum_operand[1]`` to ``u_vi.sum_square[39]``, 25 and 2
- -0.303 ns, lane 2, ``low[0]`` to ``threshold[23]``, 21 and 1
- -0.297 ns, lane 2, ``lag_q[49]`` to ``lag_count1[3]``, 26 and 1, which is sign-off's worst path

The partition alone gives the same worst figures as the flat design for every class inside it,
with smaller latencies because its clock starts at its own pin (lanes -0.317 ns, 183 endpoints of
which 84 fail; variability index -0.308 ns, 62 and 32; line buffer +0.102 ns, 128; hit FIFO
+0.166 ns, 2; clock-gate enables +0.079 ns, 8). Its ports, timed against their 2.0 ns budgets,
come closest at +0.255 ns (``bist_mode`` to ``u_mbist.drain[0]``). In capture the flat design has
18 endpoints under 0.5 ns. All of them are top ports, ``scan_en`` to the partitions' scan enables
at +0.462 ns through 24 buffers. In shift the partition has 56 endpoints under 2.0 ns, all ports,
the worst at +0.782 ns. The flat design has none in shift.

No crossing or BIST path came within 0.286 ns. We ran ``report_checks`` in a session of
``scripts/timing_record.tcl`` (func, slow, with ``CHECKS`` empty) and found the reset ports'
bounds at +4.84 ns or more, the ring and TAP crossings at +2.11 ns or more, and the worst path
through an SRAM's ``A_BIST_*`` pins at +0.92 ns (``u_det_queue.u_bank1.u_macro/A_BIST_MEN``).
The same session shows that the core reset into ``u_part3`` meets recovery at the partition's
reset synchronizer by +3.774 ns in the flat design:

.. code-block:: text

   Endpoint: u_part3/u_reset_sync.meta_q$_DFF_PN0_ (recovery check against rising-edge clock clk)
      2.054 ^ u_reset_datapath.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      3.136 ^ u_part3/hold5924/X (sg13g2_dlygate4sd3_1)
      3.305 ^ u_part3/u_reset_sync.meta_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
      7.079   data required time
      3.774   slack (MET)

Path excerpts
-------------

These are from ``dill_cfar_func_slow_setup.rpt`` (columns cap, slew, delay, time), with the data
path between the launch and its last cells cut.

Lanes:

.. code-block:: text

   Startpoint: u_part1/g_lane[3].u_lane.pivot3[1]$_DFF_PP0_
            0.078    0.000    2.158 ^ u_part1/g_lane[3].u_lane.pivot3[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   0.049    0.184    0.516    2.673 ^ u_part1/g_lane[3].u_lane.pivot3[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.008    0.253    0.280    3.330 ^ u_part1/_33947_/Y (sg13g2_a221oi_1)
      (13 more sg13g2_a221oi_1 in a chain to 5.686, then 11 cells of the count)
   0.006    0.056    0.089    7.444 v u_part1/_34051_/Y (sg13g2_inv_1)
                              7.444   data arrival time
            0.046    0.001    7.517 ^ u_part1/g_lane[3].u_lane.lead_count3[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                     0.145    7.472   clock reconvergence pessimism
                    -0.345    7.127   library setup time
                             -0.317   slack (VIOLATED)

Variability index:

.. code-block:: text

   Startpoint: u_part1/u_vi.sum_operand[1]$_DFF_PP0_
            0.062    0.000    2.128 ^ u_part1/u_vi.sum_operand[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   0.035    0.132    0.465    2.593 v u_part1/u_vi.sum_operand[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.004    0.084    0.179    7.454 v u_part1/_27983_/Y (sg13g2_xnor2_1)
                              7.454   data arrival time
            0.058    0.000    7.518 ^ u_part1/u_vi.sum_square[39]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                     0.169    7.497   clock reconvergence pessimism
                    -0.351    7.146   library setup time
                             -0.308   slack (VIOLATED)

Line buffer:

.. code-block:: text

            0.060    0.000    1.702 ^ u_part0/u_line_buffer.g_sram[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.007    0.073    5.430    7.132 ^ u_part0/u_line_buffer.g_sram[0].u_sram.u_macro/A_DOUT[14] (RM_IHPSG13_1P_256x32_c2_bm_bist)
            0.055    0.000    7.132 ^ u_part0/u_line_buffer.read_data[14]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
            0.067    0.000    7.578 ^ u_part0/u_line_buffer.read_data[14]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                    -0.321    7.234   library setup time
                              0.102   slack (MET)

Hit FIFO:

.. code-block:: text

            0.064    0.001    2.124 ^ u_part3/g_lane[2].u_lane.cut_q[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.060    0.386    0.604    2.728 ^ u_part3/g_lane[2].u_lane.cut_q[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.006    0.139    0.261    6.929 ^ u_part3/_28174_/X (sg13g2_xor2_1)
            0.061    0.001    7.493 ^ u_part3/u_hit_fifo.stored[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                    -0.351    7.095   library setup time
                              0.166   slack (MET)

Queue:

.. code-block:: text

            0.102    0.000    1.703 ^ u_det_queue.u_bank0.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
   0.007    0.072    5.579    7.283 ^ u_det_queue.u_bank0.u_macro/A_DOUT[33] (RM_IHPSG13_1P_256x48_c2_bm_bist)
            0.054    0.000    7.283 ^ u_det_queue.bank0_read_q[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            0.073    0.000    7.676 ^ u_det_queue.bank0_read_q[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                    -0.190    7.486   clock uncertainty
                     0.106    7.592   clock reconvergence pessimism
                    -0.320    7.272   library setup time
                             -0.010   slack (VIOLATED)

Top ports:

.. code-block:: text

            0.064    0.000    1.989 ^ u_line_dealer.west_data[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                     4.160    6.149 v input external delay
   0.005    0.041    0.108    6.268 v input1565/X (sg13g2_buf_1)
   0.008    0.081    0.651    6.919 v hold2362/X (sg13g2_dlygate4sd3_1)
            0.081    0.000    6.919 v u_mag_input.port_data_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            0.061    0.000    7.390 ^ u_mag_input.port_data_q[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                    -0.349    6.851   library setup time
                             -0.068   slack (VIOLATED)

Partition interface (a lockup latch, timed in func against the falling edge):

.. code-block:: text

   0.010    0.090    0.356    2.507 ^ u_part2/g_lane[3].u_lane.seed_high_q[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
            0.059    0.002    3.299 ^ g_chain[2].u_lockup_part2.u_latch/D (sg13g2_dllrq_1)
                     2.857    2.857   clock clk (fall edge)
            0.062    0.000    3.649 v g_chain[2].u_lockup_part2.u_latch/GATE_N (sg13g2_dllrq_1)
                     0.000    3.529   time borrowed from endpoint
                              0.230   slack (MET)

Clock-gate enables:

.. code-block:: text

   0.060    0.386    0.604    2.753 ^ u_part1/g_lane[2].u_lane.cut_q[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.019    0.321    0.346    6.677 ^ u_part1/_20745_/Y (sg13g2_o21ai_1)
            0.321    0.001    6.677 ^ u_part1/u_hit_fifo.g_store[3].u_cg_store.u_icg/GATE (sg13g2_slgcp_1)
            0.058    0.000    7.025 ^ u_part1/u_hit_fifo.g_store[3].u_cg_store.u_icg/CLK (sg13g2_slgcp_1)
                    -0.223    6.756   library setup time
                              0.079   slack (MET)

Hold at the fast corner
-----------------------

Hold does not depend on the period, and the figures are those of R68. In the flat design 12
endpoints are under 0.05 ns, the same in all four modes. They are the top's collector taking the
magnitude input's line count (class "other", unit ``u_hit_collector``), straight from Q to D:

=======================  ==========  =========  =====  ===========  =================  ==================  =========  =========
class                    worst (ns)  endpoints  depth  launch (ns)  launch clock (ns)  capture clock (ns)  skew (ns)  CRPR (ns)
=======================  ==========  =========  =====  ===========  =================  ==================  =========  =========
other (u_hit_collector)  0.041       12         0      0.139        0.679              0.874               0.195      -0.049
=======================  ==========  =========  =====  ===========  =================  ==================  =========  =========

.. code-block:: text

            0.020    0.000    0.679 ^ u_mag_input.cmd_lines[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.012    0.038    0.139    0.818 v u_mag_input.cmd_lines[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
            0.038    0.000    0.818 v u_hit_collector.info_q[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            0.022    0.000    0.874 ^ u_hit_collector.info_q[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                    -0.099    0.777   library hold time
                              0.041   slack (MET)

The partition alone has no hold path under 0.05 ns in any mode (worst +0.123 ns).

Placed estimate
---------------

==============  ==================  ========  ========  =======  ============================================================================================
level           SRAM clock advance  WNS (ns)  TNS (ns)  failing  worst paths
==============  ==================  ========  ========  =======  ============================================================================================
cfar_partition  0.35 ns             -0.296    -14.781   102      lane 1 ``pivot3[3]`` to ``lead_count3[2]``, then lanes and ``u_vi.sum_square``
cfar_partition  none                -0.296    -41.475   230      as above, with the line buffer's SRAM reads added
dill_cfar       none                -0.405    -34.208   100      core reset to ``u_part1/rst_n`` and ``u_part3/rst_n`` (-0.405, -0.374), queue reads (-0.344)
==============  ==================  ========  ========  =======  ============================================================================================

The partition's placement stage has assumed the tree's 0.35 ns SRAM clock advance since
0a0e721. Release 1.2 was placed without that advance, so the estimate is given both ways
(``SRAM_CLOCK_ADVANCE=0`` for the second row). The top's placement stage assumes no advance,
which is why its queue reads miss by 0.34 ns here. The top's partitions are timed by release 1.2's slow view, which asks 4.02 ns of
setup on ``rst_n``:

.. code-block:: text

   0.231    0.004    1.126 ^ u_part1/rst_n (cfar_partition)
            0.000    5.714    5.714   clock clk (rise edge)
                    -4.019    0.721   library setup time
                             -0.405   slack (VIOLATED)

The stand-alone ``openroad`` on the path could not read either placement database (database
schema revision 0.139 against its 0.129). The script therefore ran in the layout tool's own
session, which holds the same commands.

What this decides
-----------------

- Lanes. The cause is logic depth. The first cycle of a pass compares every cell with a pivot and
  counts, and here that is a chain of 14 ``a221oi`` cells from the pivot register followed by 11
  cells of the count, 4.77 ns of cells with 5 ps of wire. On top of that the pivot bank's gate
  and subtree launch 0.355 ns after the counts' clock arrives, of which CRPR returns 0.145 ns.
  Placement and routing have no wire left to recover. A third cycle per pass would make the
  worst selection 9 x 3 + 2 = 29 cycles against the slot of 20 (Dill-CFAR design specification,
  Selection by seeded passes), so the pass must stay at two cycles. The compare and the count must
  therefore become shallower (a parallel compare in place of the chain), and the pivot bank's
  clock can be brought to the counts'. A change to the pass's logic is reviewed before it is made.
- Variability index. The cause is logic depth in the sum of squares (``sum_operand`` to
  ``sum_square``, 25 cells, 4.86 ns) and the scaled sum, with a 0.324 ns late launch. It needs
  the same kind of fix, for example one more pipeline stage in the variability-index unit if its
  schedule allows it.
- Queue. The cause is the 256x48 SRAM's clock to output (5.58 ns derated). Its read register has
  no logic in front, and its clock is 0.259 ns later than the SRAM's. A larger advance is not
  available, because the skew limit per domain holds it to about 0.35 ns (design review table,
  S5). The read path itself must change, for example a read register clocked later within the
  skew limit or a read that is allowed two cycles.
- Line buffer. The cause is the 256x32 SRAM's clock to output (5.43 ns). It passes by 0.102 ns
  because of a 0.162 to 0.261 ns advance. It is not failing, but it has no margin for a slower
  tree.
- Top ports. The cause is the magnitude input's budget. The constraints keep 4.16 ns of input
  delay (65% of 6.4 ns), counted from a reference register 0.31 ns later than the capture
  register, and the input carries a 0.65 ns hold delay cell. Three endpoints fail by up to
  0.068 ns. The Dill-CFAR interface specification (Timing budgets) gives "4.16 ns on ``clk``
  (65%)", and the two agree only at 6.4 ns. Whether the budget stays at 4.16 ns or becomes 65% of
  5.714 ns (3.714 ns) must be settled there before the port is changed.
- Partition interface. In the flat design the core reset into the partitions meets recovery by
  3.77 ns. Sign-off's four ``rst_n`` misses, and the placed top's, come from release 1.2's timing
  view and its 4.02 ns setup arc on ``rst_n``. The view must be written again at 5.714 ns. The
  view's minimum period of 6.032 ns is real: it is the lanes' path above. The lockup-latch path
  (+0.230 ns) may borrow up to 2.836 ns and is not a concern.
- Hit FIFO and clock-gate enables. Both pass (+0.166 and +0.079 ns) on 20 to 21 logic cells from
  the lanes' ``cut_q``. The gate's own early clock (0.839 ns before the launch) costs the enable.
  These paths become failures if the lanes' fix lengthens ``cut_q``'s fan-out.
- Crossings, BIST, and the partition's own ports have at least 0.25 ns of margin. Hold closes at
  +0.041 ns in the top's collector, unchanged from release 1.2.

Not checked. The typical corner was not part of the record's runs. The record's parasitics are the
flow's nominal SPEF, while sign-off extracts its own for each corner, and the resulting
0.047 ns gap at the partition's worst path was not explained. The placed estimates cover func
only, and the top's estimate rests on the partition's release 1.2 view. The JSON reader of
``timing_record.tcl`` stopped on its first flat run, on a timer warning in the report file and on
the ``hier_pins`` lists of points at partition pins. Both are now read, and every other line
still stops the run. ``tests/timing_record/bad_inputs.py`` shows the classifier failing on a
missing column, an unparsable number, an unknown unit and an unknown mode, and the timing script
failing on a missing SPEF.
