R24 to R26: the first ECO rounds
================================

The top signed off in R17 with +0.106 ns of setup, all of it on the reset that the top sends to
the four partitions. R24 is a timing round at the top that takes that path back to +0.181 ns,
R25 an empty round on the partition, and R26 a test of the functional-change mechanism with a
scratch change that was not committed.

R24: the partitions' reset at the top
-------------------------------------

Sign-off's four worst setup paths in R17, functional mode at the slow corner, all start at the
datapath reset synchronizer and end at a partition's ``rst_n``:

::

    Endpoint: u_part2 (rising edge-triggered flip-flop clocked by clk)
    1.2886 ^ u_reset_datapath.sync_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.3216    1.6102 ^ u_reset_datapath.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.0538    1.6640 v _04924_/Y (sg13g2_inv_2)
    0.2942    1.9582 v _04925_/X (sg13g2_mux2_2)        31.9 fF
    0.1318    2.0899 ^ rebuffer2313/Y (sg13g2_inv_4)
    7.1450 ^ u_part2/clk (cfar_partition)
    -4.7466    2.2084   library setup time
    0.1065   slack (MET)

What limits the path is the partition's own reset tree: its timing view puts a setup time of
4.73 to 4.75 ns on ``rst_n``, which leaves the top about 2.2 ns after the launch edge. The
synchronizer already hangs on the early reset branch of the top's clock tree, 0.27 ns ahead of
the mean, and the port registers' offset limit keeps it from moving earlier. Of what remains, the
largest share is the scan-mode reset mux ``_04925_`` (0.29 ns), which drives both partition reset
inverters: ``rebuffer2313`` (``sg13g2_inv_4``, ``u_part0`` and ``u_part2``) and ``_04926_``
(``sg13g2_inv_8``, ``u_part1``, ``u_part3`` and three resets of the top). Their inputs are 36 fF
of its 37 fF load.

We tried each size of the cells on the path on the extracted routes. A smaller ``_04926_`` gained
20 ps at ``u_part0`` and ``u_part2`` and lost it at the other two, and every other size lost. A
copy of the mux beside it that drives ``rebuffer2313`` alone splits the load, and gained 90 ps on
the estimate. That is the one edit of ``eco/dill_cfar/edits.tcl``:

::

    eco_clone _04925_ {rebuffer2313/A} eco_reset_mux

``make 7_eco-dill_cfar`` at commit 5a6db1c placed the clone in the place of two filler cells,
routed five nets again and left no router, DRC or antenna violation. ``make equiv-eco-dill_cfar``
proved ``7_eco.v`` equal to the RTL. ``signoff run signoff/dill_cfar.toml --only
slack,electrical,frozen --out build/signoff/eco_r22`` passed all three:

::

    PASS  frozen       7 of 7 items passed, 16 s
    PASS  electrical   37 of 37 items passed, 36 s
    PASS  slack        84 of 84 items passed, 36 s
    figures: period_ns=6.4 setup_slack_ns=0.18088 hold_slack_ns=0.071694

=================================== ============ ============
figure (sign-off)                   R17          R24
=================================== ============ ============
setup slack, func and bist (ns)     +0.106       +0.181
u_part0 / u_part1 rst_n (ns)        0.108 / 0.149 0.187 / 0.181
u_part2 / u_part3 rst_n (ns)        0.107 / 0.152 0.186 / 0.184
next worst path (ns)                0.521        0.521
hold slack (ns)                     +0.072       +0.072
cells added, moved                  (start)      1, 0
nets rerouted                       (start)      6
=================================== ============ ============

At commit bfc3430 the stage wrote the same netlist and, but for the restored filler cells'
source attribute, the same DEF, and the same three checks gave the same figures
(``build/signoff/eco_r22_final``). The stage's own timing reads these paths 57 to 70 ps worse
than sign-off (+0.037 before and +0.124 after), so it errs on the safe side. The next path, inside the queue's memory test, is
0.52 ns from the limit, so further rounds on the reset would gain little.

