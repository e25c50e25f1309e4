R07: first whole sign-off of the partition
==========================================

The whole sign-off ran on the R06 layout with the configuration of commit 327f5fb (38 minutes
on 4 cores). 27 checks passed, among them slack in all four modes at both corners, drc, lvs,
antenna, ir, gatesim, coverage and mutants. Two failed:

::

    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 44 ports meet logic with no buffer or pad between: bist_mode,
            bist_run, hit_ready, line_close, line_data[10] and 39 more
    ERROR record       runs/signoff.csv has no row for cfar_partition
    figures: setup_slack_ns=0.44236 hold_slack_ns=0.070251 power_mw=43.45 synth_cells=33659

The placement stage now buffers every port before design repair, with the case analysis on
``scan_mode`` and ``scan_en`` lifted for that step (commit 40bc254). The rerouted partition
(R08) keeps its timing (WNS +0.235 ns, hold +0.070 ns), and ``--only electrical`` then passed
37 of 37. The record row is written by the next whole run with ``--record``.

An earlier attempt stopped at once, because sign-off read the flow platform's technology LEF,
whose generated TopVia1 rule has another name than the kit's, which the layout uses. Both
configurations now name the kit's technology and cell LEFs under ``[platform]``.
