R103: sign-off of release 2.1 under the release bars
===================================================

Excerpt of ``make release`` on a clean clone of commit c2851bc with an empty build folder and an empty
HOME. The layouts came out equal to R75's partition (DEF MD5 260a5ae3) and R96's top (7_eco DEF MD5
3c356dd8). One line a check, as the sign-off command printed them, and its figures line; notes and
items are left out.

cfar_partition::

    N/A   lock         (no locked files beside the clone; signoff lock passes in the project's checkout)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  placement    3 of 3 items passed, 291 s
    PASS  grid         7 of 7 items passed, 389 s
    PASS  crossings    6 of 6 items passed, 487 s
    PASS  lvs          10 of 10 items passed, 504 s
    PASS  antenna      1 of 1 items passed, 676 s
    PASS  routing      6 of 6 items passed, 777 s
    PASS  macros       7 of 7 items passed, 1024 s
    PASS  parasitics   3 of 3 items passed, 1081 s
    PASS  corners      18 of 18 items passed, 1082 s
    PASS  electrical   37 of 37 items passed, 1082 s
    PASS  slack        84 of 84 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  bench        15 of 15 items passed, 1193 s
    PASS  rtl          7 of 7 items passed, 1294 s
    PASS  exceptions   3 of 3 items passed, 1324 s
    PASS  constrained  33 of 33 items passed, 1324 s
    PASS  clocks       20 of 20 items passed, 1324 s
    PASS  sdc          38 of 38 items passed, 1324 s
    PASS  power        3 of 3 items passed, 1479 s
    PASS  coverage     3 of 3 items passed, 1499 s
    PASS  ir           2 of 2 items passed, 1533 s
    PASS  gatesim      24 of 24 items passed, 1842 s
    PASS  mutants      2 of 2 items passed, 2228 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=3.2768e+05 bench_cycles=3.72e+05 synth_cells=25812 die_area_um2=1.2405e+06 core_area_um2=1.2216e+06 cell_area_um2=5.6329e+05 wire_length_um=1.8096e+06 power_mw=17.616 period_ns=5.714 setup_slack_ns=0.081537 hold_slack_ns=0.12275 timed_endpoints=60735 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS cfar_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

dill_cfar::

    PASS views check_bad: the good view passes
    PASS views check_bad: the writer's model before calibration fails: FAIL view_check func_bist/slow: 346 arcs ask less than the flat design needs, report /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/the_writers_model_before_calibration.csv
    PASS views check_bad: an input 2 ps optimistic fails: FAIL view_check func_bist/slow: 1 arcs ask less than the flat design needs, report /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/an_input_2_ps_optimistic.csv
    PASS views check_bad: an output the view leaves untimed fails: FAIL view_check func_bist/slow: 1 arcs ask less than the flat design needs, report /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/an_output_the_view_leaves_untimed.csv
    PASS views check_bad: an unparsed figure fails: FAIL view_check compare: /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/unparsed.csv:3: unparsed value 1.2x
    PASS views check_bad: a run without its header fails: FAIL view_check compare: /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/headless.csv: no view_ports header
    PASS views check_bad: a run that lost its last ports fails: FAIL view_check compare: /var/cache/dill-cfar/rel21/build/views/work/ports/flat_func_slow.csv and /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/short.csv time different ports: [('scan_out[0]', 'fall', 'early'), ('scan_out[0]', 'fall', 'late'), ('scan_out[0]', 'rise', 'early')]
    PASS views check_bad: a model with an unbalanced brace fails: FAIL view_check calibrate: /var/cache/dill-cfar/rel21/build/views/work/ports/bad_inputs/broken.lib: unbalanced braces at the end
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked files beside the clone; signoff lock passes in the project's checkout)
    PASS  size         2 of 2 items passed, 1 s
    PASS  rebuilt      20 of 20 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 4 s
    PASS  antenna      1 of 1 items passed, 15 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  crossings    11 of 11 items passed, 159 s
    PASS  grid         7 of 7 items passed, 324 s
    PASS  lvs          11 of 11 items passed, 487 s
    PASS  parasitics   3 of 3 items passed, 710 s
    PASS  corners      18 of 18 items passed, 710 s
    PASS  electrical   37 of 37 items passed, 710 s
    PASS  slack        84 of 84 items passed, 711 s
    PASS  routing      6 of 6 items passed, 719 s
    PASS  macros       11 of 11 items passed, 814 s
    PASS  coverage     3 of 3 items passed, 815 s
    PASS  rtl          6 of 6 items passed, 828 s
    PASS  bench        17 of 17 items passed, 836 s
    PASS  constrained  33 of 33 items passed, 857 s
    PASS  clocks       38 of 38 items passed, 857 s
    PASS  sdc          40 of 40 items passed, 857 s
    PASS  exceptions   3 of 3 items passed, 857 s
    PASS  power        5 of 5 items passed, 865 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  drc          3 of 3 items passed, 933 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1573 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 167 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=3.2768e+05 bench_cycles=3.72e+05 synth_cells=4267 die_area_um2=6.0097e+06 core_area_um2=7.5966e+05 cell_area_um2=1.5623e+05 wire_length_um=7.2156e+05 power_mw=78.393 period_ns=5.714 setup_slack_ns=0.17425 hold_slack_ns=0.074639 timed_endpoints=18715 exceptions=35 excepted_endpoints=564 max_delays_ns=15.714
    SIGNOFF PASS dill_cfar: 32 passed; not applicable: lock, frozen
