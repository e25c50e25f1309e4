R56: where release 1.1's power goes
===================================

Release 1.1 draws 42.72 mW in each partition and 184.75 mW at the top, four partitions included,
in the sign-off power run of R53 (the clean-checkout release run at 69633f9). Release 1.2 is to
take both to 80% by clock gating (Power, Clock-gating plan), so we split those figures
by group, unit and register bank to see which banks pay for a gate. The tables below are
written by ``scripts/power_breakdown.py`` from the two sign-off folders of R53
(``cfar_partition.full`` and ``dill_cfar_eco``), and every figure in them comes from R53.

What was measured
-----------------

Sign-off computes power per leaf instance at the typical corner (1.20 V, 25 C) with the routed
parasitics, on the activity of the bench's ``workload`` run on the final netlist: 371,955 cycles
of ``clk`` at 6.4 ns (2.38 ms, about 1.1 frames, the reset included), with ``ring_clk`` and
``tap_tck`` running at the top. The activity holds a toggle rate and a duty for every pin, and
comes from a run without cell delays, so glitches are left out. The script reads that power
table, the activity, the Verilog netlist of the final layout and the Liberty files named by the
power run, and sorts every instance into one group:

* Clock tree: every cell reached forward from a clock port before a clock pin (buffers and
  inverters, and at the top also the scan clock gates and the clock mux). Its internal power
  and its switching power, which is the wire and the clock pins of the flops it drives, are
  shown apart. The traced tree gives exactly the power run's ``clock_power_mw`` at both levels.
* Flops, clock pin: the internal power a flop draws from its clock pin in every cycle whatever its
  data. We take it from the flops whose D and Q never toggle in the workload (913 still
  ``sdfrbpq_1`` in the partition, 0.043 pJ a cycle, 6.70 uW at 156.25 MHz), capped at each
  flop's own internal power. The power model weighs the clock pin's energy by the flop's state,
  so a flop that sits half the time high draws only 5.07 uW even when it hardly toggles. The
  cap puts all of such a flop's internal power under the clock pin.
* Flops, data: the rest of the flops' internal power and their output switching.
* Hold feedback logic: the cells on the path from a flop's Q back to its own D, found in the
  netlist within three logic levels of D. The hold select is the literal that every hold needs,
  found by evaluating that logic from the Liberty functions, and its duty in the activity gives
  the share of cycles in which the flop holds. Where a hold needs several literals, the least
  likely one sets the load share, and the ``at most`` column gives the bound if they were
  independent. A flop toggles at most once a load, so its Q toggle rate is a lower bound on its
  load share, and the script raises the estimate to it where the select gives less (two bits of
  ``low``, eight of ``slot``). A bank without hold logic whose flops have no enable
  (``$_DFF_``) loads every cycle.
* Logic by unit: every other cell goes to the unit that most of its loads belong to, traced
  back from the flops and SRAMs, else to the unit of its drivers.
* SRAMs, spare clusters and leakage (all leakage is in its own row).

The gating saving of a bank of 8 flops or more is ``(1 - load share)`` times its flops' clock-pin
power, plus its hold feedback logic.

Groups
------

================================ ============= ===== ========== =====
group                            partition mW  %     top mW     %
================================ ============= ===== ========== =====
clock tree, internal                     1.987   4.7      1.825   1.0
clock tree, switching                    7.747  18.1      2.476   1.3
flops, clock pin                        27.046  63.3      9.021   4.9
flops, data                              0.726   1.7      0.123   0.1
hold feedback logic                      0.291   0.7      0.037   0.0
logic (all units)                        4.807  11.3      0.292   0.2
SRAMs                                    0.110   0.3      0.076   0.0
partitions (4 x 42.72)                      --    --    170.880  92.5
spares                                   0.000   0.0      0.016   0.0
leakage                                  0.008   0.0      0.002   0.0
total (``power_mw``)                    42.720 100.0    184.750 100.0
================================ ============= ===== ========== =====

The power run's own figures are ``clock_power_mw`` 9.734 and 4.301 mW, ``sequential_power_mw``
27.775 and 9.161 mW, ``combinational_power_mw`` 5.101 and 0.330 mW, ``macro_power_mw`` 0.110 and
170.957 mW, and ``leakage_power_mw`` 0.008 and 0.002 mW (partition and top). The top's own part
is 13.87 mW, of which the flops' clock pins are 65% and the tree 31%. Over the whole chip the
flops' clock pins draw 117.2 mW (63%) and the clock trees 43.2 mW (23%), while the flops' data,
the hold logic and all other logic together draw 23.8 mW (13%).

The SRAMs are clocked in every cycle and enabled in few. Each line-buffer SRAM has ``A_MEN`` high
in 4.96% of the cycles (reads 2.48%, writes 2.48%) and draws 0.0275 mW, while each detection
queue SRAM has ``A_MEN`` high in 5.19% of the cycles and draws 0.0383 mW. The memory test is idle
in the workload.

Units
-----

