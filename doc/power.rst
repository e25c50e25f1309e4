Power
=====

This document gives release 1.2's clock-gating plan, against which the design review of release 1.2
(``doc/design_review.rst``) was made, and, once measured, where the power goes before and after it.

Clock-gating plan (release 1.2)
-------------------------------

Release 1.2 keeps the function of release 1.1 bit for bit at every port and in every mode, and
recovers power by stopping the clock of register banks that hold their value. The targets are the
specification's, unchanged, and two of the project's own: sign-off ``power_mw`` on the bench's
workload at most 34.2 mW for the partition and 147.8 mW for the top with its four partitions (80%
of release 1.1's 42.72 mW and 184.75 mW).

Rules
~~~~~

G1. Gate cell. Every gate is the kit's latch-based clock gate with a test enable,
    ``sg13g2_slgcp_1``, through the wrapper ``clock_gate`` (``rtl/common/clock_gate.sv``):
    ``gated_clk`` follows ``clk`` in every cycle in which ``enable`` or ``test_enable`` was high
    when ``clk`` rose; the latch is open while ``clk`` is low, so neither input can cut a pulse.
    Gates are written in the RTL, one instance per bank, named ``u_cg_<bank>``, with the gated
    clock named ``clk_<bank>``. Synthesis infers none.

G2. What gets a gate. A bank is a set of flops of the ``clk`` domain that load under one enable.
    A bank gets a gate when it has at least 8 flops and its enable is not high in every cycle of
    func. The gate's latch and its own clock pin cost about two flops' clock pins and the enable
    net one more load, so at 8 flops the gate pays for itself once the bank holds in a quarter of
    the cycles or more; a bank of 8 also fills one leaf of the tree under IHP's fanout limit of 8.
    Smaller banks, state machines and counters keep their hold logic and the free clock.

G3. Hold logic. Where a gate takes over, the bank's ``if (enable)`` leaves the always_ff: the
    bank is written as loading in every cycle of its gated clock, and the hold multiplexers leave
    the netlist. A bank whose enable has branches (several sources, priorities) keeps the
    branches that choose *what* it loads; only the branch that holds goes.

G4. Test enable. ``test_enable`` of every gate is the level's ``scan_en`` port. In shift every gate
    is open and every chain shifts as in release 1.1. In capture ``scan_en`` is low and each gate
    follows its functional enable, computed from scanned state, so the enable logic is tested by
    capture as any other logic is; a bank behind a closed gate holds, as its hold multiplexer made
    it do in release 1.1. What leaves capture coverage is the hold multiplexers themselves (they
    are gone); what comes in is the gates' ``GATE`` and ``SCE`` pins, which a capture with the
    enable low (``GATE`` stuck at 1) and the chain test (``SCE`` stuck at 0) reach. Sign-off's
    ``[[inserted]]`` holds ``scan_en`` at 0, so its gate-level runs and its mutant analysis see
    the functional enables.

G5. Resets. Every gated bank of the partition has the asynchronous core reset, which acts without
    a clock edge. Every gate is also open while the core reset is asserted, so that each bank sees
    clock edges during reset as it did in release 1.1. A two-state simulation from a random start
    applies an asynchronous reset that is already low at time zero only at a clock edge, and the
    bench's reset run from a random start failed without it (records of an old line after the
    reset). A bank that clears synchronously (a clear, a restart, a mode exit) has that condition
    in its enable, so that the gate opens for the clearing edge. Banks with no reset in release
    1.1 (the top's data stores) keep none.

G6. Modes. func and bist: gates follow their enables; a bank that the memory test uses (the SRAM
    read registers) has the test's reads in its enable. capture: as func, with ``scan_en`` low.
    shift: every gate open through ``test_enable``. The ring (``ring_clk``) and TAP (``tck``)
    domains get no gates: their registers are few and each has a clock of its own. The top's shift-slot gates stay as they are, ahead of the partitions' own gates, so a
    partition flop in shift sees two gates in series, both open in its slot.

G7. Enable timing. A gate sits at the root of its bank's subtree, so its clock pin is earlier than
    its flops' by the subtree's insertion delay, and its enable has that much less of the period.
    Sign-off times each gate's enable as a clock-gating setup and hold check at the slow and fast
    corners in all four modes, and the flat timing reports them. The longest enables feed the two
    largest banks: ``advance`` (the step timer, the hit FIFO's occupancy plus the busy lanes, and
    a compare) opens the window's shift bank, and ``start`` adds the lane decode for each lane's
    snapshot. Some enables start at ports and lose the subtree's insertion against budgets that
    count from the registers' mean: ``line_valid`` and ``line_first`` (buffer copies, SRAM data
    and addresses) and ``hit_ready`` (hit FIFO output and store) in the partition, and the top's
    ready inputs. The partition's timing views carry these gating checks as setup on its inputs.

