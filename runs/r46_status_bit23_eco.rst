R46 to R52: status bit 23 as a metal-only ECO (release 1.1)
===========================================================

Release 1.1 adds status word bit 23, a sticky flag that the detection queue has held 512 records
since the core's reset. The base layers of release 1.0.1 stand as taped out, so the change is
built from the top's spare clusters and new wiring alone. The RTL, model, bench and specification
changes are the patch ``eco/dill_cfar/change.patch``, and the layout change is the hand-written
edit list ``eco/dill_cfar/change.tcl``. Both run in a copy of the repository
(``make eco-change-dill_cfar``, ``make eco-signoff-dill_cfar``), so the repository itself still
builds release 1.0.1.

The generated patch does not fit (R49)
--------------------------------------

The round's metal-only mode maps each cell of a patch onto a free spare of the same function
(NAND2, NOR2, inverter, buffer, MUX2, the scan flop, tie cells) and stops at the first cell that
no spare can take. The patch that the mechanism generates from the change's synthesis copies the
cones of the four reached inputs: 25 cells of 13 masters, among them two ``a22oi``, an ``or2``,
an ``or3``, a ``nand3``, a ``nand2b`` and a ``nor2b``. R49 (``make eco-change-dill_cfar`` with an
edit list that sources the generated patch) put the first two registers on spare flops and then
stopped::

    edit spare spare_0_flop sg13g2_sdfrbp_1 for u_config_ring.queue_held_q$_DFFE_PP0P_
    edit spare spare_1_flop sg13g2_sdfrbp_1 for u_config_ring.status_held_q[23]$_DFFE_PP_
    Error: 7_eco.tcl, 36 metal-only ECO: no free spare for eco_patch_0 (sg13g2_or2_1)

That is the stop the mode is meant to give, and it shows why the patch was written by hand. The
same run first failed earlier, because the netlist update's script looked for the flow one folder
too high since it moved under ``tools/eco``; that was fixed in 34ce98e.

The hand-written patch
----------------------

The top's ten clusters lie in one row along the spine at y = 1118.88 um, 202 um apart. The queue's
full flag is at x = 1714 um, the status logic around x = 1130 to 1250 um and the ring register's
bit 23 at x = 1005 um, so clusters 7 to 4 serve:

============== ================= ========= ===================================================
spare          cell              x (um)    use
============== ================= ========= ===================================================
spare_7_flop   sg13g2_sdfrbp_1   1546.08   sticky flag; core clock leaf 118, core reset net2893
spare_7_mux2   sg13g2_mux2_2     1540.80   flag or full: select ``full_q``, A1 the cluster's tie-high
spare_6_flop   sg13g2_sdfrbp_1   1344.48   held bit 23; core clock leaf 106, reset pin tied high
spare_6_mux2   sg13g2_mux2_2     1339.20   select the status capture (net1463), as bits 0 to 22
spare_5_flop   sg13g2_sdfrbp_1   1142.88   ring copy bit 23; ring clock leaf 9, ring reset net2895
spare_5_mux2   sg13g2_mux2_2     1137.60   select the ring's copy enable (net1218), as bits 0 to 22
spare_4_mux2   sg13g2_mux2_2     935.52    ring register bit 23: the copy on an update, else bit 24
============== ================= ========= ===================================================

Each select was taken from the net that already feeds the same and-or gate of bit 0, and each
reset and clock from a leaf of the right tree next to the cluster with at most seven loads, so no
net passes the fanout limit of eight. The old and gate in front of ``ring_q[23]`` stays and feeds
the new mux's shift input. Each flop joins a chain between two neighbours of its own clock tree:
``spare_7_flop`` after ``u_hit_collector.slot_data_q[130]`` on chain 5, ``spare_6_flop`` after
``u_bist_control.tap_fail[7]`` on chain 4, and ``spare_5_flop`` after ``u_config_ring.ring_q[3]``
on chain 3.

The round (R46, R50)
--------------------

