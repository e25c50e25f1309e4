=================================
Dill-CFAR interface specification
=================================

Dill-CFAR is seen from outside through two AXI4-Stream ports on the core clock
(magnitude lines in, detection records out), a register ring for the
configuration and status, a TAP for memory BIST, and the scan ports. Inside,
each partition is seen by the top through a line bus, a hit bus, the
configuration lines and a few BIST and status signals. This document gives
what is visible at those ports and registers. The function, the record
formats, the line-bus protocol, frame handling and reset behaviour are in the
Dill-CFAR design specification, and verification needs both documents.


Top-level ports
===============

Reset values hold while the reset of the port's clock domain is asserted and
until the logic behind the port acts on it. All outputs of the block come
straight from registers, except ``scan_out``, which comes from the last cell of
its chain.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 20 9 42

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``mag_tdata``
     - in
     - 32
     - ``clk``
     -
     - two cells, cell 2j in bits 15:0 and cell 2j+1 in bits 31:16
   * - ``mag_tvalid``
     - in
     - 1
     - ``clk``
     -
     - beat valid
   * - ``mag_tready``
     - out
     - 1
     - ``clk``
     - 0
     - beat accepted when high with ``mag_tvalid``
   * - ``mag_tlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of a line (beat 511)
   * - ``mag_tuser``
     - in
     - 1
     - ``clk``
     -
     - first beat of a frame
   * - ``det_tdata``
     - out
     - 48
     - ``clk``
     - 0
     - record
   * - ``det_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - record valid
   * - ``det_tready``
     - in
     - 1
     - ``clk``
     -
     - record taken when high with ``det_tvalid``
   * - ``det_tlast``
     - out
     - 1
     - ``clk``
     - 0
     - high on frame-end records only
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     -
     - serial data into bit 39
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 0
     - bit 0 of the ring register
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     -
     - update instead of shift
   * - ``tap_tck``
     - in
     - 1
     -
     -
     - TAP clock, asynchronous to ``clk``
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     -
     - TAP reset, active low
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck``
     -
     - TAP mode select
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     -
     - TAP data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``, falling edge
     - 0
     - TAP data out, 0 when not shifting
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - test mode (capture and shift)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     -
     - shift enable, and test enable of every bank clock gate (open in shift)
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``shift_clk3`` in shift
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``shift_clk_top`` in shift
     - 0
     - chain outputs, 0 in RTL, where the chains are not stitched

``mag_tready`` is 0 during a core reset and until the configuration has
arrived after it, and from a BIST request until the datapath is idle again
after the BIST. The request crosses a two-flop synchronizer and the terms that
admit beats are registered at the west end, so ``mag_tready`` falls within 4
core cycles of the falling edge of ``tap_tck`` in Update-DR of MBIST_CTRL, or
within 5 where the synchronizer's first stage misses an edge. Otherwise
it is low only while the three-entry skid buffer has no room for every beat
on its way from the port and one more. While the top waits for ``mag_tuser`` it
keeps ``mag_tready`` high and discards the beats. ``det_tvalid``, once high,
stays high with ``det_tdata`` and ``det_tlast`` unchanged until
``det_tready`` takes the record. The block does not rely on the source
holding ``mag_tvalid``.


Partition ports
===============

