==============================
Dill-CFAR design specification
==============================

Dill-CFAR is the order-statistic CFAR detector of our imaging radar
processor. It takes range-Doppler magnitude frames of 256 lines of 1,024
cells, finds for each cell the k-th smallest value of a window of reference
cells around it, and reports a hit when the cell exceeds that statistic times
a scale factor. It runs at 175 MHz in IHP SG13G2. Releases up to 1.2 ran
at 156.25 MHz, and release 2.0 keeps their function, interfaces, outline and
pins at the faster clock. Release 2.1 keeps release 2.0's and drops a rule on
how the host may stop ``ring_clk`` across a core reset (see Register ring and
crossings). Release 3.0 keeps release 2.1's function, ports and pin order in
a die 7.3% smaller (see Outline).

The design has two hardened levels. The top ``dill_cfar`` receives the lines,
deals whole lines round-robin to four copies of the partition
``cfar_partition``, collects the hit records they produce, queues them and
sends them out. All the detection work is done in the partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 14 36

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - partition
     - ``cfar_partition``
     - ``u_part0`` to ``u_part3``
     - 33,798
     - four RM_IHPSG13_1P_256x32_c2_bm_bist (ping-pong line buffers)
   * - top
     - ``dill_cfar``
     -
     - 6,199
     - two RM_IHPSG13_1P_256x48_c2_bm_bist (detection queue)

The planned cells are the synthesized counts at ``LANES`` = 4 (runs R27 and R28),
141,391 in all with the four partitions. They replace the first estimates of
28,000 and 15,000 cells, which the synthesized design differs from with every
unit present, and nothing was added or cut to meet them.

The partition has one parameter, ``LANES``, the number of selection lanes. Its
default is 4, the value the top uses, and 2 to 5 are accepted. Only 4 and 5
meet the throughput target (see Throughput and frame_cycles). SRAMs, clock
gates, clock muxes, synchronizers, reset synchronizers and lockup latches sit
behind wrapper modules (``sram_256x32``, ``sram_256x48``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``, ``scan_lockup``).

Ports, registers, timing budgets and the outcome of colliding requests are
in the Dill-CFAR interface specification. The placement is described in
Dill-CFAR floorplan and clocking.


Data flow
=========

A magnitude beat carries two cells, cell 2j in bits 15:0 and cell 2j+1 in
bits 31:16. The top counts beats and lines itself, so a line is always 512
beats and a frame 256 lines. The port registers at the west edge take every
beat offered, and a three-entry skid buffer behind them holds the beats that
arrive while ``mag_tready`` falls. ``mag_tready`` comes straight from a
register whose next value depends only on registers at the west end, because
little of the period is left inside the block for this port (see Sizes and
margins). The terms that admit beats, such as the BIST hold and the arrival of
the configuration, come from the centre and are registered at the west end
before they reach it.

The dealer sends line n of a frame to partition n mod 4 over a registered line
bus. One register stage drives ``u_part0`` and ``u_part1`` and feeds a second,
which drives ``u_part2`` and ``u_part3``. With the
first beat of each line it also drives the frame's configuration, which the
partition keeps with that line's buffer.

A partition writes the line into its free line buffer, a pair of 256x32 SRAMs
holding two cells a word (beats 0 to 255 in the first, 256 to 511 in the
second). A line is read out only once it is complete, so a buffer is never
written and read at once. The cells are shifted into a 30-cell window
register: 12 lagging reference cells, 2 guard cells, the cell under test, 2
guard cells, 12 leading reference cells, and one look-ahead cell beyond them.
The window moves one cell every ``ceil(20/LANES)`` cycles, five at ``LANES`` =
4. Read data is registered beside the SRAM pins before any logic. The window
and the running sums of the variability-index unit treat consecutive lines as
one continuous stream, and the next line is complete in the other buffer
before the window needs it, so there is no gap at a line end.

The variability-index unit keeps running sums and sums of squares of both
halves and chooses the full window or one half. The look-ahead cell lets it
work on the window of the next cell, one position ahead of the lanes, so its
choice is ready when a lane takes that cell.

Lanes take cells in turn. A lane copies the 24 reference cells, the cell
under test, the window choice, the line's rank and scale, and the line, cell
and parity for the record into its snapshot register. It then finds the k-th
smallest chosen cell in a slot of 20 cycles and compares the cell under test
with the scaled result. Hits become 48-bit records, which wait in a small hit
FIFO at the partition edge. A full FIFO stops the lane schedule, which stops
the window, which keeps ``line_ready`` low.

