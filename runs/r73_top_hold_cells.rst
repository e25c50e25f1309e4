R73: where the top's hold cells go in release 1.2
=================================================

Release 1.2's top (R66 with its ECO round) holds 282 hold cells, 2,977.4 um2 or 1.965% of its
cell area against the specification's limit of 2%. Release 2.0 must bring that back to 1.6% or
less, so we looked at which paths carry the cells and why, before the flow changes.

How it was run
--------------

``scripts/hold_cells.py`` (commit d58302c) reads the final top netlist and takes the same hold
cells as the hold area check: hold repair's ``hold<N>`` buffers and every delay cell. It follows
each chain of them from the first cell that a non-hold cell or port drives, times the worst hold
path through the chain in each mode and corner with ``scripts/hold_cells.tcl``, and classes the
chain by that path's start and end. The chain's own delay is taken off the slack to estimate the
slack without it. Each cell is also given the first stage DEF that holds it under its name and
master, so a buffer resized at the route stage counts there.

The design was timed flat, as the flat timing check does it: both levels' final netlists,
the partition's parasitics on every copy, the top's ``7_eco.spef``, and release 1.2's
constraints of commit e0b0997 (6.4 ns). All four modes ran at both corners, three timer sessions
at a time, about 70 s each, on a copy of release 1.2's build folder (``$BUILD``):

::

    scripts/hold_cells.py --netlist $BUILD/dill_cfar/7_eco.v --def $BUILD/dill_cfar/7_eco.def \
        --spef $BUILD/dill_cfar/7_eco.spef --partition-netlist $BUILD/cfar_partition/6_final.v \
        --partition-spef $BUILD/cfar_partition/5_route.spef --partition-views $BUILD/cfar_partition/abstract \
        --sdc-dir <constraints of e0b0997> --stage-def 3_place $BUILD/dill_cfar/3_place.def \
        --stage-def 4_cts $BUILD/dill_cfar/4_cts.def --stage-def 5_route $BUILD/dill_cfar/5_route.def
    NOTE hold_cells: 282 hold cells in 187 chains, flat model, modes func bist capture shift, corners fast slow
    PASS hold_cells: 282 hold cells in 187 chains, 2977.4 um2 = 1.965% of 151551.4 um2; every chain classified

No hold cell sits on a path to a lockup latch, a clock-gate enable, a reset pin or from a
partition output. With the cells in place the worst hold slack through any chain is +0.111 ns.

Groups
------

A cell is needed where its chain's slack without it is negative in some mode and corner. The
stage column counts cells first seen at placement, after the tree and at the route stage.

============================================ ===== ======== ====== ======= ====================== ====== ===========
start to end                                 cells area um2 share  of the  worst slack without    needed stage
                                                            (%)    1.965%  (ns, scene)            cells  P / T / R
============================================ ===== ======== ====== ======= ====================== ====== ===========
``u_hit_collector`` write data to queue SRAM  122  1,230.2  0.812  41.3%   -0.239 (capture slow)  29     0 / 20 / 102
``mag_*`` ports to ``u_mag_input``             35    571.5  0.377  19.2%   -0.052 (capture fast)  35     32 / 3 / 0
``u_det_queue`` to queue SRAM                  33    297.6  0.196  10.0%   -0.072 (func fast)     2      0 / 3 / 30
``u_bist_control`` to queue SRAM BIST pins     26    288.5  0.190   9.7%   -0.204 (func slow)     18     0 / 11 / 15
``scan_in`` to ``u_part3`` scan data           18    219.5  0.145   7.4%   -0.046 (shift fast)    11     0 / 10 / 8
``u_det_queue`` prefetch to ``u_det_output``   27    203.2  0.134   6.8%   +0.124 (func fast)     0      0 / 2 / 25
``u_mag_input`` to ``u_line_dealer``            8     58.1  0.038   2.0%   +0.073 (func fast)     0      0 / 8 / 0
11 other groups inside the top                 13    108.9  0.072   3.7%   +0.076 (func fast)     0      0 / 8 / 5
all                                           282  2,977.4  1.965  100%    -0.239                 95     32 / 65 / 185
============================================ ===== ======== ====== ======= ====================== ====== ===========

The other groups are register to register and scan data inside the top (``u_det_output``,
``u_config_ring``, ``u_jtag_tap``, ``u_line_dealer``, ``u_hit_collector``, and one cell each
behind ``u_reset_tap`` and ``u_reset_datapath``). The SRAM write-data cells are needed in
func, capture and shift but not in bist, and the BIST pins' cells in every mode, since those
pins are timed in every mode. The needed cells come to 95 cells, 1,300.9 um2 or 0.86% of the
cell area, and 0.99% if a 0.03 ns margin is kept.

Why the paths fail without them
-------------------------------