G8. Mode changes and ``scan_en``. ``scan_en`` reaches the ``SCE`` pins as it reaches the scan
    flops' enables. Case analysis holds it at 1 in shift and at 0 in func and bist. In capture it
    is free, so every ``SCE`` pin gets a timed gating check from the port. A change of ``scan_en``
    while ``clk`` is high takes effect at the next low phase, so no pulse is cut.

G9. IR. The gates lower the average current but not the peak of an edge on which many banks load
    together: the worst such edge is the shift case, where every gate is open and every flop
    toggles, which the specification's IR target already covers; the busiest window of the
    workload is measured again on the new layout.

G10. Tree. The tree is built with the gates in: each gate is placed by its bank, and the skew
     targets (0.6 ns a domain, 0.8 ns across the hierarchy) hold with the gated branches counted.
     Little is left for them in the partition, whose spread over registers and SRAM clock pins was
     0.561 ns in release 1.1 (R34), because the SRAMs are clocked 0.35 ns early on purpose. The
     SRAMs' advance is measured from the registers' mean of the new tree, and gated port
     registers (``hit_data``, ``buffer_meta``, ``sram_din``, the top's output data) stay under
     the port-register clock check.

G11. Scan structure. The stitch, the scan check and the scan definitions trace a flop's clock
     back through a bank gate to its ``CLK``, since the gate is open in shift, so a gated flop is
     on the level's shift clock and no lockup latch is needed between gated and free flops. The
     scan check also holds every bank gate's ``SCE`` to ``scan_en``.

Partition banks
~~~~~~~~~~~~~~~

Enables are given as the RTL names them. *t* is the scheduler's step timer (0 to 4 in a step at
four lanes, resting at 5 while stalled); *advance* moves the window one cell. Every gate is also
open while the core reset is asserted (G5).

========================== ======================================================== ====== =============================================
Gate (per instance)        Bank                                                     Flops  Enable
========================== ======================================================== ====== =============================================
lane ``u_cg_snapshot``     lead_q, lag_q, cut_q, window_q, rank_q, scale_q, line_q, 466    start
                           cell_q, parity_q, seed_mask_high, seed_mask_low
lane ``u_cg_seed``         seed_base_q, seed_below_q, seed_above_q, seed_high_q     64     done
lane ``u_cg_pivot``        pivot1, pivot2, pivot3                                   48     start, or busy and not done in the step phase
lane ``u_cg_step``         low, mask_high, mask_low                                 48     busy and not done in the step phase, not start
lane ``u_cg_count``        lead_count1-3, lag_count1-3                              24     busy and not done in the compare phase, not start
lane ``u_cg_threshold``    threshold                                                24     busy in slot 18
window ``u_cg_shift``      cells, valid, first, buffer, centre_cell, cut_cell       547    advance
window ``u_cg_centre``     centre_vi_limit, centre_mr_limit                         16     advance and first cell at 13
window ``u_cg_cut``        cut_line, cut_parity, cut_seed_span, cut_scale,          30     advance and first cell at 14
                           cut_rank_half, cut_rank_full