The top's collector takes records round-robin from the four partitions into
the detection queue, which spans the two 256x48 SRAMs interleaved by entry
parity. A read and a write go to different banks, so in steady state one
record is written and one read in every cycle. When both want the same bank
the read goes first and the write waits a cycle, after which the two pointers
sit on opposite banks. Each bank's read data is registered beside its pins,
and the bank select after those registers writes it into a four-entry
prefetch buffer. Reads are issued against four credits, which come back as
records leave the prefetch buffer, so that buffer never overflows. A record
leaves it whenever the one-record skid register beside the output registers
is empty, so ``det_tready`` reaches only the output registers and neither the
credits nor an SRAM pin. A full queue stops the collector. Records are not
dropped, so backpressure from ``det_tready`` reaches ``mag_tready``. The core
keeps a sticky flag of the queue having held 512 records, which the host reads
as bit 23 of the status word.


Function
========

The function is bit-exact. The reference model and the RTL must agree on all
records.

Window
------

The cells of a line are x[c] for c = 0 to 1023, 16-bit unsigned. For the cell
under test c, the lagging half is L = x[c-14] to x[c-3] (lower indices) and
the leading half is D = x[c+3] to x[c+14]. The cells c-2, c-1, c+1 and c+2
are guard cells and take no part.

A half is incomplete if any of its cells lies outside the line, so L is
incomplete for c < 14 and D for c > 1009. Cells of neighbouring lines take no
part.

Variability and mean tests
--------------------------

For each half, S is the sum of its 12 cells (20 bits) and Q the sum of their
squares (36 bits). The limits are 4.4 unsigned numbers and are used below as
8-bit integers.

* A half is variable when ``12 * 16 * Q > cfg_vi_limit * S * S``.
* The means differ when ``16 * max(S_L, S_D) > cfg_mr_limit * min(S_L, S_D)``.

A half of all zeros is not variable, and two halves of all zeros do not
differ. Both tests are exact integer comparisons without division.

Choice rule
-----------

The first rule that applies gives the window:

1. L incomplete gives the leading half. D incomplete gives the lagging half.
2. Exactly one half variable gives the other half.
3. Both halves variable gives the full window.
4. Neither half variable gives the half with the larger sum when the means
   differ (the leading half when the sums are equal), and otherwise the full
   window.

For example, at c = 5 the lagging half is incomplete, so the leading half is
chosen whatever the tests say.

Rank and statistic
------------------

The rank is k = clamp(``cfg_rank_full``, 1, 24) for the full window and
k = clamp(``cfg_rank_half``, 1, 12) for a half, so a rank of 0 acts as 1 and
a rank above the cell count acts as the largest. The statistic T is the k-th
smallest value of the chosen cells, where k = 1 is the minimum and equal
values each count.

Threshold
---------

The cell is a hit when ``16 * x[c] > T * cfg_scale``, a strict unsigned
comparison with the 4.4 scale used as an 8-bit integer. Each hit gives one
record.

Selection by seeded passes
--------------------------

A lane finds T by passes. A pass compares all chosen cells with three pivots,
counts the cells below each pivot (``x < p``) and keeps the quarter of the
value interval that holds the k-th value. The first cycle of a pass holds the
72 comparators and three 24-input counts, and the second the count test and
the next pivots. Within an aligned interval the next pivots are shifts and
ORs with no carry chain.

The first pass is seeded from the lane's previous result s. With B the seed
with its low ``cfg_seed_span`` bits cleared, the pivots are B - 2^span, B and
B + 2^span, clamped to 0 to 65535. The two inner intervals are aligned blocks
of 2^span values. An answer in an inner interval continues the aligned search
in that block. An answer in an outer interval restarts the aligned search over
the whole range with pivots 0x4000, 0x8000 and 0xC000. The seed of a lane is
0 after reset. It changes only the number of passes, not T.

Each aligned pass divides the interval by four, so the whole 16-bit range
takes 8 passes and a block of 2^span values takes ceil(span/2) passes. The
worst case is the seeded pass followed by a restart, 1 + 8 = 9 passes of two
cycles. The slot of 20 cycles is one cycle for the snapshot, up to 18 for the
passes and one for the result.

Example: the previous result is 1000, span is 4 and the k-th value is 995.
B is 992 and the pivots are 976, 992 and 1008. The answer lies in the inner
block [992, 1008), the next pivots are 996, 1000 and 1004, then 993, 994 and
995, and T = 995 after three passes.

Lanes take cells strictly in turn along the continuous stream, so lane i
takes the cells c with c mod ``LANES`` = i when ``LANES`` divides 1,024. At
``LANES`` of 3 or 5 the turn carries across line ends. Either way a lane gets
a new cell once every 20 cycles or more.


Records
=======

Records on the detection stream are 48 bits. Hit records are made by the
partition and pass through the top unchanged.

.. list-table:: Hit record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47
     - kind, 0
   * - 46
     - frame parity
   * - 45:38
     - line index in the frame
   * - 37:28
     - cell index, 0 to 1023
   * - 27:26
     - window: 0 full, 1 leading half, 2 lagging half
   * - 25:10
     - magnitude of the cell under test
   * - 9:0
     - statistic T, bits 15:6

The frame-end record is made by the top and is the only record sent with
``det_tlast`` high.