``--only placement,routing,antenna,structure,equiv,grid,crossings,clocks`` passed on the same
layout (``build/signoff/eco_r22_layout``). Its drc, lvs, power and ir could not run there for want
of the partition's sign-off report, and were run again with a link to the R15 report
(``build/signoff/eco_r22_decks``). Power passed. LVS passed 11 of its 12 items and failed the
partition's, because that report names the partition's GDS in the main build and not this
worktree's copy of it:

::

    ERROR lvs          11 of 12 items passed, 2076 s
            error inside/cfar_partition: nothing shows that this macro is clean: give its SPICE
            as netlist, or give its gds and sign that off first

DRC was stopped after 70 minutes without a verdict, so the decks have not judged the round's
layout. The router's own check found no violation after fill. The whole sign-off of the top on
``7_eco``, after the partition's own in the same build, has not been run. It is the next step, and
``make signoff`` now makes it.

R25: an empty round on the partition
------------------------------------

``make 7_eco-cfar_partition`` with the empty ``eco/cfar_partition/edits.tcl`` changed no cell and
no net, put all 44,166 filler cells back and left no violation. At commit bfc3430 its DEF equals
``6_final.def`` line for line, and its netlist ``6_final.v``. The timing of start and result
matched in every scene (+0.163 ns setup, +0.041 ns hold on the stage's extraction), and
``make equiv-eco-cfar_partition`` proved ``7_eco.v`` equal to the RTL in 7 s. The partition's
sign-off still reads ``6_final``.

R26: the functional-change mechanism
------------------------------------

A scratch patch changed one line of the top's detection output (``det_tlast`` taken from bits 47
and 46 of the record instead of bit 47 alone) and was run at commit 67e86c5 with
``make eco-change-dill_cfar ECO_CHANGE=<scratch patch>`` and ``make eco-signoff-dill_cfar
ECO_SIGNOFF_ARGS="--only slack,electrical,frozen,equiv,structure,placement,routing,antenna,clocks"``.
The patch is not committed.

::

    eco_patch: build/dill_cfar/eco_patch.tcl: 1 changed inputs, 38 cells of logic, 0 registers
    added, 0 removed; 3 inputs that the update rebuilt compute the same function and are left alone
    eco_patch: changed u_det_output.det_tlast$_DFFE_PP0P_/D
    edit patch 38 new_cells 0 on_spares 38 placed 3 fanout_buffers

Synthesis of the changed RTL restructured logic across the whole top, so a structural comparison
of the two netlists had flagged 1,221 register inputs. The router's netlist update, with the new
gates renamed, and the truth-table test of small cones leave the one input that the change
reaches. The round placed the 38 cells of the patch and three fanout buffers, routed 61 nets again
and left no violation. ``equiv-eco`` proved the result equal to the changed RTL in 7 s, and the
sign-off run passed every check that it ran:

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed, 204 s
    PASS  clocks       38 of 38 items passed, 240 s
    figures: ... setup_slack_ns=0.18078 hold_slack_ns=0.072077

Four faults were found on the way and mended before that run. The first round put 12 register
outputs past the fanout limit of eight, which failed the run record of the timing session.
``repair_design`` after the edits mended that, but it also resized a buffer of the top that
sign-off had passed, so the patch now buffers only its own loads. The equivalence ended undecided
after three minutes with the synthesis stages of either netlist as hints, and now runs without
them. A sign-off run failed ``port_buffers``, because the patch had joined ``det_tready`` to a new
gate ahead of the port's input buffer, and the patch now reads input ports behind their buffers.

A separate session put five spare cells beside the register and applied the same patch: five of
the 38 cells took spares of their master and the other 33 were placed. Spare cells are not in the
layouts yet, so no round with them has been routed. Not run on the change: the bench, gate-level
simulation, rtl, crossings, drc, lvs, power and ir.
