R46 to R54: status bit 23 as a metal-only ECO (release 1.1)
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

The round (R46, R51)
--------------------

The round touched 29 nets and rerouted them; the router also moved the wires of eight neighbour
nets, so 37 nets differ from the start (``scripts/net_lengths.py --start``). It placed nothing,
restored all 35,479 fill cells where they were, and left no router, DRC or antenna violation and
no unrouted net. The round's own check found no cell of the start added, removed, moved or
resized. Equivalence of the round's netlist with the changed RTL passed (exit 0). R46 was the
first round, with the RTL part of the patch only; R51 repeated it from the whole patch with the
same DEF (sha256 ``033f6092``), and so did the clean checkout of R53.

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

The 37 nets that differ from the start are the 29 that the round touched: the seven new nets
(``eco_net_8879`` to ``eco_net_8885``), ``u_det_queue.full_q``, the selects ``net1463``,
``net1218`` and ``_02535_``, the old and gate's ``_03982_``, the clock leaves
``clknet_leaf_118__00412_``, ``clknet_leaf_106__00412_`` and ``clknet_leaf_9__00441_``, the resets
``net2893`` and ``net2895``, the scan enables ``net301``, ``net365`` and ``net2556``, the chain nets
``u_hit_collector.slot_data_q[130]``, ``u_bist_control.tap_fail[7]`` and
``u_config_ring.ring_q[3]``, and the tie nets of clusters 4 to 7; and eight neighbours whose wires
the router moved with the same pins (``_00220_``, ``_00232_``, ``_00265_``, ``net2332``,
``net2360``, ``net963``, ``u_hit_collector.hits_q[0][9]`` and
``u_hit_collector.slot_data_q[136]``), each within 2 um of its old length.

Timing of the new paths
-----------------------

Flat timing of both levels' routed netlists with the ECO's parasitics (``make
eco-own-checks-dill_cfar``, R52, with the paths of ``eco/dill_cfar/new_paths.txt``), worst slack in
ns:

======================= ============== ============== ============== ==============
path                    func slow      func fast      capture slow   capture fast
                        setup / hold   setup / hold   setup / hold   setup / hold
======================= ============== ============== ============== ==============
full to sticky          4.950 / 0.844  5.698 / 0.313  8.550 / 0.844  9.298 / 0.313
sticky to held          5.010 / 0.826  5.722 / 0.309  8.610 / 0.826  9.322 / 0.309
held to ring copy       5.186 / --     5.910 / --     8.757 / 0.519  9.370 / 0.188
ring copy to ring       18.561 / 0.937 19.303 / 0.352 8.561 / 0.937  9.303 / 0.352
======================= ============== ============== ============== ==============

Bist equals func, and shift has 38 to 39 ns of setup with the same holds as capture. In func
and bist the held bit crosses from ``clk`` to ``ring_clk`` under the constraints' 6.4 ns bound
with no hold check, as bits 0 to 22 do. The scan links into and out of the new flops have at
least 0.170 ns of hold at the fast corner.