.. list-table:: Frame-end record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47
     - kind, 1
   * - 46
     - frame parity
   * - 45
     - beats were discarded while waiting for ``mag_tuser`` before this frame
   * - 44
     - frame aborted for BIST
   * - 43
     - frame ended early (``mag_tuser`` before line 256, any cut line dropped)
   * - 42
     - misplaced ``mag_tlast`` seen in this frame
   * - 41:33
     - lines of this frame processed (complete and not dropped), 0 to 256
   * - 32:19
     - zero
   * - 18:0
     - hit records of this frame sent

On the hit bus a partition also sends a token for each frame-end marker it
has received, ``{1'b1, parity, 46'b0}``. Tokens are consumed by the collector
and do not reach the detection stream.

The first frame after a core reset or a BIST has parity 0, and the parity
changes with every frame started, whether it ends normally, early or aborted.


Line bus
========

The line bus carries lines and frame-end markers from the top to a partition.
Its ports are listed in the Dill-CFAR interface specification, Partition
ports.

* A start transfer is a cycle with ``line_valid & line_ready & (line_first |
  line_close)``. The top holds a start beat (valid, data and flags) until it
  is taken. ``line_first`` and ``line_close`` are never high together.
* A ``line_first`` start is beat 0 of a line and carries ``line_index`` (0 to
  255) and ``line_frame`` (the parity). The other 511 beats follow as cycles
  with ``line_valid`` high and both flags low. The partition takes each of
  them in the cycle it is presented, whatever ``line_ready`` is. The top may
  leave cycles with ``line_valid`` low between them and sends no start until
  all 512 beats have been sent.
* ``line_drop`` is valid on the 512th beat only. When it is high the line is
  discarded, gives no records, and its buffer is freed.
* A marker is a single ``line_close`` start, never inside a line. It carries
  the parity of the frame it closes on ``line_frame`` and means that all lines
  of that frame for this partition have been sent before it.
* ``line_ready`` comes from a register. It is 1 when the partition has a free
  line buffer and room for a marker (it stores up to two pending markers), and
  it is 0 during reset and BIST.
* ``cfg_*`` are sampled with each ``line_first`` start into a copy kept with
  that line's buffer, and a lane carries rank and scale in its snapshot.

The hit bus back to the top is an ordinary valid and ready handshake.
``hit_data`` is held while ``hit_valid`` is high and not taken. Records leave
in cell order within a line and lines leave in the order received. A marker's
token follows all records of the lines received before the marker and
precedes every record of the lines received after it.


Frame handling
==============

Counting
--------

The top counts beats and lines. ``mag_tuser`` marks the first beat of a frame
and ``mag_tlast`` the last beat of a line, but the count rules. A misplaced
``mag_tlast`` (high on a beat that is not beat 511, or low on beat 511) sets
flag 42 of the current frame and changes nothing else.

Waiting for mag_tuser
---------------------

After a reset, after a BIST and after a frame's 256th line, the top accepts and
discards beats until one has ``mag_tuser`` high. That beat is line 0, beat 0
of the next frame. If any beat was discarded, flag 45 is set in that frame's
end record. A BIST starts a new wait, so only beats discarded after it set
flag 45. ``mag_tlast`` is not checked on discarded beats.

Early end
---------

A beat with ``mag_tuser`` high before the frame's 256th line is complete ends
the frame early (flag 43). If a line is in progress, the top pads it to
512 beats and sets ``line_drop`` on its last beat. It then sends the markers
and starts the new frame with this beat as its line 0, beat 0. For example,
``mag_tuser`` on beat 100 of line 7 gives a frame of seven processed lines,
line 7 is dropped, and the new frame begins with that beat.

Closing a frame
---------------

At the end of every frame, normal, early or aborted for BIST, the dealer sends
one marker to each partition in order with its lines. When the collector has
taken the tokens of a frame from all four partitions, the top writes that
frame's end record into the queue, and the frame is closed. Frames close in
order. All hit records of a frame precede its end record, but records of the
next frame may come before it, so the consumer sorts records by parity.

At most two frames are open, where a frame is open from its first beat until
its end record has been written into the queue. The dealer holds back a
frame's first line until the frame two before it has closed. One parity bit
therefore always tells the open frames apart, and two stored markers per
partition are always enough.


Configuration
=============

The configuration is six fields, loaded over the register ring. Their layout,
ranges and reset values are in the Dill-CFAR interface specification, Register
ring. The core applies a new configuration at the next frame start only.

The core commits a word that has crossed from the ring (see Register ring and
crossings) into its configuration register. The dealer copies that register
onto ``cfg_*`` when it presents line 0 of a frame and keeps ``cfg_*`` until it
presents line 0 of the next frame. Because each line is sampled with its
first beat, lines still in progress from the earlier frame keep the
configuration they started with.