vi ``u_cg_leave``          lag_leave                                                16     advance
vi ``u_cg_cell``           cell_operand                                             16     advance, or t in 0 to 2
vi ``u_cg_square``         square                                                   32     t in 0 to 3
vi ``u_cg_sums``           lead_sum, lag_sum, lag_variable                          41     t = 0
vi ``u_cg_sum_operand``    sum_operand                                              20     t = 0 or 1
vi ``u_cg_lead_squares``   lead_squares                                             36     t = 0 or 3
vi ``u_cg_lag_squares``    lag_squares, sum_square, limit_operand                   84     t = 1 or 2
vi ``u_cg_scaled``         scaled                                                   48     t = 0, 2 or 3
vi ``u_cg_scaled_operand`` scaled_operand                                           40     t = 1, 2 or 3
line buffer ``u_cg_meta``  buffer_meta[b], one gate a buffer                        46     a line starts into buffer b
line buffer ``u_cg_addr``  sram_addr[s], one gate an SRAM                           8      a write or read of SRAM s is issued
line buffer ``u_cg_din``   sram_din                                                 32     a beat is written
line buffer ``u_cg_read``  read_data[s], one gate an SRAM                           32     sram_read[s]: SRAM s read on the last edge,
                                                                                           by the line buffer or by the memory test
line buffer ``u_cg_word``  word_data, word_first, word_buffer of entry w            34     a word is pushed into entry w
hit FIFO ``u_cg_store``    store[e], one gate an entry                              48     a record is stored into entry e
hit FIFO ``u_cg_output``   hit_data                                                 48     the output register takes a record
========================== ======================================================== ====== =============================================