**Queue SRAM inputs (61% of the area).** The SRAMs' input hold time is 0.35 to 0.41 ns at the
fast corner. Their clock pins are 0.12 ns ahead of the write-data registers there (midway
arrivals 0.706 and 0.829 ns), but their branch leaves the trunk at the third level, so the 5%
derates on the unshared part take most of that back. The write-data path at the fast corner:

::

    0.773 ^ u_hit_collector.write_data[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.210 ^ hold2358/X (sg13g2_dlygate4sd3_1)
    1.281 ^ u_det_queue.u_bank1.u_macro/A_DIN[2] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.744 ^ u_det_queue.u_bank1.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.385   library hold time
    0.151   slack (MET)

Without the 0.270 ns delay cell this pin would miss by about 0.12 ns. Most SRAM-input cells
are not of this kind, though. 147 of the 181 were added or resized at the route stage, and 86
of those 147 still have 0.1 ns or more in hand without them. At global route the timer put the
SRAM clock pins about 0.08 ns later than the extraction does (bank 1's ``A_CLK`` at 0.831 ns
against 0.744 ns). Repair there added 21, 16, 59 and 92 buffers in turn against its 0.05 ns
margin, the first two without moving the worst endpoint, and 41 more in the next round, before
the extraction showed the hold slack 0.14 ns better than the last estimate:

::

    global_route func_fast hold_wns_ns -0.118
    repair_1 func_fast hold_wns_ns -0.069
    repair_2 func_fast hold_wns_ns -0.031
    extracted func_fast hold_wns_ns 0.109

**Magnitude ports (19%).** The ports' minimum input delay is 0 from the top registers' mean,
and the port registers sit at that mean, so the hold time and the 0.05 ns uncertainty must come
from the port's own wire and first cell. 32 of these cells are the ports' first cells, which
the port plan keeps at release 1.1's masters and places (``dlygate4sd3_1``) so that the LEF
matches 1.1's. Without their delay the ports miss by 0.05 ns at the fast corner.

**Scan inputs into ``u_part3`` (7%).** In shift the ``scan_in`` budget counts from the
``shift_clk3`` gate (0.237 ns at the fast corner), while the flops that the chains start on
are clocked 0.94 ns after the clock pin, behind the partition's own tree and bank gates. About
0.7 ns of delay is therefore needed between the port and the first flop, and it is split
between the wire, the top's cells and the partition's own input hold cells:

::

    30.237 ^ u_scan_clocking.u_gate_part3.u_icg/GCLK (sg13g2_slgcp_1)
    30.904 v hold2346/X (sg13g2_dlygate4sd3_1)
    31.121 v u_part3/hold5951/X (sg13g2_buf_1)
    30.938 ^ u_part3/u_window.cut_cell[9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     0.302   slack (MET)

**Gated branches inside the top (9%).** ``u_det_output``'s skid registers are clocked 0.20 ns
after ``u_det_queue``'s prefetch registers (0.949 against 0.752 ns), and ``u_line_dealer``'s
west registers 0.17 ns after ``u_mag_input``'s command registers. Without the cells both still
hold by 0.12 and 0.07 ns. They were added against the 0.1 ns margin after the tree and against
the global-route estimates.

The early-clocked reset registers and the lockup latches carry one cell and none. The partition
pins take none but the scan inputs.

What this decides
-----------------

These savings are estimates from the final layout's slack less each chain's delay, so they
leave out what a changed layout would move.

============================================================================ =============== ==========
flow change                                                                  cells, area     points
============================================================================ =============== ==========
No hold repair at global route, once on the extracted routes with 0.03 ns    145, 1,260 um2  -0.83
Margin of 0.1 ns after the tree at the SRAM inputs only, none elsewhere       24, 227 um2    up to -0.15
Queue SRAM branch tapped from the write-data registers' leaf net, less OCV    13, 183 um2    -0.12
``scan_in`` budget counted from the flops' clock in ``u_part3``             up to 11, 131    up to -0.09
============================================================================ =============== ==========

The first change alone would take the top from 1.965% to about 1.13%, within the 1.6% asked
for release 2.0. The second overlaps it where a chain had cells from both stages. The third
assumes about 0.04 ns more hold at the fast corner and 0.09 ns at the slow one, from the OCV on
some 0.2 ns more of shared tree. The fourth is a constraint change and needs the lead's
decision. The magnitude ports keep their 0.377% while their first cells follow release 1.1's
LEF. With every cell in place where it is needed and none elsewhere, the top would hold 0.86%.

Not checked
-----------

- The abstract model, in which the flow itself timed the partitions, was not run on the whole
  design. Only the scan-input group depends on it.
- The slack without a chain is its slack less its delay. The change in load and wire when a
  cell goes, and the other branches of a chain that splits, are left out.
- Only the final layout was timed. The tree stage's and global route's own timing was read
  from their logs and one report, not timed again.
- Nothing was run at the 5.714 ns constraints or at the typical corner, and the partition's own
  hold cells were not examined.