For verification, the commit follows the ``ring_clk`` edge that sampled
``ring_update`` by at most 16 core cycles, and the dealer has presented line 0
of a frame once 64 beats of that frame have been accepted. An update
whose edge comes after the 64th beat of frame F and at least 16 core cycles
before the first beat of frame F+1 is accepted therefore applies from F+1 on,
and not to F. An update nearer a frame start may apply to either frame.


Register ring and crossings
===========================

The ring register is a shift register on ``ring_clk``, daisy-chained through
``ring_in`` and ``ring_out``. While ``ring_update`` is low it shifts on every
rising edge. A cycle with ``ring_update`` high copies the configuration bits
into the shadow register and loads the status word into the ring register, so
the shifts that bring in the next word read the status out.

Three crossings join the ring and the core:

* Update. The shadow is a held word qualified by an update toggle in the ring
  domain, which is synchronized into ``clk``. On a toggle event the core stages
  the shadow and commits it only if the synchronized ring reset stays inactive
  for 4 core cycles after staging. Otherwise it keeps the old configuration.
  While the synchronized ring reset is active, a core that holds a
  configuration counts toggle events from the toggle's reset value of 0. A
  toggle event that it sees while that reset is active or within 4 core
  cycles after it is held and staged when those cycles end. A core without a
  configuration (after its own reset) drops such events and fetches the
  shadow with its request. A ring reset alone therefore never sends the
  default shadow to the core.
* Request. After a core reset the core asks for the configuration again by
  flipping a request toggle, synchronized into ``ring_clk``. The ring side
  answers by flipping the update toggle without changing the shadow. While it
  waits, the core flips the request again every 256 core cycles, because a
  request that meets a ring reset is lost. For the first three ``ring_clk``
  cycles after its reset is released, the ring side only takes the
  synchronized request as its reference and answers no edge, so a ring reset
  alone produces no answer.
* Status. The core sends its status word by a four-phase request and
  acknowledge into a held status word in the ring domain, and starts a new
  handshake whenever the last one has completed. All 24 bits of the word,
  the queue's flag included, cross together. The held word is not torn
  and is at most 32 ``ring_clk`` cycles old when an update captures it,
  except in the first 32 ``ring_clk`` cycles after a reset of either side
  (see Resets).

The status handshake holds its rule whatever the host does with its clocks
and resets: the core loads its status word only while the ring side cannot
copy it, and the ring side shows only a word that the core held whole for the
request it answered, never one captured for a request from before a core
reset. A capture made before a core reset may still be shown on the two
``ring_clk`` edges after the reset, as the last word from before it. The ring
side captures the held
word on the edge on which it acknowledges, and shows it (the word that an
update loads) two ``ring_clk`` edges later, unless it has seen a core reset
meanwhile. The core's reset reaches the ring side through a reset
synchronizer on ``ring_clk``, asserted at once and released two edges after
``rst_n``, and then through a two-stage synchronizer, so that a core reset is
seen within three ``ring_clk`` edges even where ``ring_clk`` was stopped
across it, and no ring register that decides a capture changes between
``ring_clk`` edges. A core reset seen on the ring side ends the handshake
there and drops a capture not yet shown: a capture made on the first edges
after ``ring_clk`` restarts, which may answer a request from before the
reset and may meet the core loading its word, is never shown. ``ring_clk``
may be stopped and restarted, with pulses of full width, at any phase and
for any time, across any order of core, ring and TAP resets, and a BIST run
may be entered meanwhile; a stopped ``ring_clk`` delays the handshake and,
after a core reset, the configuration too (see Resets). After a scan test
every domain is reset (see Scan).

Two updates must be at least 4 ``ring_clk`` cycles apart, so that the core
has staged the first word before the shadow changes again. A full reload
always meets this.


TAP and BIST
============

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions BYPASS, IDCODE, MBIST_CTRL, MBIST_STAT and MBIST_MAP. Codes and registers
are in the Dill-CFAR interface specification, TAP.

A BIST is started by writing 1 to MBIST_CTRL. The TAP sets a request on the
falling edge of ``tap_tck`` in Update-DR, or later if it still sees the last
BIST's done. The request reaches the core through a synchronizer even with
``tap_tck`` stopped in Run-Test/Idle, and stays set until the core's done
returns. The core then:

1. holds ``mag_tready`` low and lets the skid buffer, dealer, partitions, hit
   FIFOs and detection queue drain (the consumer must give ``det_tready``),
2. closes a frame in progress with markers and an end record with flag 44
   (a line in progress is padded and dropped as for an early end),
3. raises ``bist_mode``, which drives ``A_BIST_EN`` of every SRAM, then
   ``bist_run`` for the partitions and for the queue's engine,
4. waits for all ``bist_done`` signals, then lowers ``bist_run`` and
   ``bist_mode``,
5. returns done and a map of 18 fail bits, one for each SRAM, to the TAP,
   where fail is the OR of the map,
6. resets the datapath, holding each partition's ``rst_n`` low for at least
   the minimum length of ``rst_n`` (see Resets), and keeps ``mag_tready``
   low until the ``stat_idle`` of all partitions is high again,