The endpoints of the start that the patch rewired or loaded, before (release 1.0.1, the same list
by ``make flat-timing FLAT_PATHS=eco/dill_cfar/new_paths.txt`` on the repository's own layout) and
after (R52):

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

Sign-off and own checks
-----------------------

R47 was the first sign-off of the ECO in its copy, with the RTL part of the patch and the old
bench. It failed where it should: the ``random`` run fills the queue under Verilator, so the old
bench read bit 23 set where it expected 0 (``ring status 0000800814, expected 0000000814``), which
also failed coverage, mutants and the netlist runs; the views had not been built; and the
partition's passing run predated the changed top RTL, which its bench reads. The bench now predicts
bit 23 (design review Q1), ``make eco-signoff-dill_cfar`` builds the copy's views and runs the
partition's sign-off again in the copy, and R50 ran the patched bench, coverage and mutants, with
seven changes planted by hand in the new logic (``runs/mutants.rst``).

R51 is ``make eco-change-dill_cfar`` and ``make eco-signoff-dill_cfar ECO_SIGNOFF_ARGS=--record``
in the repository at c31ba91: the partition SIGNOFF PASS (29 checks) and the ECO SIGNOFF PASS (32
checks, lock and record not applicable, the record's figures written), with these lines::

    PASS  frozen       5 of 5 items passed, 57 s
    PASS  crossings    12 of 12 items passed, 46 s
    PASS  rebuilt      20 of 20 items passed, 2 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1390 s
    figures: ... power_mw=184.75 period_ns=6.4 setup_slack_ns=0.45805 hold_slack_ns=0.10397
    SIGNOFF PASS dill_cfar_eco: 32 passed; not applicable: lock, record

The frozen check against release 1.0.1's routed DEF found ``base_layers``, ports, pins, pin order
and outline unchanged, with 0 cells added, removed, resized or moved and 37 nets rerouted; the
goals of no cell added, removed or moved passed. The status word's qualified crossing now counts 24
paths. The record's figures equal R47's, which ``runs/signoff.csv`` holds as ``dill_cfar_eco``.

R52 is ``make eco-own-checks-dill_cfar`` on R51's copy. Scan: every chain traced as the chain file
and the STIL file give it, top segments of 190 and 191 flops, full chains of 2,450 to 2,455 cells
with four lockup latches each, 1,525 top scan flops each on one chain (the three spares among
them); the shift simulation from the STIL file compared 40,285 bits with no mismatch. Flat timing
met every mode at both corners (setup +0.179 ns, hold +0.060 ns, hierarchy skew 0.521 ns, as in
release 1.0.1). Flat IR at 1.25 times the sign-off power: func VDD 0.890% and VSS 0.860%, shift
1.672% and 1.493% (release 1.0.1: 0.890%, 0.859%, 1.671%, 1.492%).

=============================== ============== ============== =========================
figure                          1.0.1          1.1            run
=============================== ============== ============== =========================
setup slack, sign-off (ns)      +0.458         +0.458         R33, R51
hold slack, sign-off (ns)       +0.104         +0.104         R33, R51
power (mW)                      184.73         184.75         R33, R51
wire length (um)                729,834        731,576        R33, R51
cells added / removed / moved   --             0 / 0 / 0      R51
nets rerouted                   --             37             R51
full scan chains (cells)        2,450 to 2,455 2,450 to 2,455 R35, R52
shift simulation (bits)         40,282         40,285         R35, R52
flat IR, shift VDD              1.671%         1.672%         R35, R52
=============================== ============== ============== =========================

The views of release 1.1 were written by ``make views`` in the copy (R48), committed in
``eco/dill_cfar/views/`` and judged equal by R51's rebuilt check. Every port figure of both Liberty
views asks at least what the flat design needs, within 1 ps, at all three corners.

Clean checkout
--------------

R53 cloned the repository at 69633f9 into a fresh folder with a plain build folder and ran, with an
empty HOME, ``make eco-change-dill_cfar`` and ``make eco-signoff-dill_cfar
ECO_SIGNOFF_ARGS=--release`` (68 minutes, exit 0). Both levels were laid out again to release
1.0.1's DEFs (the top's ``7_eco.def`` sha256 ``09ddcbd5``), the change was routed to the same DEF as
R51 (``033f6092``) and proved equal to the changed RTL, and both sign-offs passed under the release
bars::

    SIGNOFF PASS cfar_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dill_cfar_eco: 33 passed; not applicable: lock

Lock is not applicable in a clean clone, as in R42. The first attempt at this run found that git,
applying the patch inside a plain build folder, took the clone's own work tree for the copy's and
skipped every file with exit 0; the copy then held release 1.0.1's RTL and the equivalence failed
on ``ring_out``. ``scripts/eco_copy.sh`` now keeps git inside the copy and fails on any skipped
file (69633f9). The own checks of that first try of the recipe still ran the scan check's bad
inputs, which need the start's stitched netlist; after fast-forwarding the clone to 73f6710 (own
checks and documents only), ``make eco-own-checks-dill_cfar`` passed on R53's copy with the same
figures as R52. ``make check`` on another clean clone, at 64a420b, passed its 19 steps in 34
minutes (R54).

Not checked
-----------

- The torn copy that a ``ring_clk`` stopped across a core reset can give (design review Q5) has no
  test that can show it at zero delay. Release 1.1 makes it a rule for the host.
- The three new flops add one sink each to three clock leaves; sign-off's clocks check and flat
  timing judge the trees with them, and no tree was built again.