The round touched 29 nets and rerouted them; the router also moved the wires of eight neighbour
nets, so 37 nets differ from the start (``scripts/net_lengths.py --start``). It placed nothing,
restored all 35,479 fill cells where they were, and left no router, DRC or antenna violation and
no unrouted net. The round's own check found no cell of the start added, removed, moved or
resized. Equivalence of the round's netlist with the changed RTL passed (exit 0). R46 was the
first round, with the RTL part of the patch only; R50 repeated it from the whole patch with the
same DEF (sha256 ``033f6092``).

The new wires, routed lengths from the DEF:

================================== ========== =========================================
net                                length     from, to
================================== ========== =========================================
``u_det_queue.full_q``             231 um     was 49 um; now also to spare_7_mux2
sticky flag (eco_net_8879)         239 um     spare_7_flop to spare_6_mux2, next scan cell
held bit 23 (eco_net_8881)         242 um     spare_6_flop to spare_5_mux2, next scan cell
ring copy bit 23 (eco_net_8883)    234 um     spare_5_flop to spare_4_mux2, next scan cell
spare_4_mux2 to ``ring_q[23]``     152 um     eco_net_8885
status capture (net1463)           266 um     was 177 um
ring copy enable (net1218)         136 um     was 110 um
inverted ``ring_update`` (_02535_) 293 um     was 135 um
old and gate output (_03982_)      171 um     was 17 um
================================== ========== =========================================

The longest is under 300 um, and every new path has several nanoseconds of setup slack at the
slow corner, so no spare buffer was needed on the spine.

Timing of the new paths
-----------------------

Flat timing of both levels' routed netlists with the ECO's parasitics (``make eco-own-checks``,
``eco/dill_cfar/new_paths.txt``), worst slack in ns:

======================= ============== ============== ============== ==============
path                    func slow      func fast      capture slow   capture fast
                        setup / hold   setup / hold   setup / hold   setup / hold
======================= ============== ============== ============== ==============
full to sticky          4.950 / 0.844  5.698 / 0.313  8.550 / 0.844  9.298 / 0.313
sticky to held          5.010 / 0.826  5.722 / 0.309  8.610 / 0.826  9.322 / 0.309
held to ring copy       5.186 / --     5.910 / --     8.757 / 0.519  9.370 / 0.188
ring copy to ring       18.561 / 0.937 19.303 / 0.352 8.561 / 0.937  9.303 / 0.352
======================= ============== ============== ============== ==============

Bist equals func, and shift has 33 to 39 ns of setup with the same holds as capture. In func
and bist the held bit crosses from ``clk`` to ``ring_clk`` under the constraints' 6.4 ns bound
with no hold check, as bits 0 to 22 do. The scan links into and out of the new flops have at
least 0.170 ns of hold at the fast corner.

The endpoints of the start that the patch rewired or loaded, before (release 1.0.1) and after:

=============================== ========================== ==========================
endpoint                        func slow setup / hold     func fast setup / hold
=============================== ========================== ==========================
``ring_q[23]`` data             10.057 / 0.653 to          11.086 / 0.240 to
                                9.488 / 0.937              10.856 / 0.352
held bit 22 (capture load)      3.072 / 0.714 to           4.899 / 0.264 to
                                3.071 / 0.714              4.898 / 0.264
``write_data[11]`` scan input   5.394 / 0.602 to           5.881 / 0.214 to
                                5.243 / 0.689              5.828 / 0.242
``tap_fail[15]`` scan input     5.462 / 0.537 to           5.909 / 0.190 to
                                5.200 / 0.721              5.813 / 0.253
``ring_q[7]`` scan input        19.021 / 0.502 to          19.490 / 0.176 to
                                18.858 / 0.677             19.433 / 0.238
=============================== ========================== ==========================

Picture
-------

.. figure:: ../doc/images/dill_cfar_eco_region.png
   :width: 100%

   The spine between x = 900 and 1780 um: clusters 4 to 7 and the queue's full flag highlighted,
   with the wires of their nets; other wiring hidden. Drawn from the ECO's DEF by
   ``scripts/eco_picture.tcl``.