7. then waits for ``mag_tuser`` as after a reset.

Each partition has a March C- engine for its four SRAMs, and the top has
one for its two. March C- writes and reads every word with all zeros and all
ones on the SRAMs' BIST pins, with ``A_BIST_CLK`` on the wrapper's clock. The
top's engine runs both banks together. Each bank's read data is compared
beside its pins, in the queue's read registers, with a copy of the expected
value kept there, and each bank's mismatch flag sets that bank's fail bit a
cycle later, so no compare crosses the SRAM stack. A partition's engine keeps
one fail bit for each of its SRAMs in the same way. A
rising ``bist_run`` while ``bist_mode`` is high starts the engine.
``bist_done`` rises when it has finished and falls on the first rising edge of
``clk`` that samples ``bist_run`` low, and the fail bits are valid while
``bist_done`` is high. The number of cycles from ``bist_run`` to
``bist_done`` is given in Dill-CFAR memory BIST results, Cycles.

The configuration, the status counters and the flags, the queue's flag
included, are kept across a BIST.
A request still set when a core reset ends is served once the core holds its
configuration again, with ``mag_tready`` low throughout.


Resets
======

Each domain has a reset of its own, asserted asynchronously and released
through a two-stage ``reset_sync`` in that domain. ``rst_n`` is synchronized
again inside each partition, and into ``ring_clk`` for the ring side of the
status handshake (see Register ring and crossings). No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Resets the core of the top and of all partitions. The queue is
       emptied, queued records are lost and open frames are forgotten. The
       core then asks for the shadow configuration again and holds
       ``mag_tready`` low until the word has arrived and all partitions are
       out of reset, then discards beats until ``mag_tuser``. The ring and
       the TAP are not affected, but the ring side of the status handshake
       sees the reset and drops a capture not yet shown (see Register ring
       and crossings). The ring keeps the last status word it showed, from
       before the reset, until the first handshake after the release, which
       shows the new word by the 12th rising ``ring_clk`` edge after the
       release, or after the restart where ``ring_clk`` was stopped across
       it, whichever is later. That first word may still show bit 2 clear.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Resets the ring register, the shadow (to the defaults), the held
       status word and the ring side of the crossings, without an
       update toggle, so the core keeps its configuration. A staged word
       whose commit meets the reset is dropped. The held status word reads 0
       until the first handshake after the release, which completes within 8
       ``ring_clk`` cycles of it.
   * - ``tap_trst_n``
     - 4 ``tap_tck`` cycles
     - Puts the TAP in Test-Logic-Reset, loads IDCODE and clears the
       MBIST_CTRL request. A BIST already running in the core completes, and
       its result is dropped in the TAP. Status bits 0 and 1 still show it.

The minimum lengths cover the synchronizers and the crossings. The 4
``ring_clk`` cycles of a ring reset last 80 ns, more than the 4 core cycles
that a staged word waits plus the synchronizer, in all modes.

After release, each domain's logic acts from the third rising edge of its
clock (the first two load the synchronizer), or from the fourth if the
release misses the first edge's setup. The partitions synchronize ``rst_n``
once more and follow two edges later. A ``ring_update`` or shift on the edges
before the logic acts is ignored. One on the edge from which it acts is taken
as on any later edge, and such an update reaches the core (see Register ring
and crossings).

After a core reset alone with the ring running, the configuration arrives and
``mag_tready`` rises between 4 and 200 core cycles after the release. A
request that meets a ring reset is lost, and the core repeats it every 256
cycles. When a ring reset outlasts the core reset by up to 155 core cycles,
the first repeat is answered and ``mag_tready`` rises 258 to 360 cycles after
the core's release. When the two resets overlap in any order, the repeated
request gets an answer after both have ended, and ``mag_tready`` rises within
1,000 core cycles of the later release.


Scan
====

Scan uses eight chains in each partition and eight in the top, balanced so
that the longest chain of a level is at most 5% longer than the shortest (the
Dill-CFAR requirements, Targets). Chain k runs from ``scan_in[k]`` through
``u_part3``, ``u_part2``, ``u_part1`` and ``u_part0``, then the top's segment,
to ``scan_out[k]``.

In shift (``scan_en`` high) the tester drives ``clk`` at 100 MHz. A two-bit
slot counter on the ungated clock steers five ``clock_gate`` cells. Partition
p is clocked in slot p (``shift_clk0`` to ``shift_clk3``) and the top's own
registers in slot 0 (``shift_clk_top``), so each shift clock runs at 25 MHz
and the four partitions shift 10 ns apart. This spreads the load on the tester
supply. The counter is held at slot 0 while ``scan_en`` is low, so the first
edge of every shift burst clocks ``u_part0`` and the top, the second
``u_part1``, and so on. The counter and the gate enables are not scanned. In
capture and in functional mode these five gates are open.