The partition ``cfar_partition`` has one parameter, ``LANES`` (default 4).
All ports are on the partition's ``clk`` except ``rst_n`` and ``scan_mode``,
and all outputs come straight from registers. The line-bus and hit-bus
protocols are in the Dill-CFAR design specification, Line bus.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - clock from the top's clock gate for this partition
   * - ``rst_n``
     - in
     - 1
     -
     - reset, asynchronous, synchronized again inside (bypassed in scan mode)
   * - ``line_valid``
     - in
     - 1
     -
     - beat valid
   * - ``line_ready``
     - out
     - 1
     - 0
     - a free line buffer and room for a marker
   * - ``line_first``
     - in
     - 1
     -
     - first beat of a line
   * - ``line_index``
     - in
     - 8
     -
     - line in the frame, valid with ``line_first``
   * - ``line_frame``
     - in
     - 1
     -
     - frame parity, valid with ``line_first`` and ``line_close``
   * - ``line_drop``
     - in
     - 1
     -
     - on a line's last beat, discard the line
   * - ``line_close``
     - in
     - 1
     -
     - frame-end marker, carries no data
   * - ``line_data``
     - in
     - 32
     -
     - two cells, as on ``mag_tdata``
   * - ``hit_valid``
     - out
     - 1
     - 0
     - record or token valid
   * - ``hit_ready``
     - in
     - 1
     -
     - record or token taken
   * - ``hit_data``
     - out
     - 48
     - 0
     - hit record or token
   * - ``cfg_rank_full``
     - in
     - 5
     -
     - sampled with each ``line_first`` start
   * - ``cfg_rank_half``
     - in
     - 4
     -
     - sampled with each ``line_first`` start
   * - ``cfg_scale``
     - in
     - 8
     -
     - sampled with each ``line_first`` start
   * - ``cfg_vi_limit``
     - in
     - 8
     -
     - sampled with each ``line_first`` start
   * - ``cfg_mr_limit``
     - in
     - 8
     -
     - sampled with each ``line_first`` start
   * - ``cfg_seed_span``
     - in
     - 4
     -
     - sampled with each ``line_first`` start
   * - ``stat_idle``
     - out
     - 1
     - 0
     - no line stored or in process, no marker pending, hit FIFO empty,
       lanes idle, out of reset and not in BIST. Registered, so it shows
       these conditions as they stood in the cycle before.
   * - ``bist_mode``
     - in
     - 1
     -
     - drives ``A_BIST_EN`` of the four SRAMs
   * - ``bist_run``
     - in
     - 1
     -
     - a rising edge while ``bist_mode`` is high starts the March
   * - ``bist_done``
     - out
     - 1
     - 0
     - rises when the March has finished and falls on the first rising edge
       of ``clk`` that samples ``bist_run`` low
   * - ``bist_fail``
     - out
     - 4
     - 0
     - bit s is the result of line-buffer SRAM s (``u_line_buffer.g_sram[s]``),
       cleared when the March starts, valid while ``bist_done`` is high
   * - ``scan_mode``
     - in
     - 1
     -
     - static test mode
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, and test enable of every bank clock gate (open in shift)
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - 0
     - chain outputs, tied low in RTL and connected by the scan stitch


Timing budgets
==============

The budgets are input and output delays outside the block, measured from the
clock named in the table at the port (the Dill-CFAR requirements, Clocks,
modes and interfaces). Minimum input and output delays are 0. Inputs are
driven by sg13g2_buf_4 and outputs drive 20 fF. The clocks are defined in the
Dill-CFAR design specification, Clocks and modes. A port whose registers are
on a shift clock in shift mode is timed against that clock.

.. list-table:: Top level
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - func, bist
     - capture
     - shift
   * - ``mag_*``
     - 4.16 ns on ``clk``
     - 6.5 ns on ``clk``
     - 26 ns on ``shift_clk_top``
   * - ``det_*``
     - 2.9 ns on ``clk``
     - 4.5 ns on ``clk``
     - 18 ns on ``shift_clk_top``
   * - ``ring_in``, ``ring_out``, ``ring_update``
     - 8 ns on ``ring_clk``
     - 4 ns on ``clk``
     - 16 ns on ``shift_clk_top``
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 16 ns on ``tap_tck``
     - 16 ns on ``tap_tck``
     - 16 ns on ``tap_tck``
   * - ``scan_mode``, ``scan_en``
     - 2.286 ns on ``clk``
     - 4 ns on ``clk``
     - 4 ns on ``clk``
   * - ``scan_in``
     - 2.286 ns on ``clk``
     - 4 ns on ``clk``
     - 16 ns on ``shift_clk3``
   * - ``scan_out``
     - 2.286 ns on ``clk``
     - 4 ns on ``clk``
     - 16 ns on ``shift_clk_top``
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - 4 ns on ``clk``
     - 4 ns on ``clk``
   * - ``tap_trst_n``
     - asynchronous
     - 16 ns on ``tap_tck``
     - 16 ns on ``tap_tck``

