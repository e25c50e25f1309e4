R15, R17 and R18: both levels signed off
========================================

With the partition's assertions armed at reset (commit 8094e0d) and the top's clock tree of
R13, the whole sign-off passed at both levels. The partition ran first (R15), because the top's
``levels`` check needs its passing run on the same GDS and RTL; the top followed (R17). Both
runs were recorded into ``runs/signoff.csv``.

::

    SIGNOFF PASS cfar_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: synth_cells=33659 core_area_um2=1.2216e+06 cell_area_um2=5.9363e+05 power_mw=43.309
             setup_slack_ns=0.38491 hold_slack_ns=0.1124 timed_endpoints=60387

    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  drc          3 of 3 items passed, 654 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dill_cfar: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: bench_frame_cycles=3.2768e+05 die_area_um2=6.0097e+06 power_mw=186.68
             setup_slack_ns=0.10647 hold_slack_ns=0.071694 timed_endpoints=17785

========================== =================== ===================
figure                     R14 (top on R10)    R17 (top on R13)
========================== =================== ===================
verdict                    FAIL                PASS
gatesim                    12 of 24            24 of 24
setup slack (ns)           +0.113              +0.106
hold slack (ns)            +0.096              +0.072
skew across hierarchy (ns) 0.862 (own check)   0.576 (flow)
========================== =================== ===================

The flat static IR check (R18) then read both levels' power from these runs and fed each rail
at its ten edge taps, at 1.25 times the power:

::

    PASS flat_ir func VDD: drop 0.901 % (10.81 mV of 1.20 V), limit 2.0 %
    PASS flat_ir func VSS: drop 0.917 % (11.01 mV of 1.20 V), limit 2.0 %
    PASS flat_ir shift VDD: drop 1.651 % (19.81 mV of 1.20 V), limit 2.0 %
    PASS flat_ir shift VSS: drop 1.605 % (19.26 mV of 1.20 V), limit 2.0 %

The shift case takes every register toggling once a 40 ns shift cycle, estimated through the
logic by the timer rather than simulated, and is scaled by 1.25 as well. The drops are judged
against the 1.2 V typical supply at which sign-off computes power; the worst, 19.8 mV, is also
under 2% of the slow corner's 1.08 V. Not checked: current density, dynamic and peak drop, and
the package above the taps.

These runs were made on layouts that ``make route`` built from the committed flow; one
``make signoff`` from a clean checkout, which repeats all of it, has not been run.