From release 1.2 the register banks of both levels sit behind clock gates of
their own (see Dill-CFAR power, Clock-gating plan). Their test enable is
``scan_en``, so in shift every one of them is open and the chains shift as
before. In capture and in functional mode each follows its bank's load enable:
a bank whose enable is low holds its value at the capture edge, as its hold
multiplexer made it do in release 1.1. A test-pattern tool must therefore
model these gates, which are in the netlist.

With this order each segment shifts before the segment that feeds it, 30 ns
after that segment's previous shift and 10 ns before its next, so no bit is
lost at a boundary. A lockup latch (``scan_lockup``, sg13g2_dllrq_1, open
while its launching clock is low) sits in the top wherever a chain changes
shift clock, four per chain. The one between ``u_part0`` and the top covers
the skew of two trees clocked on the same edge. Hold between shift slots at
the partition boundary must close within the hold-buffer limit (see Sizes and
margins).

The flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement of each level. A flop behind a
bank's clock gate counts as a flop of the gate's own clock, since the gate is
open in shift, so no lockup latch is needed between gated and free flops. The stitch walks the
placed flops in a serpentine, cuts the walk into eight chains whose lengths
differ by one flop at most, and connects each from its scan input to its scan
output. In the top it keeps only the flops on ``shift_clk_top`` in the chains
and puts the others, the slot counter and the TAP, back to plain flops. A
chain never ends on the first stage of a synchronizer. The chains of each
level are listed in a chain file (see the Dill-CFAR integration notes, Scan
chains).

When ``scan_mode`` is high the reset synchronizers are bypassed, the ring
registers are clocked from the top's gated clock through ``clock_mux``, and
the TAP is held in reset. The TAP registers are not scanned. The tester holds
``rst_n`` and ``ring_rst_n`` high through scan shift and capture, so the
bypassed resets are timed in the functional modes only. After a scan test the
flops hold shift data, so every domain must be reset before functional use.
Until then the status word, bit 23 included, has no meaning.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Clock
     - Source
     - Period (ns)
     - Modes
   * - ``clk``
     - port
     - 5.714
     - func, bist
   * - ``clk``
     - port (tester)
     - 10.0
     - capture, shift
   * - ``shift_clk0`` to ``shift_clk3``, ``shift_clk_top``
     - top clock gates
     - 40.0, high 5 ns
     - shift
   * - ``ring_clk``
     - port, asynchronous
     - 20.0
     - all
   * - ``tap_tck``
     - port, asynchronous
     - 40.0
     - all

In shift, ``shift_clkp`` rises on the tester edges 4m + p (at 10p ns within
each 40 ns) and ``shift_clk_top`` with ``shift_clk0``. A partition sees only
``clk``, at 5.714 ns in func and bist, 10 ns in capture, and 40 ns with a 5 ns
pulse in shift. Uncertainty is 190 ps for setup and 50 ps for hold on all
clocks, derates are 5% early and late on cells and nets, and timing is signed
off at slow_1p08V_125C for setup and at that corner and fast_1p32V_m40C for
hold, in all four modes. The SRAMs' fast model is characterized at -55 C and
stands in at the fast corner.

Scan capture runs at the tester's 10 ns, so no test clocks the core at
5.714 ns. The 175 MHz speed grade therefore rests on static timing alone,
that is on sign-off at each level and the flat timing check across both.


Throughput and frame_cycles
===========================

At ``LANES`` = 4 a lane finishes a cell every 20 cycles, so a partition
finishes one every 5 cycles and a line of 1,024 cells every 5,120 cycles. The
four partitions work on consecutive lines at once, so the block finishes a line
every 1,280 cycles, 0.8 cells a cycle, and a 256-line frame in 327,680 cycles
(1.87 ms at 175 MHz).
The limit is 328,000 cycles (the Dill-CFAR requirements, Function). The
margin of 320 cycles a frame is 1.25 cycles per line at the input, or 5 cycles
(one window step) per line in each partition. No per-line overhead is
therefore allowed in steady state. The input could take 2 cells a cycle, so
in steady state ``mag_tready`` is high for 40% of the cycles.

At ``LANES`` = 5 the window steps every 4 cycles (262,144 cycles a frame), and
at 2 and 3 it steps every 10 and 7 cycles, which misses the limit.

``frame_cycles`` is defined on the magnitude stream. Let A(n) be the clock
cycle at which the first beat of the n-th line since the workload started
(counted across frames from 0) is accepted. The bench feeds continuous
dense-clutter frames with ``det_tready`` always high and prints
``FIGURE frame_cycles N`` with N = (A(272) - A(240)) * 256 / 32, rounded down.
The 32 lines of the window include the frame boundary at line 256. The
workload run of the top-level testbench measures exactly the steady-state
figure above, so the design has no per-line overhead.


Sizes and margins
=================

The budgets below were derived from the kit's libraries before layout. Where
a placed or routed run has since measured a figure, the run is named.

SRAM read
---------