============= ===== ======== ======= ======== ===============
unit          flops flops mW hold mW logic mW gating saves mW
============= ===== ======== ======= ======== ===============
lanes          2716   15.943   0.133    2.342          13.324
u_window        592    3.776   0.057    0.417           2.961
u_vi            334    2.465   0.089    1.179           1.197
u_line_buffer   439    2.666   0.007    0.432           1.504
u_hit_fifo      395    2.591   0.000    0.035           2.511
u_scheduler       6    0.051   0.003    0.380           0.000
u_mbist          39    0.263   0.000    0.000           0.008
other             3    0.020   0.000    0.022           0.000
============= ===== ======== ======= ======== ===============

================ ===== ======== ======= ======== ===============
top unit         flops flops mW hold mW logic mW gating saves mW
================ ===== ======== ======= ======== ===============
u_det_queue        336    1.873   0.003    0.101           1.181
u_hit_collector    336    1.937   0.003    0.033           1.764
u_mag_input        243    1.555   0.014    0.075           0.832
u_config_ring      255    1.215   0.000    0.010           0.922
u_line_dealer      179    1.165   0.011    0.044           0.599
u_det_output        99    0.557   0.006    0.012           0.509
u_bist_control      68    0.457   0.000    0.004           0.168
u_jtag_tap          89    0.118   0.000    0.000           0.090
other and resets    42    0.270   0.000    0.013           0.000
================ ===== ======== ======= ======== ===============

The gating estimate adds up to 21.50 mW a partition (21.22 mW with the ``at most`` load shares)
and 6.06 mW for the top's own banks, so 92.1 mW of the chip's 184.75 mW. The targets need 8.54 mW
a partition and 36.95 mW on the chip, so there is room for what the estimate leaves out (below).

Largest banks
-------------

The 25 largest banks of the partition (``[*]`` stands for every index, lanes included):

================================== ===== ===== =========== ======= =============== ===============
bank                               flops mW    load share  at most Q toggles/cycle gating saves mW
================================== ===== ===== =========== ======= =============== ===============
g_lane[*].u_lane.lag_q[*]            768 4.193      0.0496  0.0498          0.0211           3.965
g_lane[*].u_lane.lead_q[*]           768 4.185      0.0496  0.0498          0.0211           3.957
u_window.cells[*]                    480 3.086      0.2001  0.2034          0.0993           2.441
u_hit_fifo.store[*]                  336 2.253      0.0000  0.0000          0.0000           2.251
u_line_buffer.read_data[*]           128 0.738 every cycle                  0.0128           0.000
u_line_buffer.buffer_meta[*]          92 0.588      0.0001  0.0001          0.0001           0.587
g_lane[*].u_lane.threshold[*]         80 0.470      0.1071  0.1127          0.0218           0.419
g_lane[*].u_lane.mask_high[*]         64 0.442      0.3092  0.3092          0.0991           0.303
g_lane[*].u_lane.mask_low[*]          64 0.441      0.3092  0.3203          0.0991           0.301
g_lane[*].u_lane.pivot3[*]            64 0.421      0.3587  0.4273          0.1110           0.276
g_lane[*].u_lane.seed_high_q[*]       64 0.425      0.3817  0.3817          0.0000           0.262
g_lane[*].u_lane.seed_mask_low[*]     64 0.425      0.0496  0.0496          0.0000           0.403
g_lane[*].u_lane.seed_mask_high[*]    64 0.425      0.0496  0.0496          0.0000           0.403
g_lane[*].u_lane.pivot1[*]            64 0.412      0.3783  0.4244          0.1105           0.260
g_lane[*].u_lane.pivot2[*]            64 0.411      0.3587  0.3827          0.0991           0.266
g_lane[*].u_lane.seed_base_q[*]       64 0.409      0.3817  0.3817          0.0180           0.251
g_lane[*].u_lane.seed_above_q[*]      64 0.404      0.3817  0.3995          0.0181           0.251
g_lane[*].u_lane.seed_below_q[*]      64 0.404      0.3817  0.3837          0.0178           0.250
g_lane[*].u_lane.low[*]               64 0.393      0.6244  0.7497          0.0502           0.151
g_lane[*].u_lane.cut_q[*]             64 0.379      0.0496  0.0522          0.0251           0.356
u_line_buffer.word_data[*]            64 0.374      0.0496  0.0507          0.0251           0.356
u_vi.scaled[*]                        44 0.355      0.6000  0.6263          0.3021           0.135
u_vi.scaled_operand[*]                40 0.326      0.6000  0.6260          0.3050           0.126
u_vi.sum_square[*]                    40 0.288      0.4050  0.4361          0.1986           0.169
u_vi.square[*]                        32 0.269      0.7999  0.8202          0.3960           0.054
================================== ===== ===== =========== ======= =============== ===============

The 15 largest of the top:

============================== ===== ===== =========== ======= =============== ===============
bank                           flops mW    load share  at most Q toggles/cycle gating saves mW
============================== ===== ===== =========== ======= =============== ===============
u_hit_collector.slot_data_q[*]   192 1.057      0.0130  0.0132          0.0069           1.042
u_det_queue.prefetch_q[*][*]     192 1.045      0.0130  0.0130          0.0066           1.032
u_mag_input.skid_data_q[*][*]     96 0.599      0.1321  0.1321          0.1766           0.517
u_hit_collector.write_data[*]     48 0.271      0.0519  0.0582          0.0271           0.254
u_det_output.det_tdata[*]         48 0.268      0.0519  0.0536          0.0271           0.255
u_det_output.skid_data_q[*]       48 0.268      0.0519  0.0519          0.0271           0.254
u_det_queue.bank1_read_q[*]       48 0.266 every cycle                  0.0136           0.000
u_det_queue.bank0_read_q[*]       48 0.266 every cycle                  0.0137           0.000
u_config_ring.staged_q[*]         37 0.249      0.0000  0.0000          0.0000           0.248
u_config_ring.config_word[*]      37 0.249      0.0000  0.0000          0.0000           0.248
u_line_dealer.west_data[*]        32 0.236      0.3965  0.3965          0.1993           0.135
u_line_dealer.east_config[*]      37 0.242 every cycle                  0.0000           0.000
u_line_dealer.west_config[*]      37 0.242      0.0000  0.0000          0.0000           0.242
u_mag_input.cmd_data[*]           32 0.229      0.3964  0.5098          0.1993           0.134
u_hit_collector.hits_q[*][*]      38 0.230      0.0091  0.0122          0.0462           0.228
============================== ===== ===== =========== ======= =============== ===============

What it decides
---------------

* Gate every bank of the plan. The lanes' snapshot registers (``lead_q`` and ``lag_q``, 1,536 flops
  with a load share of 0.050), the window's cells (0.200) and the hit FIFO's store are most of the
  saving, and the seed, pivot, mask and count banks still hold in 62% to 69% of the cycles. The
  variability index's banks save less. If a gate costs about three flops' clock pins (rule G2), a
  bank of N flops breaks even at a load share of 1 - 3/N, so ``square`` (32 flops, 0.80) still
  pays and ``cell_operand`` (16 flops, 0.80) only just does.
* The hit FIFO's store never loads in this workload, because the host takes a record in 98.6% of
  the cycles and every record bypasses the store. Its gate saves 2.25 mW here, and less when the
  host stalls.
* Give the read registers beside the SRAMs their read enables, as the plan has it. They load in
  every cycle but take new data in only 2.5% (partition) and 2.6% (top) of them, so their gates
  would save about 0.71 mW a partition and 0.51 mW at the top beyond the table.
* Leave the SRAM clocks alone. The four line-buffer SRAMs draw 0.11 mW a partition and the two
  queue SRAMs 0.08 mW, so even stopping them in their idle 95% would save under 0.52 mW on the
  chip.
* Leave the lanes' comparators and other logic alone. All logic outside the hold feedback draws
  4.8 mW a partition, the lanes' share of it 2.3 mW, and the hold logic that gating removes is
  0.29 mW. Operand isolation would win a fraction of the 2.3 mW for more area and timing risk.
* At the top, the hit collector's slots, the queue's prefetch entries, the skid entries and the
  output registers are worth their gates. The configuration words (``staged_q``,
  ``config_word``, ``west_config``) never change in the workload and save 0.25 mW each, and
  ``east_config`` (37 flops, no enable) loads every cycle the same constant.

What was not measured
---------------------

* The estimate leaves out what the gates themselves draw (their latch and clock pin, about two
  flops' clock pins each by the plan's rule G2) and the enable logic that drives them.
* It also leaves out the clock tree: the leaf nets of a closed gate stop too, and the tree's
  switching is 1.71 uW a clock pin in the partition (7.747 mW over 4,528 pins), but how much of it
  goes depends on where the gates sit in the new tree.
* The load shares come from duties, which count time and not cycles. A select that changes in
  mid-cycle would be counted in proportion.
* Hold logic was traced for 4,309 of the partition's 4,524 flops and 1,304 of the top's 1,647. The
  rest load every cycle, except 36 bits of enabled banks in the partition and 29 at the top that
  the tracing did not resolve, because their feedback runs deeper than three logic levels or has
  more than 14 side inputs (among them 9 bits of ``low``, 7 of ``slot`` and 19 of the top's
  ``hits_q``). Their bank's load share is the mean of its traced bits, and a bank with no traced
  bit is listed as not traced and left out of the sums (two single flops at each level).
* Glitch power is not in the activity, and one workload at one corner was measured. The memory
  test, the configuration ring and the TAP are nearly idle in it.

The script must fail on a truncated power table, a report without one of its figures, a garbled
or cut activity file, a missing netlist and a netlist with a cell missing;
``tests/power_breakdown/bad_inputs.py`` plants each and passed 6 of 6 at both levels. Its first
run passed only 5 of 6 because the netlist with a missing cell went through: the script accepted
any instance of the power table that was absent from the netlist if it drew no power. It now
accepts only cells without pins (the fill cells) there.

To repeat the breakdown on release 1.2's sign-off folders::

    python3 scripts/power_breakdown.py build/signoff/cfar_partition.full partition --rst partition.rst
    python3 scripts/power_breakdown.py build/signoff/dill_cfar top --rst top.rst
    python3 tests/power_breakdown/bad_inputs.py build/signoff/dill_cfar top