In func and bist the two streams have fixed budgets of 4.16 ns and 2.9 ns,
because the delays of the block on the other side do not shrink with our
clock. At 5.714 ns they are 72.8% and 50.8% of the period. In the test modes
the streams take 65% and 45% of the tester's period (10 ns in capture, 40 ns
for a shift clock). Every other budget is 40% of the period of the clock
named. ``tap_tdo`` is launched on the falling edge of ``tap_tck`` and
captured outside on the next rising edge. In shift, ``scan_in`` feeds
``u_part3``, the first segment of each chain, and ``scan_out`` leaves the
top's segment. In the functional modes the resets are asynchronous and enter
synchronizers, so only their minimum low time is specified. In scan modes the
tester drives ``rst_n`` and ``ring_rst_n`` in step with ``clk``.

At the partition level the top drives every partition input from a register,
so ``hit_ready`` too comes from a register. The input budget allows for that
register's clock-to-output delay, a buffer, up to 300 um of wire and the skew
across the hierarchy. The top's dealer, collector and BIST controller use
every partition output in logic before their own registers, so outputs get
the same time at the partition's side.

.. list-table:: Partition level, on ``clk`` at its pin
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - func, bist
     - capture
     - shift
   * - inputs except ``clk`` and ``scan_in``, input delay
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - outputs except ``scan_out``, output delay
     - 3.714 ns
     - 8.0 ns
     - 38 ns
   * - ``scan_in``, input delay
     - 2.0 ns
     - 6.5 ns
     - 16 ns
   * - ``scan_out``, output delay
     - 3.714 ns
     - 5.0 ns
     - 16 ns

An output delay of the period less 2.0 ns leaves an output valid 2.0 ns after
the clock, and in shift the period is 40 ns. In capture and shift the
partition's scan data pass the lockup latches in the top, which set the scan
budgets. ``scan_en`` does not come from a register.
It reaches the partitions from the top's port through the top's buffer tree,
so its partition budget is checked by flat timing across the hierarchy.


Register ring
=============

The block's ring register is 40 bits. On each rising edge of ``ring_clk``
with ``ring_update`` low the register shifts, ``ring <= {ring_in,
ring[39:1]}``, and ``ring_out`` shows ``ring[0]``. A word is therefore shifted
in with bit 0 first, and the old content leaves with bit 0 first. On an edge
with ``ring_update`` high there is no shift. The shadow takes ``ring[36:0]``
and the ring register takes the status word. The ring register resets to 0
and the shadow to the defaults below, whose word is 37'h0_C606_0A132.

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 12 20 10 12 46

   * - Bits
     - Field
     - Width
     - Default
     - Meaning
   * - 4:0
     - ``cfg_rank_full``
     - 5
     - 18
     - k for the full window, used as clamp(value, 1, 24)
   * - 8:5
     - ``cfg_rank_half``
     - 4
     - 9
     - k for a half window, used as clamp(value, 1, 12)
   * - 16:9
     - ``cfg_scale``
     - 8
     - 0x50 (5.0)
     - threshold factor, 4.4 unsigned
   * - 24:17
     - ``cfg_vi_limit``
     - 8
     - 0x30 (3.0)
     - variability limit K_VI, 4.4 unsigned
   * - 32:25
     - ``cfg_mr_limit``
     - 8
     - 0x30 (3.0)
     - mean-ratio limit K_MR, 4.4 unsigned
   * - 36:33
     - ``cfg_seed_span``
     - 4
     - 6
     - log2 of the span of the seeded first pass
   * - 39:37
     -
     - 3
     -
     - ignored

.. list-table:: Status word
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 0
     - BIST done: the last BIST started since the core's reset has finished
   * - 1
     - BIST fail: that BIST failed (valid when bit 0 is set)
   * - 2
     - the core has committed a configuration since its reset
   * - 3
     - sticky flag 42 (misplaced ``mag_tlast``) of any end record since the
       core's reset
   * - 4
     - sticky flag 43 (early end), as above
   * - 5
     - sticky flag 44 (aborted for BIST), as above
   * - 6
     - sticky flag 45 (beats discarded), as above
   * - 22:7
     - frames closed since the core's reset, wrapping at 16 bits
   * - 23
     - the detection queue has held 512 records in some cycle since the
       core's reset
   * - 39:24
     - zero