The SRAMs give read data 5.3 ns after their clock at the slow corner (the
kit's Liberty, at the small load of a register beside the pins). With the 5%
late derate and a register's setup of about 0.31 ns, the path needs
5.3 x 1.05 + 0.31 = 5.88 ns against 5.714 - 0.19 = 5.524 ns. The read is
therefore 0.36 ns short before any wire or skew, and it closes only because
the SRAM clocks are advanced (see Clock advance and hold). The queue SRAMs are
clocked about 0.36 ns ahead of the top's registers. No logic may sit between
the SRAM and its first register, so in the queue the bank select comes after
those registers, and the top's layout fixes each queue read register in the
two rows beside the pin it takes.

The kit gives the SRAMs' clock to output and a minimum clock pulse width, but
no minimum cycle time. Nothing checks the SRAMs' cycle at 5.714 ns, and this
stays open.

Skew
----

Clock skew is at most 0.6 ns within a domain and 0.8 ns across the hierarchy,
between a sink in the top and a sink in a partition (the Dill-CFAR
requirements, Targets). The SRAM clock advance counts within these limits.

Clock advance and hold
----------------------

The SRAM inputs need 0.9 ns (256x32) and 1.1 ns (256x48) of hold at the slow
corner. The SRAM clock pins are clocked early by at most about 0.4 ns, which
keeps the domain within its skew limit and leaves 0.2 ns for the spread of the
other sinks above the nominal latency. The rest of the hold, 0.5 to 0.7 ns,
is covered by data delay, made of the launching register's clock-to-output
delay, the wire and, where that is not enough, delay cells placed by hold
repair. The advance that the partition's tree reached is given in the
Dill-CFAR floorplan and clocking, Clocking.

Hold buffers
------------

Hold buffers must stay under 2% of cell area at each level (the Dill-CFAR
requirements, Targets). The worst case planned for the top was one delay cell
(sg13g2_dlygate4sd3_1, 16.3 um2) on each of the 236 functional and BIST input
nets of its SRAMs, 3,900 um2 or 1.3% of a planned 300,000 um2. The rest of the
allowance is left for ordinary hold repair, mostly at the shift boundaries. In
the routed partition, hold repair left 252 delay cells of 2,018 um2, 0.34% of
its cell area (R08). The top has no clock tree yet, so its share is not
measured.

Magnitude port
--------------

The magnitude stream has 4.16 ns of input and output delay (see the Dill-CFAR
interface specification, Timing budgets), so 5.714 - 4.16 - 0.19 = 1.364 ns
is left inside for each port path. The budget is fixed in nanoseconds and
did not shrink with the period of release 2.0, because the delays of the
block that drives this stream do not depend on our clock. The budget counts
from the mean clock arrival of the registers, so the path inside covers the
port register's offset from that mean, its clock-to-output delay and the wire
to the pin. The magnitude port registers are therefore kept few, at the west
end and on the top's ordinary tree near its mean arrival, and the top's clock
gate sits beside the ``clk`` pin so that the tree does not run to the centre
and back.

The next value of ``mag_tready`` depends on six registers of the input stage
only: the skid buffer's count, the port's valid and ready registers,
``mag_tready`` itself and the registered admission. An earlier version took
the dealer's ready from the centre of the die and missed its path by 1.57 ns
in the first placement of the top (R03). With the local admission the top's
placement met setup with ideal clocks (R04). The latency bounds above are
checked once the top's tree is built.

Outline
-------

The outline is a 1.2:1 rectangle (the Dill-CFAR requirements, Physical). The
partitions sit two by two around a horizontal spine that holds the top's
logic, with a plain channel of at most 30 um between the west and east
partitions. Release 3.0 keeps release 2.1's RTL, ports and pin edges and
lays both levels out again in a smaller die, at most 5,700,000 um2 against
release 2.1's 6,009,700 um2. That ceiling is the project's own goal for
release 3.0, held by sign-off on the top's die area, beside the specification's
limits, which stay at release 2.1's outline. Each level's floorplan stage
takes the die and core margins as fixed figures from its settings, so that
a later netlist cannot move them, and the floorplan check holds the layouts
to them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die (um)
     - Core (um)
     - Core area (um2)
   * - ``cfar_partition``
     - 1257.12 x 907.20
     - 1247.52 x 899.64
     - 1,122,319
   * - ``dill_cfar``
     - 2585.28 x 2154.60
     - 2543.04 x 2116.80
     - 5,383,107

The die is 5,570,244 um2, 7.3% under release 2.1's, at a ratio of 1.19989.
The figures are those of outline A below, which the comparison of three
outlines at placement and global route chose (see Candidates). They were
derived as follows.

* Partition area. Utilization is the area of the cells after the scan swap
  plus that of the SRAMs, over the core area, and its target is 62% at
  freeze (the Dill-CFAR requirements, Physical). Release 2.1's partition
  netlist, which is release 2.0's, has 497,750 um2 of cells after the scan
  swap and 197,954 um2 of SRAMs at its floorplan (R108), 695,704 um2 in all,
  so the core needs 1,122,103 um2. Release 2.1's core of 1,221,628 um2 was
  sized in release 1.0 for a netlist before the clock gating and holds this
  at 56.95%, so the partition of release 3.0 is about 8% smaller. It stays
  under the specification's partition ceiling of 1,240,600 um2.
* Partition shape. The width must hold the two line-buffer SRAMs side by
  side at the outer end of the spine edge (847.92 um with their gap and
  halo), the pin field and a 10 um corner. The pin field is 340 um long
  (release 2.1: 400 um), which still leaves the 161 pins 2.11 um apart, more
  than four Metal4 tracks. The height then follows from the area and the
  die's aspect, in whole rows of whole sites inside margins of 4.8 and
  3.78 um.
* Spine. The spine holds the top's cells, the two 596.48 x 118.78 um queue
  SRAMs and the buses to the partitions. Release 2.1 stacked the SRAMs back
  to back at the east end, which set its depth at 302.40 um while its cells
  (about 156,000 um2 final, R96) took a quarter of it. Side by side along
  the spine's east half, the spine would need only one SRAM with its halos
  and a channel on each side. That puts the western SRAM beside the east
  partitions' pin fields, so every wire to those pins must run in the
  channel between the SRAM and the partition, since the SRAM blocks Metal1
  to Metal4 and a wire on Metal5 above it has no way down. Outlines B and C
  tried it and failed global route (see Candidates), so release 3.0 keeps
  the SRAMs back to back and the 302.40 um spine, and the die shrinks with
  the partitions.
* Aspect. With a channel c between the partitions, margins mx and my and a
  spine S, a partition of width w and height h gives a die of
  (2w + c + 2mx) x (2h + S + 2my), which must be 1.2:1. The margins hold the
  power ring, so my stays at the five rows of release 2.1 (18.90 um) and mx
  is the nearest figure on the site grid that gives the aspect (21.12 um).
  The channel is 28.80 um, at most 30 um and wide enough for the 28
  south-edge pins (26.9 um) and the TopMetal1 trunk pair.

Candidates
~~~~~~~~~~

Three outlines with the same partition area were compared at placement and
global route (``runs/r108_release_3_0_outline.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 24 12 24 16 16

   * - Outline
     - Queue SRAMs
     - Spine (um)
     - Partition (um)
     - Die (um)
     - Area (um2)
   * - A
     - back to back, as release 2.1
     - 302.40
     - 1257.12 x 907.20
     - 2585.28 x 2154.60
     - 5,570,244
   * - B
     - side by side, channels of 30.1 um
     - 189.00
     - 1221.60 x 933.66
     - 2512.80 x 2094.12
     - 5,262,105
   * - C
     - side by side, channels of 20.7 um
     - 170.10
     - 1216.32 x 937.44
     - 2499.36 x 2082.78
     - 5,205,617

Each is within 0.06% of 1.2:1. A keeps release 2.1's spine and gains only
the partitions' area. B gives each SRAM channel about the depth of release
2.1's, and C the least that holds the two rows of read registers. B and C
overflowed at global route in the channels beside the western SRAM, where
both SRAM channels must also carry all 161 wires of an east partition's pin
field, and A routed as release 2.1 did. Outline A was chosen.

Releases 1.0 to 2.1 used a die of 2685.60 x 2237.76 um with partitions of
1307.52 x 948.78 um around a 302.40 um spine (Dill-CFAR release notes).

Power and IR drop
-----------------

The static IR drop target is 2% per rail at 1.25 times the power of the
dense-clutter workload, and at 1.25 times the power of shift with every flop
toggling (the Dill-CFAR requirements, Targets). IR drop scales with current, so
at the workload's power the budget is 2% / 1.25 = 1.6%. It is shared as 1.1%
for the top and 0.5% inside a partition, because the drops of the two levels
add. The top's share includes the drop along the partitions' TopMetal1, which
neither level's analysis sees whole, so a flat IR run of the project checks the
sum at 1.25 times the workload's power and in shift. In shift the partitions
toggle in different slots, which spreads the peak but not the average that
static analysis uses.

Partitions route signals on Metal1 to Metal5. Their Metal1 rails are joined
straight to vertical TopMetal1 straps, which are the partition's supply pins,
and Metal5 is used for power only over the SRAMs. A first grid with Metal5
straps along the rails left via walls that closed Metal2 and Metal4 to every
crossing wire, and the partition could not be routed (R05). The top routes
signals on Metal1 to Metal5 too and adds TopMetal2 straps, east to west, for
power. Each rail enters at five taps on the north edge and five on the south.
TopMetal2 lines must keep 5 um apart wherever one of them is wider than 5 um
and they run side by side for more than 50 um (the kit's rule TM2.bR), in
straps and rings too. The top's power-grid stage measures this itself and
fails on a closer pair. The grids are described in the Dill-CFAR floorplan and
clocking, Power grid.