The read registers beside the line-buffer SRAMs load in every cycle in release 1.1, though only the
cycle after a read gives them data that anything uses (the word store three cycles after the read
is issued, and the memory test's compare). Their enable ``sram_read[s]`` is a flop of the SRAM's
registered strobes (``sram_men`` and ``sram_ren``, or the memory test's in bist), taken on the
edge at which the SRAM reads, so it is high exactly in the cycle before the data is wanted. A
record of the read being issued would open one edge early and keep the word before.

Not gated in the partition: the lanes' slot state (9 flops, a counter), the scheduler, the line
buffer's pointers, counters and SRAM strobes, the order queue (2 flops an entry), the memory test
engine (its registers run only in bist, and its address and data strobes are few), the hit FIFO's
pointers, and the status flop. Together about 210 of the partition's some 4,560 flops.

Top banks
~~~~~~~~~

The top's own registers run on ``shift_clk_top``, so every top gate takes that clock and sits
behind the shift-slot gate ``u_scan_clocking.u_gate_top``. A flop of a gated bank sees two gates in
series, both open in slot 0 of a shift burst. Enables use the RTL's names.

=================================== ========================================================== ====== ===========================================
Gate                                Bank                                                       Flops  Enable
=================================== ========================================================== ====== ===========================================
mag_input ``u_cg_skid`` (3)         skid_data_q, skid_user_q, skid_last_q of entry e           34     port_beat and skid_write_q = e
mag_input ``u_cg_cmd``              cmd_close, cmd_line_start, cmd_frame_start, cmd_line,      27     advance and (emit_beat or emit_close)
                                    cmd_parity, cmd_last, cmd_drop, cmd_flags, cmd_lines
mag_input ``u_cg_cmd_data``         cmd_data                                                   32     advance and emit_beat
line_dealer ``u_cg_west``           west_first, west_close, west_drop, west_index,             44     issue and not west_hold
                                    west_frame, west_data
line_dealer ``u_cg_west_config``    west_config                                                37     config_load
line_dealer ``u_cg_east``           east_first, east_close, east_drop, east_index,             44     not east_hold and west_pass_q nonzero
                                    east_frame, east_data
hit_collector ``u_cg_slot`` (4)     slot_data_q of partition p                                 48     slot_take[p]
hit_collector ``u_cg_info`` (2)     info_q of entry i                                          14     info_valid and info_write_q = i
hit_collector ``u_cg_write_data``   write_data                                                 48     info_pop or take_hit
det_queue ``u_cg_bank0_read``       bank0_read_q                                               48     bank_read_last_q[0]
det_queue ``u_cg_bank1_read``       bank1_read_q                                               48     bank_read_last_q[1]
det_queue ``u_cg_prefetch`` (4)     prefetch_q of entry e                                      48     read_valid_q and prefetch_write_q = e
det_output ``u_cg_skid``            skid_data_q                                                48     prefetch_pop
det_output ``u_cg_output``          det_tdata, det_tlast                                       49     take and available
config_ring ``u_cg_config``         config_word, config_ready                                  38     commit
config_ring ``u_cg_staged``         staged_q                                                   37     stage
config_ring ``u_cg_status_held``    status_held_q                                              24     status_capture
bist_control ``u_cg_tap_fail``      tap_fail                                                   18     map_load
=================================== ========================================================== ====== ===========================================

That is 27 gates over 1,056 flops. A count in brackets is one gate an entry, in a generate block
(``g_skid``, ``g_slot``, ``g_info``, ``g_prefetch``).

The queue's read registers loaded the SRAM outputs in every cycle. They now load only after a read
of their own bank, which ``bank_read_last_q`` records (a queue read, or any read of the queue's
memory test, which reads both banks at once). The prefetch buffer takes a read register only when
``read_valid_q`` is high, two cycles after the read is issued, and the memory test compares it only
when ``check_q`` is high, two cycles after its read. Both are the cycle after the gated load.

``u_cg_output`` is the one top enable that starts at a port: ``det_tready`` has 2.9 ns of its
budget outside the block and must still reach the gate a subtree's insertion delay before the
output flops are clocked. Sign-off's clock-gating check on this gate is the one to watch.

These ``clk`` registers keep the free clock:

* ``port_data_q``, ``port_user_q`` and ``port_last_q`` load ``mag_t*`` in every cycle with no
  enable. An enable for them would be ``mag_tvalid`` straight from the port, with 4.16 ns of the
  period already used outside the block.
* ``east_config`` copies ``west_config`` in every cycle with no enable.
* Counters (``line_q``, ``beat_q``, ``lines_done_q``, ``hits_q``, ``frames_closed_q``,
  ``retry_q``, the queue's pointers and counts, the March address), state machines, and banks of
  under 8 flops (``west_valid``, ``west_pass_q``, ``east_valid``, ``tokens_q``, ``flags_seen_q``).

The ring's shift register, shadow and status copy and the TAP's registers are in their own domains
and are not gated (G6).

In RTL simulation a gated bank loads its functional input on every shift pulse, because the
top's scan multiplexers arrive only with stitching. Release 1.1's hold multiplexers kept such a
bank still in shift, so the two RTL releases differ at the ports between a shift burst and the
next reset (seen on ``det_tdata``). In the stitched netlist both shift the chains.

SRAMs and logic
~~~~~~~~~~~~~~~

Release 1.1's sign-off power run gives the SRAMs 0.11 mW of the partition's 42.72 mW, so their
clocks are left as they are unless the breakdown (run record of release 1.1's power) shows more.
The lanes' comparators see new operands only when a pass loads new pivots or a snapshot loads new
cells, so they do not toggle once a result is known.

Gate checks in the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate that opens in a cycle where its bank should hold costs power, and often nothing else that a
bench can see: the read registers beside the line-buffer SRAMs give the word store the same data
when they load in every cycle, and so does a waiting lane's seed bank. The partition's own bench
(``make partition-bench``, both runs) therefore checks every bank gate by its pulses.

A monitor is bound into every instance of ``clock_gate``. It counts the rising edges of ``clk``,
the edges at which ``enable`` or ``test_enable`` was high as the latch closed, and the rising edges
of ``gated_clk``, and flags every cycle in which a pulse and an enabled edge disagree. It starts
counting at the first edge with a known enable, since the core reset reaches the gates only at the
first edge of ``clk``. At the end of each run the bench compares every gate's pulses with a count
of its bank's loads that does not use the gate's enable, and prints a line a gate with its pulses,
cycles, enabled edges and that count. It also fails when the partition has other than 57 monitored
gates, or a gate's enable is unknown after the count has started. Every gate is open while the
core reset is asserted (G5), so each count includes the edges under core reset.

========================================== ========================================================
Gate                                       Loads counted from
========================================== ========================================================
lane ``u_cg_snapshot``, ``u_cg_threshold`` the lane's results (``lane_valid``), one a snapshot; the
                                           four lanes together must give 1,024 results a whole line
lane ``u_cg_pivot``                        the lane's results plus its ``u_cg_step`` pulses
lane ``u_cg_step``, ``u_cg_count``         each other's pulses, since a pass has one compare and
                                           one step cycle, and 1 to 9 passes a result
lane ``u_cg_seed``                         clock edges less the lane's ``u_cg_count`` and
                                           ``u_cg_step`` pulses, since outside reset a lane either
                                           waits with ``done`` set or is in one phase of a pass
window ``u_cg_shift``, vi ``u_cg_leave``   advances, from the scheduler's step timer, which
                                           restarts at 0 only on an advance
window ``u_cg_centre``, ``u_cg_cut``       whole lines taken on the line bus
vi, the other seven gates                  the enables of the table above, evaluated on the step
                                           timer
line buffer ``u_cg_meta``                  line starts on the line bus whose first word is written
                                           at address 0 of the buffer's first SRAM
line buffer ``u_cg_addr``                  accesses at the SRAM's pins (``A_MEN``), one edge later
line buffer ``u_cg_din``                   writes at the SRAM pins (``A_MEN`` and ``A_WEN``), one
                                           edge later
line buffer ``u_cg_read``                  reads at the SRAM's pins, one edge earlier (``A_MEN``
                                           and ``A_REN`` with ``A_BIST_EN`` low, ``A_BIST_MEN`` and
                                           ``A_BIST_REN`` with it high)
line buffer ``u_cg_word``                  line-buffer reads at the SRAM pins, two edges earlier,
                                           into entries 0 and 1 in turn
hit FIFO ``u_cg_output``                   transfers on the hit bus
hit FIFO ``u_cg_store``                    a model of the FIFO, fed with the scheduler's writes and
                                           the hit bus, which stores a record into the entries in
                                           turn unless the output register is free and nothing is
                                           stored
========================================== ========================================================

The bad input is ``make partition-bench-bad``. It runs the bus test with
``+stuck_open=u_line_buffer.g_read[0].u_cg_read``, which forces that gate's ``enable`` to 1 from
the bench, and again with ``+stuck_open_at=cell`` added, which forces its ``gated_clk`` to follow
``clk`` as a cell whose latch never closes. Every record of both runs is still right. The first
must fail on the read count and the second on the monitor too, and at commit 2b093b2 they did::

  clock gate u_line_buffer.g_read[0].u_cg_read pulsed 53054 times against 1545 from SRAM reads at the pins
  clock gate u_line_buffer.g_read[0].u_cg_read gave 53053 pulses for 1545 enabled edges, 51508 cycles off from 70400

``STUCK_OPEN`` takes any list of gates. With all 57, after ``make partition-bench``::

  make partition-bench-bad STUCK_OPEN="$(awk '/^GATE /{print $2}' build/sim/partition_bus/sim.log)"

both kinds of fault failed every gate's own count at 2b093b2 (114 runs, 8 minutes), and the cell
fault failed its monitor as well. In 28 of the gates every record stayed right, so only these
checks catch them: ``u_cg_read``, ``u_cg_addr`` and ``u_cg_din`` of the line buffer, the window's
``u_cg_centre``, the variability unit's ``u_cg_leave``, ``u_cg_cell``, ``u_cg_square``,
``u_cg_sum_operand``, ``u_cg_scaled`` and ``u_cg_scaled_operand``, and every lane's ``u_cg_seed``,
``u_cg_count`` and ``u_cg_threshold``. A run with a gate held open goes on past the bench's usual
stop at 12 errors, so that the counts are still compared where the records change.

The checks have these limits:

- The step timer's counts share the timer register with the enables they check, so they hold the
  window's shift, ``u_cg_leave`` and the variability unit to the plan's schedule rather than to an
  outside event. A fault in the timer itself is left to the record checks.
- A lane's search passes cannot be seen from outside it, so ``u_cg_step`` and ``u_cg_count`` are
  held to each other and to 1 to 9 passes a result, and ``u_cg_seed`` and ``u_cg_pivot`` lean on
  their pulses. A lane that made extra passes, with its gates following, would pass these checks
  and is left to the record checks.
- Counts of lane results, whole lines and hit-bus transfers are compared as totals at the end of a
  run, which needs the partition idle at every reset and at the end (the bench drains before
  both). A gate that missed one load and added another would pass them.
- ``scan_en`` is held low, so ``test_enable`` and shift are not exercised, and the top's gates are
  outside this bench.
- The check on unknown enables has not been seen to fail. The check on the number of monitored
  gates has no committed bad input. A trial copy of the bench with ``LANES`` at 5 failed it (64
  gates monitored), and the fifth lane's gates failed for want of a count.
- The checks reach inside the partition, so they compile only where the monitor's file comes
  ahead of the bench. Sign-off's extra bench, which is the same file alone under its own
  simulator, runs without them.

Load shares on the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The bus run of ``make partition-bench`` at commit 2b093b2 gives each gate's pulses against the
53,053 edges of ``clk`` that it counted. The four lanes give equal figures, and so do the two
entries of the word store. The bus run holds the hit bus stopped for long stretches and leaves the
line bus idle between its scenarios, so these are not the shares of the sign-off workload.

=========================== ====== ================ ========
Gate                        Flops  Pulses           Share
=========================== ====== ================ ========
lane ``u_cg_snapshot``      466    2,313 a lane     4.36%
lane ``u_cg_seed``          64     35,551 a lane    67.01%
lane ``u_cg_pivot``         48     11,064 a lane    20.85%
lane ``u_cg_step``          48     8,760 a lane     16.51%
lane ``u_cg_count``         24     8,760 a lane     16.51%
lane ``u_cg_threshold``     24     2,313 a lane     4.36%
window ``u_cg_shift``       547    10,113           19.06%
window ``u_cg_centre``      16     18               0.03%
window ``u_cg_cut``         30     18               0.03%
vi ``u_cg_leave``           16     10,113           19.06%
vi ``u_cg_cell``            16     40,424           76.20%
vi ``u_cg_square``          32     40,423           76.19%
vi ``u_cg_sums``            41     10,113           19.06%
vi ``u_cg_sum_operand``     20     20,217           38.11%
vi ``u_cg_lead_squares``    36     20,216           38.11%
vi ``u_cg_lag_squares``     84     20,216           38.11%
vi ``u_cg_scaled``          48     30,319           57.15%
vi ``u_cg_scaled_operand``  40     30,319           57.15%
line buffer ``u_cg_meta``   46     16 and 12        0.03%, 0.02%
line buffer ``u_cg_addr``   8      3,337 (SRAMs 0   6.29%, 2.91%
                                   and 1), 1,545
                                   (SRAMs 2 and 3)
line buffer ``u_cg_din``    32     5,129            9.67%
line buffer ``u_cg_read``   32     1,545 (SRAMs 0   2.91%, 1.46%
                                   and 1), 777
                                   (SRAMs 2 and 3)
line buffer ``u_cg_word``   34     2,313 an entry   4.36%
hit FIFO ``u_cg_store``     48     24 (entry 0),    0.05%, 0.04%
                                   23 (entries 1
                                   to 6)
hit FIFO ``u_cg_output``    48     7,184            13.54%
=========================== ====== ================ ========

Weighted by their flops, the 4,358 gated flops see 14.2% of the edges of ``clk`` in this run, and
14.4% in the bist run, where the memory test reads all four SRAMs together (``u_cg_read`` at 14.86%
and 11.46%). The vi gates that follow the step timer load in the same share of cycles whether or
not cells arrive, because the scheduler advances the window every five cycles while it has room.

Results of release 1.2
----------------------

The sign-off power runs of release 1.2 (R61 for the partition, R67 for the top) measure
power as release 1.1's did: the locked bench's workload run, sign-off's default power run,
mode, corner and window, the constraints' drivers and loads and the 6.4 ns clock.
``scripts/power_breakdown.py`` splits them by group as it split release 1.1's (R56).

========================================= ============ ============
partition, by group (mW)                  1.1 (R53)    1.2 (R61)
========================================= ============ ============
clock tree, cells                          1.99         1.76
clock tree, wire and clock pins            7.75         1.85
flops, clock pins                         27.05         5.42
flops, data                                0.73         2.32
hold feedback logic                        0.29         0.08
logic                                      4.81         3.05
SRAMs                                      0.11         0.11
leakage                                    0.01         0.01
total (``power_mw``)                      42.72        14.59
========================================= ============ ============

The flops' clock pins and the wire and pins of the tree below the gates were 81% of release
1.1's partition, and are 50% of release 1.2's. The split between a flop's clock-pin and data
power is the script's estimate from flops that never toggle, so its two rows move together;
their sum fell from 27.78 to 7.74 mW. The SRAMs were left as they were, since they draw 0.11 mW
(their enables are high in 5% of cycles), and so were the lanes' comparators, whose operands
change only with a pass or a snapshot.

On the workload, the gated banks of a partition load in the share of cycles below (the toggle
rate of each gate's output in the power run's activity), 14.5% weighted by their 4,358 flops:

=============================== ======== ===============================
gate                            share    enable
=============================== ======== ===============================
lane snapshot, threshold        4.96%    a cell is started in the lane
lane seed                       38.17%   the lane is done
lane pivot, step, count         35.88%,  passes of the search
                                30.92%
window shift                    20.01%   the window advances
window centre, cut              0.03%    a new line reaches 13 and 14
vi gates                        20% to   the step timer's schedule
                                80%
line buffer SRAM data, address  9.92%,   a beat is written, an SRAM is
                                4.96%    read or written
line buffer read registers      2.49%    the SRAM was read
line buffer word store          4.96%    a word arrives
hit FIFO output, store          1.29%,   a record leaves, a record is
                                0.01%    stored
=============================== ======== ===============================

========================================= ============ ============
top, by group (mW)                        1.1 (R53)    1.2 (R67)
========================================= ============ ============
four partitions                           170.88       58.36
clock tree, cells                          1.83         0.95
clock tree, wire and clock pins            2.48         1.36
flops, clock pins and data                 9.14         3.73
logic                                      0.33         0.24
SRAMs                                      0.08         0.08
total (``power_mw``)                      184.75       64.72
========================================= ============ ============

The top's own part fell from 13.87 to 6.36 mW: its 27 gates take 1,056 of its flops off the free
clock, and the hold multiplexers of those banks are gone. The top's tree now also carries a head
buffer for the free registers and a short chain behind its gate (``runs/r57_release_1_2_layout.rst``).

Gains
~~~~~

=============================================== ==================== ===================
change                                          measured at          gain
=============================================== ==================== ===================
partition bank gates (57)                       sign-off power, the  42.72 to 14.60 mW a
                                                first layout (R57)   partition
partition early gate drivers, setup repair at   sign-off power (R61) 14.60 to 14.59 mW
placement, bank-ordered chains
top bank gates (27)                             sign-off power (R67) top's own part 13.87
                                                                     to 6.36 mW
whole top, four partitions included             sign-off power (R67) 184.75 to 64.72 mW
=============================================== ==================== ===================


Power at 175 MHz (release 2.0)
==============================

Release 2.0 runs ``clk`` at 5.714 ns, 1.12 times release 1.2's rate, on layouts built again for
that period (``runs/r75_release_2_0_layout.rst``). Sign-off measures power as before, on the locked
bench's workload at the signed-off period, so the figures below are power at 175 MHz. A frame takes
327,680 cycles in both releases, 2.097 ms in 1.2 and 1.872 ms in 2.0, and the energy a frame is the
power times that time. ``scripts/power_breakdown.py`` split the partition's run as it split 1.2's.

========================================= ============ ============
partition, by group (mW)                  1.2 (R61)    2.0 (R76)
========================================= ============ ============
clock tree, cells                          1.76         3.03
clock tree, wire and clock pins            1.85         2.12
flops, clock pins                          5.42         6.09
flops, data                                2.32         2.57
hold feedback logic                        0.08         0.09
logic                                      3.05         3.58
SRAMs                                      0.11         0.12
leakage                                    0.01         0.01
total (``power_mw``)                      14.59        17.62
========================================= ============ ============

=============================== ============== ============== ============
figure                          1.2            2.0            change
=============================== ============== ============== ============
partition power (mW)            14.59 (R61)    17.62 (R76)    +20.7%
partition energy a frame (uJ)   30.60          32.98          +7.8%
top power, four partitions (mW)  64.72 (R67)    77.64 (R79)    +20.0%
top energy a frame (uJ)         135.73         145.37         +7.1%
top's own part (mW)             6.36           7.18           +12.9%
=============================== ============== ============== ============

The frequency alone would give 16.34 mW in the partition. Most of the rest is the clock tree's
own cells: release 2.0 builds the tree of ``buf_8`` and ``buf_16`` alone, which keeps the
registers within 0.09 ns of each other and leaves room in the domain skew for the SRAMs' advance,
and those cells take 3.03 mW where release 1.2's mixed sizes took 1.76 mW (1.97 mW at the new
rate). The logic grows by 0.16 mW over the frequency's share, from the clustered reset and
scan-enable trees and the repair for the shorter period. The energy a frame rises by less than
10%.


Power of release 2.1
====================

Release 2.1 reuses release 2.0's partition and lays the top out again with the handshake's 30
more flops on ``ring_clk``, the read registers' new cell and a tree of ``buf_8`` and ``buf_16``
(``runs/r96_release_2_1_layout.rst``). Sign-off measures the top on the same workload and period
(R100).

=============================== ============== ============== ============
figure                          2.0            2.1            change
=============================== ============== ============== ============
partition power (mW)            17.62 (R76)    17.62 (R100)   none
top power, four partitions (mW)  77.64 (R79)    78.39 (R100)   +1.0%
top energy a frame (uJ)         145.37         146.78         +1.0%
top's own part (mW)             7.18           7.91           +10.2%
=============================== ============== ============== ============

The top's own part is the top's figure less four partitions. It grows by 0.73 mW: the top's tree is
now of the two strongest buffers, as the partition's is, and the read registers' chains and the
ring side's new flops add a little. The project's power goals (34.2 and 147.8 mW) hold.


Power of release 3.0
====================

Release 3.0 lays both levels out again in a smaller outline with release 2.1's RTL
(``runs/r110_release_3_0_layout.rst``). Sign-off measures both on the same workload and period
(R119).

=============================== ============== ============== ============
figure                          2.1            3.0            change
=============================== ============== ============== ============
partition power (mW)            17.62 (R100)   17.76 (R119)   +0.8%
partition energy a frame (uJ)   32.98          33.25          +0.8%
top power, four partitions (mW)  78.39 (R100)   78.94 (R119)   +0.7%
top energy a frame (uJ)         146.78         147.80         +0.7%
top's own part (mW)             7.91           7.91           none
=============================== ============== ============== ============

The partition's power rises by 0.14 mW (its layout is new: 128 read registers on another cell, a
deeper tree and 3% more wire), and the top's own part is unchanged. The project's power goals
(34.2 and 147.8 mW) hold.