Every bit is cleared by a core reset, and none by the datapath reset at the
end of a BIST. Bits 0 and 1 are also cleared when a BIST starts, and the other
bits keep their values through a BIST. The March test itself never sets bit
23, because it writes the queue's SRAMs through their BIST pins and not
through the queue.

Bit 23 looks at the queue's SRAMs alone, in which hit and end records count
and frame tokens do not. The prefetch
buffer and the output stage hold up to six more records (see Where requests
meet), so with ``det_tready`` held low from an empty block the bit sets with
the 518th record in the block and not before. Whatever ``det_tready`` does,
518 records held between the collector and the port always set it, and 511 or
fewer never do. The bit sets one core cycle after the queue first holds 512
records and travels in the same held word as bits 0 to 22, so a word read
through the ring is never torn and its bit 23 is exactly as old as the rest.
An update more than 32 ``ring_clk`` cycles after that cycle reads bit 23 set.

The rules for the host (spacing of updates, the first edges after a ring
reset) and the age of the captured status are in the Dill-CFAR design
specification, Register ring and crossings and Resets.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 4'b0001. ``tap_tdo`` shifts out the least significant bit first,
changes on the falling edge of ``tap_tck`` and is 0 outside Shift-IR and
Shift-DR. In scan mode the TAP is held in reset.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 16 12 12 60

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - 32'h1CFA_0001, captured. This is the instruction after reset.
   * - MBIST_CTRL
     - 4'b1000
     - 1
     - Capture gives the start request. Update-DR with 1 sets the request on
       the falling edge of ``tap_tck`` in Update-DR, unless it is already set,
       so the request reaches the core even with ``tap_tck`` stopped in
       Run-Test/Idle. A request written while the TAP still sees the last
       BIST's done waits for that done to fall and is then set on a later
       falling edge of ``tap_tck``. Update-DR with 0 has no effect. The
       request clears when the core's done returns through the synchronizer.
   * - MBIST_STAT
     - 4'b1001
     - 3
     - Captures {fail, done, busy}, so busy is shifted out first. busy is the
       pending request. done is set when a BIST finishes while a request is
       pending, and cleared when a new request is set and by a TAP reset.
       fail is that BIST's result, the OR of the MBIST_MAP bits.
   * - MBIST_MAP
     - 4'b1010
     - 18
     - Captures the map of failing SRAMs, bit 0 shifted out first. Bit i is
       set when SRAM i of the table below failed the last BIST. The map is
       cleared when a new request is set and by a TAP reset, and it is valid
       while done is set.
   * - BYPASS
     - 4'b1111 and all other codes
     - 1
     - Captures 0.

The request, done and the map change on falling edges of ``tap_tck``. The
core's done comes back through a synchronizer on ``tap_tck``, and the map is
held by the core while done is high. The TAP takes the map on the first
falling edge at which it sees done and keeps it only if done is still high
three ``tap_tck`` cycles later. Only then does it set done, load MBIST_MAP
and withdraw the request. A core reset in that window drops done, so the
TAP discards the map, keeps the request, and the core runs the BIST again
after its reset.

Test-Logic-Reset clears the request, done and the map, whether
``tap_trst_n`` or TMS brings the TAP there. Either way is a TAP reset in
this document. A BIST that finishes after a TAP reset sets neither done nor
any map bit. The TAP is held in reset in scan mode, so the map must be read
before a scan test.

Each bit of MBIST_MAP names one SRAM. The positions are the centres of the
macros on the die, in micrometres from its lower left corner, with the
partitions placed as in Dill-CFAR floorplan and clocking. A line buffer is
two SRAMs, the first holding beats 0 to 255 of a line and the second beats 256
to 511.

.. list-table:: SRAMs of MBIST_MAP
   :header-rows: 1
   :widths: 6 40 30 12 12

   * - Bit
     - Instance
     - Content
     - x
     - y
   * - 0
     - ``u_part0.u_line_buffer.g_sram[0].u_sram.u_macro``
     - line buffer 0, beats 0 to 255
     - 233.8
     - 82.1
   * - 1
     - ``u_part0.u_line_buffer.g_sram[1].u_sram.u_macro``
     - line buffer 0, beats 256 to 511
     - 655.2
     - 82.1
   * - 2
     - ``u_part0.u_line_buffer.g_sram[2].u_sram.u_macro``
     - line buffer 1, beats 0 to 255
     - 233.8
     - 904.5
   * - 3
     - ``u_part0.u_line_buffer.g_sram[3].u_sram.u_macro``
     - line buffer 1, beats 256 to 511
     - 655.2
     - 904.5
   * - 4
     - ``u_part1.u_line_buffer.g_sram[0].u_sram.u_macro``
     - line buffer 0, beats 0 to 255
     - 233.8
     - 2155.7
   * - 5
     - ``u_part1.u_line_buffer.g_sram[1].u_sram.u_macro``
     - line buffer 0, beats 256 to 511
     - 655.2
     - 2155.7
   * - 6
     - ``u_part1.u_line_buffer.g_sram[2].u_sram.u_macro``
     - line buffer 1, beats 0 to 255
     - 233.8
     - 1333.2
   * - 7
     - ``u_part1.u_line_buffer.g_sram[3].u_sram.u_macro``
     - line buffer 1, beats 256 to 511
     - 655.2
     - 1333.2
   * - 8
     - ``u_part2.u_line_buffer.g_sram[0].u_sram.u_macro``
     - line buffer 0, beats 0 to 255
     - 2451.8
     - 82.1
   * - 9
     - ``u_part2.u_line_buffer.g_sram[1].u_sram.u_macro``
     - line buffer 0, beats 256 to 511
     - 2030.4
     - 82.1
   * - 10
     - ``u_part2.u_line_buffer.g_sram[2].u_sram.u_macro``
     - line buffer 1, beats 0 to 255
     - 2451.8
     - 904.5
   * - 11
     - ``u_part2.u_line_buffer.g_sram[3].u_sram.u_macro``
     - line buffer 1, beats 256 to 511
     - 2030.4
     - 904.5
   * - 12
     - ``u_part3.u_line_buffer.g_sram[0].u_sram.u_macro``
     - line buffer 0, beats 0 to 255
     - 2451.8
     - 2155.7
   * - 13
     - ``u_part3.u_line_buffer.g_sram[1].u_sram.u_macro``
     - line buffer 0, beats 256 to 511
     - 2030.4
     - 2155.7
   * - 14
     - ``u_part3.u_line_buffer.g_sram[2].u_sram.u_macro``
     - line buffer 1, beats 0 to 255
     - 2451.8
     - 1333.2
   * - 15
     - ``u_part3.u_line_buffer.g_sram[3].u_sram.u_macro``
     - line buffer 1, beats 256 to 511
     - 2030.4
     - 1333.2
   * - 16
     - ``u_det_queue.u_bank0.u_macro``
     - detection queue, bank 0
     - 2327.1
     - 1059.5
   * - 17
     - ``u_det_queue.u_bank1.u_macro``
     - detection queue, bank 1
     - 2327.1
     - 1178.3

All four SRAMs of a partition are tested by one engine with the same
accesses, and both queue banks by another. All four bits of one partition, or
both queue bits, set together therefore point to that engine or its nets
rather than to four separate memories.



Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Detection queue written and read in one cycle, different banks
     - Both happen. The queue holds 512 records in its SRAMs. A write is
       refused when the queue held 512 records at the start of the cycle, even
       if one is read in that cycle. A record written in cycle t gives
       ``det_tvalid`` at the earliest in cycle t + 5, and an empty queue gives
       ``det_tvalid`` low. Beyond the SRAMs, up to four records are between a
       read and the prefetch buffer's output, and the skid and output
       registers hold two more, so the queue and the output stage together
       hold 518 records. Status bit 23 shows that the SRAMs have held 512.
   * - Detection queue written and read in one cycle, same bank
     - The read goes first. The write waits one cycle in the collector's
       output register and is written in the next cycle, when the two
       pointers sit on opposite banks. No record is lost or reordered.
   * - Several partitions offer a record or token in one cycle
     - The collector takes one item per cycle, round-robin, starting with the
       partition after the one it served last. Each partition's records keep
       their order. The order between partitions is free, and the bench checks
       each partition's records in order and each frame's records as a set.
   * - A frame's fourth token offered with another partition's hit
     - The end record is written after all hit records that preceded the
       frame's tokens. The other hit belongs to the next frame, and whether it
       comes before or after the end record is free.
   * - Ring update during a frame
     - The new configuration applies from the next frame start. The exact
       window is in the Dill-CFAR design specification, Configuration.
   * - Commit and line 0 of a frame in one cycle
     - The frame uses the word committed before that cycle, and the new word
       applies from the following frame.
   * - ``ring_update`` in the same ``ring_clk`` cycle as the core's request
     - The shadow takes the new word and the update toggle flips once. That
       one flip answers the request, and the core commits the new word.
   * - Shift and update on one ``ring_clk`` edge
     - ``ring_update`` wins and the ring does not shift.
   * - BIST request during traffic
     - The core stops accepting beats, drains, and closes a frame in progress
       with an end record carrying flag 44 before ``bist_mode`` rises. BIST
       waits while the consumer holds ``det_tready`` low. Beats accepted
       before ``mag_tready`` falls are processed as usual before an open frame
       is closed. Beats offered
       after it are not accepted, and after the BIST they are discarded until
       ``mag_tuser`` (flag 45 in the next frame).
   * - A marker and a line start for one partition
     - One start transfer per cycle on each partition's bus, in the order the
       dealer sends them. A marker does not fall inside a line. Its token
       follows all records of the lines received before it. Markers to
       different partitions may go in the same cycle.
   * - Ring reset during an update
     - The staged word is dropped, the core keeps its old configuration and
       the shadow returns to the defaults. The host must load the word again.
   * - Ring reset while the core waits for its configuration
     - The core repeats its request. The ring side answers after its reset,
       and the core commits the default word.
   * - Core reset during a status handshake
     - The ring keeps the last status word that it showed, not a torn one,
       whether ``ring_clk`` runs or is stopped across the reset at any
       phase. The ring side sees the reset and drops a capture not yet
       shown, so no word that answers a request from before the reset is
       shown after it. After the reset the core starts a new handshake with
       its reset status (see the Dill-CFAR design specification, Register
       ring and crossings).
   * - Ring reset during a status handshake
     - The held word and the ring register clear. The first handshake after
       the release brings a whole word again, old or new but never torn,
       with bit 23 as the core had it. An update before that handshake
       completes reads 0 (see the Dill-CFAR design specification, Resets).
   * - Queue full while a BIST drains
     - A BIST waits while ``det_tready`` is low, and records that reach the
       queue meanwhile, the end record with flag 44 among them, can fill it
       and set status bit 23. The BIST then neither sets nor clears the bit.
   * - Core reset during an update's staging
     - The staged word is lost, but the core's request after the reset
       fetches the shadow, which already holds the new word.
   * - MBIST_CTRL written while a request is pending
     - No effect.
   * - TAP reset (``tap_trst_n`` or TMS) during a BIST
     - The request clears, the BIST completes, and its result is dropped.
   * - TAP reset (``tap_trst_n`` or TMS) just after a request
     - Whether the BIST starts is free. Once the core has seen the request it
       completes the BIST, and the result is dropped.
   * - Core reset during a BIST
     - The BIST is abandoned. The TAP request is still set, so the BIST runs
       again once the core holds its configuration.
   * - Core reset just after a BIST's done
     - Within three ``tap_tck`` cycles of the TAP seeing done, the TAP
       discards the map it took and keeps the request, and the BIST runs
       again after the reset. Later, the TAP has kept the map and the result
       stands.
