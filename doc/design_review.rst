=======================
Dill-CFAR design review
=======================

Before design work the plan was reviewed against the Dill-CFAR requirements
by working concrete cases through it, and each finding below was shown with
a failing case. All were accepted, and the fixes are part of the Dill-CFAR
design specification. A second review of the plan with the interfaces fixed
found five more cases (S1 to S5). No requirement was eased.

The bench runs named here are the twelve runs of the top-level testbench,
plus the lane testbench ``cfar_lane_tb``, the partition's own testbench and
the planted-fault BIST runs, and all of them pass. R01 to R35 are the runs in
the project's run table. A row is closed when everything that covers it has
passed. The runs named in the rows are those that first closed them. Since
the per-SRAM BIST result, both levels were laid out again (R27, R28), the
top was closed by an ECO round (R32), and the whole sign-off passed at both
levels again (R29, R33), as did the own checks (R34, R35), so every row
below holds on the final layouts.

Some later changes came from layout runs rather than from a review: the
three-entry skid buffer with its local admission, the output skid register
and the queue BIST's compare beside each bank (R03), the partition's
power grid without Metal5 over the core (R05), and the top's clock tree with
the magnitude port registers as ordinary sinks (R13). They are recorded with
those runs and have not had a design review of their own.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Chains ran from ``u_part0`` to ``u_part1`` in slots 0 and 1, so the
       first flop of ``u_part1`` took the bit that ``u_part0`` had just
       shifted and one bit was lost at three boundaries of every chain, while
       timing passed. The ring registers, on the ungated clock, shifted four
       times per shift cycle.
     - serious
     - Chains run ``u_part3`` to ``u_part0`` and then the top, so each segment
       shifts before the one that feeds it. The slot counter is held at slot 0
       while ``scan_en`` is low, and the ring registers take the top's gated
       clock in scan modes.
     - scan shift simulation through every chain of both levels, with a
       flush and an unload from the first shift after capture
       (``make scan-check``)
     - passes on both levels' routed netlists (10,073 and 40,228 bits
       compared, no mismatch); R16 ran it on the netlists of the stitch at
       placement
   * - R2
     - A configuration applied to all partitions at a frame start also
       thresholded the last lines of the previous frame, about 4,700 cells
       still in flight, with the new scale and rank.
     - serious
     - Each line samples ``cfg_*`` with its first beat into a copy kept with
       its buffer, the top changes ``cfg_*`` only when it deals a frame's first
       line, and a lane carries rank and scale in its snapshot.
     - ``cfgchange``
     - passes
   * - R3
     - A frame cut short by ``mag_tuser`` at line 2 never sent tokens, a later
       frame of the same parity closed it with the wrong count, and a
       partition waited for the rest of a cut line.
     - serious
     - Frame-end markers to all partitions at each frame end, a cut line
       padded to full length and dropped, tokens in order, and frames closed in
       order with the error flag.
     - ``malformed``
     - passes
   * - R4
     - A beat accepted on the edge at which ``bist_mode`` rose was cleared by
       the reset after BIST, and a frame paused before BIST was never closed.
     - serious
     - A BIST start first holds ``mag_tready`` low, drains the datapath and
       closes an open frame with an aborted end record. ``mag_tready`` stays
       low until all partitions are out of the reset after BIST.
     - ``bist``
     - passes
   * - R5
     - After a core reset alone the first frame ran on reset values, where a
       zero scale makes every cell a hit, and a start bit left set would run
       BIST again unasked.
     - serious
     - The core requests the configuration again and holds ``mag_tready`` low
       until it has arrived. The BIST start is a request that the TAP clears
       when done returns.
     - ``reset_core``, ``reset_ring``, ``reset_tap``, ``reset_all``,
       ``reset_xfer``
     - pass
   * - R6
     - Pivots seeded around an unaligned result left intervals that shifts and
       ORs cannot split. With a seed of 1000, a span of 4 and a k-th value of
       995 the search ended at 991.
     - serious
     - The seed's low span bits are cleared before the pivots are formed, the
       pivots are clamped, and an answer in an outer interval restarts the
       aligned search. The bound stays at nine passes.
     - ``cfar_lane_tb``, with seeds at block edges and range ends, ties,
       k = 1 and k = 24, and an assertion on the pass count
     - passes
   * - R7
     - Beside a line end the choice rule gave the full window, which still
       held cells of another line.
     - minor
     - An incomplete half forces the other half before any test.
     - all top-level bench runs, which check the first and last 14 cells of
       each line against the model
     - pass
   * - R8
     - North-south TopMetal2 straps ran parallel to the partitions' vertical
       TopMetal1 pins, so no via joined them and every partition failed the
       supply-pin check.
     - serious
     - TopMetal2 runs east to west and joins the partitions' TopMetal1 pins,
       with vertical TopMetal1 trunks in the channels, the spine and the
       margins. The drop budget is shared between the levels.
     - flat IR, and the sign-off grid and IR checks at both levels
     - pass: IR in the whole sign-off of the partition (R15) and of the top
       (R17), and flat IR of both levels at 1.25 times the power (R18), worst
       rail 0.917% in func and 1.651% in shift against 2%
   * - R9
     - With each partition's pins in the middle of its spine edge, the stacked
       queue SRAMs at the east end covered 45% of the east pin field.
     - serious
     - The east partitions are mirrored so that all pin fields are at the
       inner end, and the queue SRAMs stand back to back at the east end with
       their pins facing the partition edges.
     - floorplan check (``make floorplan-check``), and top-level routing
       without overflow
     - pass: floorplan check (R16), and the top routed without overflow or
       router violations (R13)
   * - R10
     - The 256x48 read path through the bank select needed 6.20 ns of the
       6.21 ns available, and SRAM input hold was about 0.7 ns short on some
       130 queue nets.
     - serious
     - Read data is registered beside the SRAM pins with the bank select
       after it, the SRAM clock pins are clocked early (limited by S5), and
       ``A_BM`` is tied high.
     - placed and routed timing at both corners in every mode, hold-buffer
       area
     - pass: sign-off slack in all four modes at both corners for the
       partition (R15) and the top (R17), and hold cells 0.34% and 0.83% of
       cell area (R09, R13), within the limit of ``make own-checks`` (R16)
   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - A short frame followed by two more leaves three frames open. The first
       and the third share one parity bit, so records and tokens of the third
       can be counted into the first, and a partition would need a third
       marker slot.
     - serious
     - At most two frames are open. The dealer holds back a frame's first
       line until the frame two before it has closed, and each partition
       stores up to two markers, with ``line_ready`` low when both are taken.
     - ``restart``, ``malformed``
     - pass
   * - S2
     - After a BIST or a core reset in mid-frame the source goes on with the
       interrupted frame, and the top took its next beat as line 0, beat 0,
       so every later line was misaligned.
     - serious
     - After a reset, a BIST or a frame's 256th line the top discards beats
       until ``mag_tuser`` and flags the discard in the next end record.
     - ``restart``, ``bist``, ``reset_core``
     - pass
   * - S3
     - A ring reset during an update clears the shadow and the update toggle
       at once. The core can see a toggle event and load a cleared or
       half-changed word, so a ring reset alone changes the configuration.
     - serious
     - The core stages the word and commits it only if the synchronized ring
       reset stays inactive for a few cycles after staging, and it ignores
       toggle events during a ring reset and shortly after it.
     - ``reset_ring``, ``reset_xfer``
     - pass
   * - S4
     - Clocked from the top's tree, which runs to the clock gates by the
       centre and back, the magnitude port registers start so late that
       ``mag_tready`` cannot reach its pin in the time left inside the block.
     - serious
     - The top's clock gate sits beside the ``clk`` pin, and the port budgets
       count from the mean clock arrival of the registers, so the port
       registers are ordinary sinks kept within 0.05 ns of the mean. An early
       branch was tried (R10) and widened the skew across the hierarchy to
       0.862 ns, so it was removed (R13). The next value of ``mag_tready``
       depends only on registers of the input stage (R03, R04).
     - post-route slack of the top in every mode, its port-register offsets,
       sign-off's clocks and slack checks, and flat timing with skew across
       the hierarchy (``make own-checks``)
     - pass: port registers within 0.05 ns of the mean in func (R13),
       sign-off clocks and slack (R17), flat timing with 0.576 ns of skew
       across the hierarchy at the slow corner against 0.8 ns (R13, R16)
   * - S5
     - The planned 0.7 to 1.0 ns advance of the SRAM clock pins alone exceeds
       the skew limit per domain.
     - serious
     - The advance is limited so that the SRAM clock pins stay within the
       domain's skew, and the rest of the SRAM input hold is covered by data
       delay within the hold-buffer limit.
     - placed and routed timing, hold-buffer area, and flat timing with
       skew per level (``make own-checks``)
     - pass: partition SRAM clocks 0.35 to 0.38 ns early (R09), skew per
       level within 0.6 ns with the SRAM clock pins included (R16), hold met
       at both levels (R15, R17) with 0.34% and 0.83% hold cells (R09, R13)


Review of the per-memory BIST result
====================================

The proposed change gives each of the 18 SRAMs its own BIST fail bit, four
from each partition's March engine and two from the queue's, and shows the
18-bit map in MBIST_STAT beside fail, done and busy. It was reviewed against
the specification, the interface and the present RTL by working resets of
each domain, TAP sequences and planted faults through it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B1
     - A core reset lands after the TAP's done synchronizer has taken
       ``tap_done`` high but before the TAP loads the result, up to about two
       ``tap_tck`` cycles after done rises. ``rst_n`` clears ``tap_done`` and
       the map together, yet the TAP still sees done, loads an all-zero map
       and drops the request. MBIST_STAT then shows done with fail 0, the
       BIST is not run again, and a failing SRAM passes. A reset on the load
       edge itself can leave the map torn. Today's single fail bit has the
       same fault.
     - serious
     - The TAP commits a loaded map, sets done and drops the request only if
       the synchronized done is still high two ``tap_tck`` cycles after the
       load, which shows that the core held done and the map a whole cycle
       past it. Otherwise the TAP discards the map and keeps the request, and
       the core runs the BIST again after its reset. fail is formed in the TAP
       as the OR of the committed map. The interface's list of colliding
       requests gets this case.
     - planted-fault runs with a core reset stepped through every core cycle
       from ``tap_done`` rising to four ``tap_tck`` cycles later, each ending
       with the planted bit set and never with done and a clear map
     - fixed in 78c3722; the planted-fault runs pass (``make bist-faults``),
       and the sign-off fault of a TAP that keeps an unconfirmed map is caught
   * - B2
     - Nothing in sign-off's bench can set a map bit. The kit's SRAM models
       never fail, the bench may not reach inside the design, and the top's
       bench already has the twelve runs that sign-off allows. A mutant that
       holds map bit 9 at 0, or swaps bits 8 and 9, passes every run, as the
       March engines' mutants already do. New expressions in the March engine
       can enter the draw, and the partition's mutant check stands exactly at
       its bar of 26 of 30.
     - serious
     - The planted-fault runs form a bench of the project's own beside the
       lane bench, run by ``make check``. Each run forces one data-out bit of
       one macro stuck at 0 or at 1 by its instance path, in the RTL and on
       the final netlists, and checks that the map shows exactly that bit and
       that fail is set. One run plants faults in two partitions at once. Map
       mutants that sign-off's bench cannot reach are listed with this bench
       as their check, and a count below its bar stands in the pending list
       until the bench is improved.
     - the planted-fault runs, and sign-off's mutant check at both levels
     - fixed: 27 planted-fault runs pass on the RTL and on the routed netlists
       (``make bist-faults``, ``make bist-faults-netlist``), two of them with
       faults in two SRAMs; sign-off's fault check shows that they catch the
       March engine skipping its reads or its descending elements. Sign-off's
       own mutant check still counts those two mutants as survivors, because
       its bench cannot plant a fault
   * - B3
     - Taken as written, the two queue bits are the existing mismatch flags
       of ``queue_march``. Each is high for one cycle after a failing compare,
       and done rises two cycles after the last compare, so even a fault in
       the last read is gone by then. Bits 16 and 17 read 0 while fail
       reads 1.
     - minor
     - ``queue_march`` keeps one sticky bit for each bank, set by that bank's
       mismatch flag and cleared with ``fail`` on the rising ``run``, and
       ``fail`` becomes their OR. The last compare reaches them a cycle before
       done, as it reaches ``fail`` today.
     - planted-fault runs in ``u_bank0`` and ``u_bank1``
     - fixed in 78c3722; the runs in ``u_bank0`` and ``u_bank1`` pass
   * - B4
     - MBIST_STAT becomes 21 bits, and a 3-bit scan still reads it only while
       this TAP is alone between the chip's TDI and TDO. With TDI, another TAP
       and then this block in one chain, a 35-bit scan that reads the other
       TAP's 32-bit IDCODE with MBIST_STAT selected here returns busy, done,
       fail and map bits 0 to 17, followed by only 14 bits of that IDCODE.
       With the order reversed, a write to the other TAP loads map bits in
       place of its data.
     - minor
     - MBIST_STAT stays 3 bits. The map is read through a new instruction
       MBIST_MAP (``4'b1010``, 18 bits, bit i is SRAM i), captured from the
       same register, so every length already given stays valid. The
       interface's instruction table and the integration notes list the new
       instruction and its length.
     - the bench's ``bist`` run, reading MBIST_STAT with 4 bits (the fourth
       must be the first TDI bit) and MBIST_MAP with 18 bits
     - fixed in 78c3722; the bench's ``bist`` run reads both registers at
       their lengths with a pattern shifted in behind them
   * - B5
     - A part fails with map bit 9. The proposal names that SRAM only by its
       RTL path (``u_part2``, ``g_sram[1]``) and in the reference model, and
       neither is handed off. In the hand-off layout the macro is
       ``u_line_buffer.g_sram[1].u_sram.u_macro`` inside the partition's own
       GDS, and ``u_part2`` is placed mirrored (FN), so that SRAM is the second
       from the east end of its southern, outer row. Nor can a test program
       learn from the proposal that a scan test clears the map, since scan
       mode holds the TAP in reset.
     - minor
     - The interface's TAP section and the integration notes give a table of
       the 18 bits with each macro's instance path in the hand-off netlists
       and layouts, the buffer and beats it holds, and its row and end on the
       die after the partition's orientation. They also state that the map is
       valid only with done and is cleared by a new request, a TAP reset and
       scan mode, so it is read before any scan test. All four bits of one
       partition, or both queue bits, set together point to the shared March
       engine or its test-pin nets rather than to separate SRAMs.
     - the planted-fault runs, one for each of the 18 macros, each reached
       by the path in the table
     - fixed: the table is in the Dill-CFAR interface specification, TAP, and
       the runs of all 18 macros pass
   * - B6
     - Sign-off's crossing list declares the result as held data from
       ``u_bist_control.tap_fail`` into ``u_jtag_tap.fail_flag_q`` only. The
       TAP's new map register is then an undeclared crossing, and once fail is
       formed from the map (B1) the entry names a register that no longer
       exists. Either way the crossings check fails.
     - minor
     - The qualified entry takes the 18-bit ``u_bist_control.tap_fail`` into
       the TAP's map register, which loads on the synchronized done. The
       existing 6.4 ns bound from ``clk`` to ``tap_tck`` already covers the 18
       paths, which settle long before the load two ``tap_tck`` edges after
       done is sampled. The SDC comment on the TAP crossings speaks of the map.
     - sign-off's crossings check at the top
     - fixed: the crossing entry names ``u_jtag_tap.map_taken_q``; sign-off's
       crossings check passes at the top


Review of status bit 23 (release 1.1)
=====================================

Release 1.1 adds status word bit 23, a sticky flag that the detection queue
has held 512 records since the core's reset, and builds it as a metal-only
ECO on the top's spare cells. Before the layout change, the proposed RTL (a
core-side flag, bit 23 of the held word and of the ring's copy, and the ring
register's load of it) was read against the specification by a reviewer who
had not worked on it. The reviewer worked the crossing, core and ring resets
between request and acknowledge, BIST and scan in unit simulations and in
the bench, and found the cases below (Q1 to Q11). The RTL change was kept as
proposed. The specification, the bench and the layout change took the
fixes, and all of them live in the release's patch
(``eco/dill_cfar/change.patch``) and its edit list
(``eco/dill_cfar/change.tcl``).

The bench runs named here are those of the patched bench. Sign-off allows
twelve runs a bench, so the new scenarios went into the existing runs that
fit them: ``reset_core`` fills the queue and resets the core against status
reads, ``bist`` runs a BIST with the queue full and one with it idle, and
``reset_xfer`` puts ring resets around the fill and around reads.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Q1
     - The bench's status check expects bit 23 to be 0 in every read, and
       no run was meant to fill the queue. The ``random`` run does fill it
       under Verilator (``det_tready`` low for 15,000 cycles), so the bench
       fails on the change, and a mutant of the new logic would survive in
       the other runs.
     - serious
     - The bench predicts bit 23 from the port traffic alone: a record
       cannot exist before its line's cells have been scanned, and every
       record exists within 12,000 cycles of its line unless a full queue
       holds it back. A read that the bounds cannot decide is reported. Bit
       23 is judged in every status read, and it may never fall without a
       core reset.
     - every run; ``random`` reads the bit set, ``workload`` clear
     - fixed in the patch; no read was left undecided
   * - Q2
     - The generated ECO patch maps a register only onto a spare of the
       same master. The spare flop is ``sg13g2_sdfrbp_1``, and the change's
       synthesis gives plain flops, and-or gates and ORs, so the three
       registers and their gates would be placed as new cells on the base
       layers. A forced mapping would leave the spare's scan pins open, and
       each register needs its own reset (core, none, ring).
     - serious
     - The metal-only mode maps a patch onto the spare kinds and stops at
       the first cell that no spare can take. The generated patch stops at
       an OR2 (run R49), so the patch is written by hand on seven spares,
       with each reset, clock leaf and scan neighbour named.
     - the round's own stop (R49); equivalence of the ECO's netlist with
       the changed RTL; frozen base layers at sign-off
     - fixed: R51 routed it with no cell added, removed or moved
   * - Q3
     - "Held 512 records" is exact inside (the queue's registered full
       flag is set in exactly the cycles with 512 records in its SRAMs) but
       undefined at the ports, where the prefetch buffer and the output
       stage hold up to six more.
     - minor
     - The interface specification states the port-level meaning: with
       ``det_tready`` low from an empty block the bit sets with the 518th
       record, 518 records held always set it and 511 or fewer never do.
     - ``reset_core``: 517 records read clear, the 518th sets the bit
     - fixed in the patch
   * - Q4
     - After a core reset the ring still shows the word from before the
       reset, bit 23 set, until the first handshake after the release. The
       specification gave no bound, and a long core reset also breaks the
       32-cycle age of the word.
     - minor
     - The specification, Resets, bounds it: the first handshake completes
       within 12 ``ring_clk`` cycles of the release, and the age rule
       excludes the first 32 cycles after a reset of either side.
     - ``reset_core``: a core reset released 0 to 15 ring cycles before an
       update gives the whole old or new word, the new one from 12 cycles
       on (seen from 182 ns)
     - fixed in the patch
   * - Q5
     - A ``ring_clk`` stopped across a core reset leaves the ring with a
       synchronized request and no acknowledge. The core's reset forgets
       the handshake, and the ring copies the held word on its first edge
       after the restart, which can fall while the core loads the word:
       the copy can be torn. This is older than bit 23 and holds for every
       bit. The bench's ``reset_core`` run makes this stop, and at zero
       delay it reads a whole word.
     - serious
     - Not fixable in the metal: the handshake would need the core to wait
       for the acknowledge to fall after its reset. The specification now
       requires ``ring_clk`` to run through a core reset and 4 cycles
       after it, or a ring reset after the clock restarts and before the
       next update; the interface's row on a core reset during a handshake
       says so.
     - reasoning and the reviewer's unit simulation (a capture 1.0 ns after
       the held word changed); no bench run can show the tear at zero delay
     - closed in release 2.1: fixed in the top's RTL (Review of the status
       handshake and queue read plan, U1); the handshake bench fails on
       release 2.0's RTL and passes on 2.1's, and the host rule is gone
   * - Q6
     - A ring reset clears the ring's copy, so an update reads 0 until the
       next handshake. The specification gave no bound.
     - minor
     - The specification, Resets: the held word reads 0 for at most 8
       ``ring_clk`` cycles after the release.
     - ``reset_xfer``: 12 ring resets with an update 0 to 11 ring cycles
       after the release, and 20 around the fill; 0 or a whole word, the
       whole word from 8 cycles on, bit 23 never falling
     - fixed in the patch
   * - Q7
     - A BIST with a full queue: the BIST drain waits for the queue, and
       records that arrive meanwhile (the end record with flag 44 among
       them) can fill it and set bit 23. The BIST itself neither sets nor
       clears the flag, which is on the core reset, not the datapath reset.
     - minor
     - The interface specification says so in the status word and in its
       list of colliding requests.
     - ``bist``: bit clear after a BIST alone; a BIST requested with the
       queue full and ``det_tready`` low for 5,000 cycles waits, the held
       records come out whole, and the bit stays set through two BISTs
     - fixed in the patch
   * - Q8
     - After a scan test the new flops hold shift data, and no document
       asked for resets before functional use. The chains, the STIL file
       and the shift simulation change with three more flops.
     - minor
     - The specification, Scan, requires every domain to be reset after a
       scan test. The flops join chains 5, 4 and 3 next to flops of their
       own clock tree, and the release's STIL file is written again.
     - scan check and shift simulation of the ECO's layout (R52)
     - fixed
   * - Q9
     - The crossing of the held bit to the ring: the held word loads only
       with request and acknowledge low, and the ring copies only on the
       synchronized request, so bit 23 crosses with the other bits. The
       netlist names of the new bit are spare cells.
     - none
     - The ECO's sign-off configuration names ``spare_6_flop`` and
       ``spare_5_flop`` in the status word's crossing entry.
     - sign-off's crossings check on the ECO's layout (R51)
     - correct as proposed
   * - Q10
     - Latency and age of bit 23: it sets one core cycle after the queue
       first holds 512 records and is read at most 32 ``ring_clk`` cycles
       later; bits 39:24 load 0.
     - none
     - The interface specification states the latency.
     - ``reset_xfer`` compares all 40 bits of every read against a window
       calibrated from the ports
     - correct as proposed
   * - Q11
     - The status word's width and bits are stated in the interface, the
       specification, the integration notes' spare table and the release
       notes.
     - minor
     - Each is updated: the first three in the patch, the release notes
       here.
     - reading
     - fixed

Review of the clock-gating plan (release 1.2)
=============================================

Release 1.2 puts the register banks of both levels behind clock gates to
recover power (Dill-CFAR power, Clock-gating plan). Before the RTL changed,
the plan was read against the specification by a reviewer who had not worked
on it. The reviewer checked every bank's proposed enable against release
1.1's priority chains, the resets, BIST, scan shift and capture, each mode
change, the ring and TAP domains, the enables' timing and the IR peak, and
ran a short simulation of the kit's gate cell against ungated flops (no race).
The partition's table was found exact. The findings below (R1 to R10) were
fixed in the plan, the RTL, the scripts and the specification before the
layouts were built. One more case came from the bench, not the review: a
two-state simulation from a random start, in which the core reset is low from
time zero, resets a flop only at a clock edge, so a gate closed through the
reset left an old line's records behind (the ``reset_all`` run with a random
start). Every gate is therefore open while the core reset is asserted (plan
rule G5).

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The scan stitch and the scan check find a flop's clock by tracing
       back through buffers and clock muxes only, so a flop behind a bank
       gate would count as on another clock. The stitch would swap some
       4,350 partition flops back to plain flops, and both checks would
       still pass with balanced chains.
     - serious
     - Both trace through a bank gate to its ``CLK`` (rule G11); the check
       also holds every bank gate's ``SCE`` to ``scan_en``.
     - scan check with two new bad inputs (a gate closed in shift, a gated
       flop left plain); chains of 566 flops a partition chain as before
     - fixed
   * - R2
     - The partition's spread over registers and SRAM clock pins was
       0.561 ns against 0.6 ns in release 1.1, and the plan gave no budget
       for gated subtrees.
     - serious
     - Rule G10 states the budget, the SRAMs' advance is measured from the
       new tree's mean, and gated port registers stay under the port check.
     - clock report of the tree stage, flat timing's skew by domain,
       sign-off's clocks check
     - fixed (figures in the release notes)
   * - R3
     - ``east_config`` copies ``west_config`` in every cycle; gated on
       ``config_load`` it would give ``u_part2`` and ``u_part3`` the
       previous frame's configuration.
     - serious
     - Not gated (its enable is high in every cycle, rule G2).
     - lockstep comparison with release 1.1 under all bench runs
     - fixed
   * - R4
     - The magnitude port's data registers load in every cycle; the only
       enable would be the ``mag_tvalid`` port, late in the cycle.
     - serious
     - Not gated.
     - lockstep comparison
     - fixed
   * - R5
     - The top's banks had no stated enables; ``config_word`` needs the
       negation of the staging branch ahead of it, and ``cmd_data`` its own
       enable apart from the command fields.
     - minor
     - The top's table in the plan gives each enable as built, with the
       whole priority chain.
     - lockstep comparison with a planted wrong enable (fails with 67
       mismatches); sequential equivalence of both releases' RTL
     - fixed
   * - R6
     - The read registers' record must be taken on the edge at which the
       SRAM reads; one taken from the read being issued opens an edge early
       and keeps the word before.
     - minor
     - ``sram_read[s]`` is a flop of the registered strobes; an assertion
       in the line buffer holds the register open whenever read data
       arrives.
     - assertion, partition bench (``bus``, ``bist``), planted-fault BIST
       runs
     - fixed
   * - R7
     - Rule G8 said ``scan_en`` is held by case analysis in capture; it is
       free there, so every ``SCE`` pin is timed from the port.
     - documentation
     - Rule G8 corrected.
     - sign-off's slack check in capture
     - fixed
   * - R8
     - The specification and the integration notes said every clock gate is
       open in capture; bank gates follow their enables there, so a
       test-pattern tool must model them.
     - documentation
     - Both corrected (Scan; Scan chains, capture procedure).
     - reading
     - fixed
   * - R9
     - The longest enables (``advance``, ``start``) drive the two largest
       banks, and some enables start at ports (``line_valid``,
       ``hit_ready``, the top's ``det_tready``).
     - minor
     - Rule G7 names them; sign-off and the flat timing report each gate's
       setup and hold.
     - sign-off slack (gating), flat timing
     - fixed
   * - R10
     - Counts and reasons: the window's shift bank has 547 flops, the skid
       entries 34, the timer values hold at four lanes, and the ring's
       reason for staying ungated contradicted the specification.
     - documentation
     - Plan corrected.
     - reading
     - fixed

Review of the 175 MHz timing plan (release 2.0)
===============================================

Release 2.0 runs ``clk`` at 5.714 ns in func and bist with release 1.2's
function, outline and pins (Dill-CFAR timing results, Timing plan for
175 MHz). Before any RTL change, the plan was reviewed apart from the work
that made it. The review read the plan against the Dill-CFAR design
specification, the interface specification, the floorplan and clocking, the
power and IR notes and the integration notes, together with the timing record
of release 1.2's layouts at the new period (R72), the record of the top's hold
cells (R73), and the constraint and layout changes since release 1.2. It
worked through the SRAMs' advanced clocks against their input checks, hold and
the hold-cell budget, each mode change, the clock gates' enables, the crossing
and reset bounds, the partition's budgets and views, IR drop, throughput and
power. Figures were taken from R72's flat timing and the top's sign-off
timing report of R72, from R73, and from the kit's SRAM datasheets and
Liberty files. One short timer session on a two-cell netlist (a flop and a
256x32 SRAM with the kit's fast libraries) checked how a clock uncertainty on
an SRAM clock pin reaches that SRAM's hold checks. The states give what was
done on the layouts of release 2.0 (R75) and the runs that show it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - The queue reads and the domain skew leave the SRAM clock advance a band
       of about 0.09 ns, narrower than the flow's tolerances. In R72 the top's
       registers span 1.620 to 2.104 ns at the slow corner with their mean at
       1.890 ns, so the latest is 0.214 ns above the mean, and the queue SRAM
       clock pins, set to 0.32 ns, came out 0.280 to 0.292 ns ahead and the
       reads missed by 0.010 ns. The reads therefore need about 0.30 ns of
       advance on the extracted routes, and the 0.6 ns limit allows at most
       0.386 ns. The flow aims at 0.36 ns within a window of 0.33 to 0.39 ns
       on estimates, and the extracted routes have moved the advance by up to
       0.04 ns either way. With release 1.2's register spread, the domain
       spans 0.644 ns at 0.43 ns, and at 0.29 ns the reads miss again. The
       specification (Sizes and margins, Clock advance and hold) leaves
       0.2 ns for the sinks above the mean, which release 1.2 already
       exceeds, and R72 itself puts the usable advance at about 0.35 ns.
     - serious
     - Hold the advance to 0.30 to 0.38 ns as measured on the extracted
       routes, with the route stage failing outside that band, and keep the
       top's registers within 0.2 ns above their mean as the specification
       allots. If the band cannot be held, change the read path (a read
       register on a later leaf counted in the skew, or a two-cycle read with
       its proof). The plan should give the band and the read's margin.
     - queue read class of the timing record on the new layout, flat timing's
       skew per domain with the SRAM clock pins, sign-off slack in func and
       bist at the slow corner
     - fixed: queue SRAMs 0.33 ns ahead on the extracted routes and a chain for read registers below
       the mean (none was needed); flat timing meets with the queue reads at +0.015 ns and the top's
       registers and SRAMs within 0.540 ns (R77, R78); two ECO edits for more read time widened the
       domain past 0.6 ns and were left out (R75)
   * - T2
     - The partitions' own ``rst_n`` drivers cannot close the top's
       ``rst_n`` misses. In R72's top sign-off (func, slow) the path is
       already short: the reset register is clocked at 1.781 ns, its output
       is at 2.115 ns, the bypass mux at 2.342 ns and one ``sg13g2_buf_8``
       reaches ``u_part3/rst_n`` at 2.535 ns. The required time is 2.309 ns,
       because the partition's view asks 3.930 ns of setup on ``rst_n``
       (3.89 to 4.50 ns over its slew table). Even the mux alone arrives
       0.033 ns late, and the new head and pin buffers put two stages where
       release 1.2 had one. The reset registers cannot be clocked earlier,
       because in capture they must stay within 0.3 ns of the mean. The arc
       comes from the view's capture session, where ``rst_n`` reaches every
       flop through the scan-mode reset bypass. The top holds ``rst_n`` high
       by case analysis in capture and shift, so the arc is used only in func
       and bist, where ``rst_n`` ends at the partition's reset synchronizer
       and meets recovery by +3.774 ns flat (R72). The "20 buffers, 3.5 ns"
       and the gain of about 2 ns in the plan are not those of R72.
     - serious
     - Write the partition's ``rst_n`` arcs from a session under the func
       constraints, keeping every other arc from the capture session, and
       hold them to the flat design as the top's views are held. Then take
       the extra drivers out unless a run shows a gain. The reset-branch
       comments in the top's flow, which give the top about 2.5 ns, follow
       the period.
     - top sign-off slack at the ``rst_n`` pins in func and bist, flat
       recovery at each partition's reset synchronizer, a check that the
       partition view's ``rst_n`` arcs ask at least what the flat design
       needs
     - fixed otherwise: the partition's reset and scan-enable trees are built in clusters and
       bounded, so the view asks ``rst_n`` 2.47 ns and ``scan_en`` 0.13 ns ahead of the clock (R75);
       the top's sign-off meets both in every mode
   * - T3
     - The magnitude inputs miss with no fix in the plan ("read again",
       gain open). At 5.714 ns the 4.16 ns budget leaves 5.714 - 4.16 - 0.19
       = 1.364 ns inside the block, not the 2.05 ns that the specification
       derives. R72 has three inputs at -0.068 ns flat and ``mag_tdata[17]``
       at -0.009 ns in sign-off. The path holds the port's first cell, a
       ``sg13g2_dlygate4sd3_1`` of 0.651 ns at the slow corner, and its
       capture register is clocked 0.31 ns ahead of the flat mean. Without
       the first cells the ports miss hold by only 0.052 ns at the fast
       corner (R73), so hold needs only a small part of that delay.
     - serious
     - Give the first cells only the delay that hold at the fast corner
       needs, with its margin, and check the LEF's pins and antenna figures
       against release 1.1's again, or bring the port registers nearer the
       mean and repair the hold that this costs. The plan should carry the
       1.364 ns derivation and the chosen fix.
     - flat timing's port budgets (setup at the slow corner, hold at the
       fast corner), sign-off's port check, ``make lef-dropin``
     - fixed: the first cells are left to port buffering; the magnitude inputs meet by +0.618 ns
       flat (R78), and hold by repair on the extracted routes
   * - T4
     - A bank gate early in the partition's tree checks its enable up to
       0.839 ns before the launching register's clock (R72, the hit FIFO's
       store gate at +0.079 ns flat). Placement times with ideal clocks, so
       there the enable shows about 0.9 ns of slack and the placement margin
       of 0.2 ns never reaches it. Only the tree stage repairs it, to a
       margin of zero, and R72 expects these paths to fail if the lanes' fix
       lengthens the fan-out of ``cut_q``.
     - minor
     - Time the gate enables at placement with their gates' expected early
       clock (about 0.8 ns for a gate at the first level), as the SRAM reads
       are now timed with their advance, so that they get the placement
       margin too.
     - the partition's placed estimate with the gating checks listed, flat
       timing's gating setup at the slow corner, sign-off slack (gating)
     - checked: placement still times the enables with ideal clocks; the tree stage repairs them
       with the gates' real clocks, and flat timing gives +0.503 ns setup and +0.377 ns hold on the
       enables (R78)
   * - T5
     - The top's hold is now repaired in one round on the extracted routes
       with a margin of 0.03 ns, with no margin after the tree except at the
       queue SRAM clock pins. The route stage's own comment records that
       hold at the scan ports and partition pins came out up to 0.2 ns worse
       on the extracted routes than at global route, so those paths now all
       wait for that one round, whose result is extracted but not repaired
       again. The flow's extraction and sign-off's also differ, by 0.047 ns
       at the partition's worst setup path in R72, which is more than the
       0.03 ns margin. The hold-cell budget itself is not at risk (1.13% of
       cell area estimated in R73, against 2%).
     - minor
     - Repeat the extracted round while hold is under zero (two rounds at
       most) and let the stage fail after that. Measure the flow-to-sign-off
       difference in hold on release 1.2's top and set the extracted margin
       to at least that.
     - the top's route-stage record after repair, sign-off hold at both
       corners in all four modes, the hold-area check
     - fixed: up to two rounds on the extracted routes, margin 0.06 ns; the top's hold is +0.076 ns
       flat (R78)
   * - T6
     - SRAM inputs with the advanced clocks. At 5.714 ns no path to an SRAM
       address, data, enable or BIST pin is within 0.286 ns of failing at
       either level (R72), and the worst through a BIST pin has +0.92 ns,
       so the queue's 0.04 ns more advance leaves them met. Hold at these
       pins does not depend on the period, and a larger advance adds to it.
       The timer session showed that a hold uncertainty of 0.15 ns set on an
       SRAM's clock pin replaces the clock's 0.05 ns in that SRAM's data-pin
       check (slack 0.38 to 0.28 ns), so the tree stage's margin is applied
       where intended. The other deliberate skews (the reset registers
       0.27 ns early, the ring's scan-mode branch) keep at least a mux and
       two buffers before the partitions' ``rst_n``, whose view asks 0.19 ns
       of hold at the fast corner.
     - minor
     - No change needed.
     - sign-off slack and hold in all four modes at both corners
     - checked
   * - T7
     - The SRAMs' cycle time is not checked by anything. The kit's datasheets
       give clock to data out at the slow corner (5.19 ns for the 256x32 and
       5.32 ns for the 256x48 SRAM) and a clock pulse width, but no minimum
       cycle, and the Liberty files carry only a 0.4 ns pulse width on
       ``A_CLK``. At 5.714 ns the cycle exceeds the 256x48 access by 0.39 ns,
       against 1.08 ns at 6.4 ns.
     - minor
     - State in the specification (Sizes and margins, SRAM read) and in the
       README's open list that the SRAMs' minimum cycle is not given by the
       kit and is unchecked at 5.714 ns.
     - reading
     - open, written down: the specification (SRAM read) and the README list the SRAMs' minimum
       cycle as unchecked
   * - T8
     - Mode changes at the new period. Capture and shift keep the tester's
       10 ns period and 40 ns slots, ``scan_mode`` and ``scan_en`` are held
       by case analysis, and the top holds both resets high in the scan
       modes. Func leaves ``bist_mode`` free, so its edges into every SRAM's
       ``A_BIST_EN`` and into the March engines are timed at 5.714 ns, and
       they meet (R72). The lockup latch into the top's segment has +0.230 ns
       in func with up to 2.836 ns to borrow.
     - minor
     - No change needed.
     - sign-off slack in all four modes
     - checked
   * - T9
     - Crossing and reset bounds. A held word (the shadow, the status word,
       the BIST map) is taken at least two cycles of the receiving clock
       after its toggle or level is first sampled, so it has at least
       11.4 ns on ``clk`` and 40 ns on ``ring_clk``, against a bound of
       5.714 ns with the clock latencies left out. R72 meets the bounds by
       +2.11 ns (ring and TAP) and +4.84 ns (reset ports). These exceptions
       join asynchronous clocks or start at asynchronous reset ports, so none
       is a multicycle or false path inside one clock, and each has its
       written reason and its crossing entry in the top's sign-off
       configuration.
     - minor
     - No change needed.
     - sign-off slack and crossing checks
     - checked
   * - T10
     - Partition budgets and views. The partition keeps 2.0 ns for its
       outputs and the top keeps 2.0 ns for the partition's inputs, so each
       level loses 0.686 ns on its own side of the boundary. R72 shows the
       partition's ports at +0.255 ns or more and the top's paths from
       partition outputs at +0.166 ns (hit FIFO) and +0.230 ns (lockup latch)
       or more. The views' arcs do not depend on the capture session's
       period, but for ``rst_n`` (T2), and their minimum period (6.032 ns)
       follows the partition's own fix.
     - minor
     - No change needed beyond T2.
     - the partition's sign-off, the top's sign-off with the new views,
       flat timing
     - checked
   * - T11
     - IR drop at 175 MHz. Power scales with frequency by at most 1.12, so
       release 1.2's flat figures (R68) become about 0.42% and 0.40% at 1.25
       times the workload and 0.61% and 0.62% in the busiest window, against
       2%. Shift runs on the tester's clock and stays at 1.584% and 1.465%,
       still the largest figure.
     - minor
     - No change needed. The IR run is repeated at the new period.
     - ``make ir`` on the new layouts
     - checked
   * - T12
     - Throughput, energy and goals. The frame limit of 328,000 cycles is in
       cycles and the plan keeps the two-cycle passes, so 327,680 holds. A
       frame takes 1.872 ms instead of 2.097 ms, and energy per frame stays
       about the same. The frequency alone raises power by at most 1.12
       times, to about 16.3 and 72.5 mW against goals of 34.2 and 147.8 mW.
       Sign-off's period goal of 5.714 ns is held at both levels.
     - minor
     - No change needed.
     - bench ``workload``, sign-off's goals
     - checked
   * - T13
     - Documents still give release 1.2's period. The specification has
       156.25 MHz and 6.4 ns (introduction, Clocks and modes), the SRAM read
       budget against 6.4 - 0.19 = 6.21 ns (at 5.714 ns it is 5.524 ns
       against the 5.88 ns needed, so the read relies on the advance) and
       the magnitude port's 2.05 ns (T3). The interface still lists 2.56 ns
       for the scan ports and 4.4 ns for the partition's outputs in func and
       bist (now 2.286 and 3.714 ns). It and the integration notes call the
       stream budgets 65% and 45% of the period, which at 5.714 ns they are
       not (72.8% and 50.8%). The BIST notes give 16.384 us at 156.25 MHz
       (now 14.63 us) and the IR notes a 128 ns lane slot (now 114.3 ns).
       The plan quotes 5.40 ns of clock to output for the queue SRAM, where
       R72 shows 5.58 ns, and 0.32 ns of queue advance, where the release
       1.2 layout has 0.28 to 0.29 ns. Scan capture stays at 10 ns, so the
       new speed grade is shown by static timing alone, which the plan does
       not say.
     - documentation
     - Each is corrected with the release, keeping the stream budgets in
       nanoseconds as the requirements give them.
     - reading
     - fixed: the documents give release 2.0's figures (specification, interface, integration, BIST
       and IR notes) and the plan quotes R72's clock to output


Review of the status handshake and queue read plan (release 2.1)
================================================================

Release 2.1 removes the host rule of design review Q5 in the top's RTL and
gives the queue's bank reads more time, with the partition of release 2.0
reused (Dill-CFAR design specification, Register ring and crossings;
Dill-CFAR timing results, Timing plan for release 2.1). Before the layouts,
the plan and the first form of the fix were reviewed apart from the work that
made them. The review read them against the specification for failing cases:
each order and phase of the three resets and of ``ring_clk``'s stop and
restart, the status bits while a frame, a BIST run or a queue drain is in
flight, scan entered with the handshake midway, the crossing bounds of the
new registers, the read registers' new cell, hold and the hold-cell budget at
the queue SRAMs, and the two-cycle reads that the plan weighed. It ran a unit
bench of ``config_ring`` with the top's reset wiring, in the simulator with
zero delay, on release 2.0's RTL, on the first form of the fix and on a
sketch of another, and took figures from the kit's Liberty and the timing
record of release 2.0 (R77, R78).

The first form of the fix reset the ring half of the handshake (the
request's synchronizer and the acknowledge) with ``rst_n`` directly. U1 found
that this lets a core reset asserted while ``ring_clk`` runs change the load
enable of the ring's 24-bit status word between ``ring_clk`` edges, so that a
word could be torn in the normal case, which release 2.0 did not allow. The
RTL was changed before any layout: the core's reset now reaches the ring side
only through a reset synchronizer and a two-stage synchronizer, the ring
captures the held word on its acknowledge and shows it two edges later only
if no core reset was seen meanwhile, and no ring register that decides a
capture or a showing changes between ``ring_clk`` edges. The states below
are those of the final RTL and layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - U1
     - With the ring half of the handshake reset by ``rst_n`` directly, a
       core reset asserted while ``ring_clk`` runs clears the request's
       synchronizer and the acknowledge between edges, so the load enable
       of ``status_ring_q`` (a mux a bit, on two buffered copies of the
       enable in release 2.0's netlist) can fall at any time; near an edge
       some bits take the new word, some the old and some 0. The review's
       bench saw the enable move 1.5 to 17.5 ns after an edge in 5 of 5
       cases. Any ring-side state that decides a copy and survives a core
       reset gives Q5 with ``ring_clk`` stopped, and any such state that the
       reset clears asynchronously gives this tear with it running.
     - serious
     - Keep ``rst_n`` out of every register that decides a copy: synchronize
       it into ``ring_clk`` first. The review proposed a core-side fix that
       lets the ring copy the unchanged word of a request from before the
       reset; the final RTL instead captures on the acknowledge and shows
       the capture two edges later unless the synchronized core reset was
       seen, so a capture made on the first edges after a restart, which
       may answer an old request or meet a load, is dropped.
     - the handshake bench (``make handshake-bench``) and its planted
       faults, among them the showing without the core-reset check and the
       ring never seeing a core reset
     - fixed in the RTL before layout: the load enables of the capture and
       of the shown word come from registers on ``ring_clk`` reset only by
       ``ring_rst_n``; the tear itself is not visible at zero delay
   * - U2
     - Nothing in the plan could fail on the fix: the locked bench's twelve
       runs pass release 2.0 as well, so mutants of the new lines would
       survive them.
     - serious
     - A bench of the handshake that fails on release 2.0's RTL and on
       planted faults of the new lines, in ``make check``.
     - ``make handshake-bench``, ``handshake-bench-bad`` (release 2.0 must
       fail), ``handshake-bench-plants``
     - fixed: on release 2.1's RTL 611 scenarios, 33,307 captures, 33,055
       shown, 203 dropped at a core reset (103 of which would have broken
       rule (a)) and 44 at a ring reset, no error; on release 2.0's RTL 104
       shown words break rule (a), so ``handshake-bench-bad`` passes; each of
       the eight planted faults fails the bench (R98)
   * - U3
     - The specification's new paragraph allowed scan to be entered
       midway, against the Scan section's reset after a scan test; it hid
       that a stopped ``ring_clk`` also holds back the configuration and
       ``mag_tready`` after a core reset, and did not ask for full-width
       pulses at the restart.
     - minor
     - Say each.
     - reading
     - fixed in the specification, Register ring and crossings
   * - U4
     - The completion bounds after a core reset were undefined ("completes")
       and the clause for a stopped clock could never be the later one.
     - minor
     - Give each bound as the rising ``ring_clk`` edge by which an update
       reads the new word, counted from the release or the restart.
     - the handshake bench's sweeps, which measure the first new word in
       ring edges
     - fixed in the specification, Resets: the first new word by the 11th
       rising edge after the later of the release and the restart at worst
       over the sweep (release 2.0: the 9th), inside the bound of 12 (R98)
   * - U5
     - The interface's row on a core reset during a handshake, the README's
       open item, the Resets introduction, the reason of the reset crossing
       in the sign-off configuration and Q5's state still described release
       2.0.
     - minor
     - Update each with the release.
     - reading
     - fixed
   * - U6
     - ``rst_n`` now reaches a synchronizer on ``ring_clk``, so the hand-off
       views need its arcs against ``ring_clk``; the STIL file gains the new
       flops.
     - minor
     - Views rebuilt by ``make views`` with the port check, which asks for
       every relation that the flat design has.
     - ``make views`` (port check, hand-off SDC, STIL shift simulation)
     - see the release notes for the run
   * - U7
     - The plan gave ``sg13g2_sdfbbp_1`` 5.4 um2 more than the old cell
       (it has the same footprint), did not say that the kit's Liberty marks
       it as a cell for synthesis and repair not to choose, and left out its
       slower clock to output (0.08 to 0.18 ns) on the read registers' own
       paths and its longer hold at D and SCD.
     - minor
     - Correct the plan; read the paths from the read registers and hold
       at their scan inputs on the new layout.
     - flat timing in all modes at both corners, sign-off's drc, lvs and
       gate-level checks, the hold-cell figure
     - fixed in the plan; layout figures in the release notes
   * - U8
     - The plan's figures did not show the +0.10 ns read target: the cell
       gains 0.107 ns for rising data and 0.082 ns for falling data, and
       bank 0 sat at +0.016 ns.
     - minor
     - Set the read registers' clock against their SRAM's on the layout
       and judge the reads flat.
     - flat timing of the queue reads in func and bist at the slow corner,
       and the skew with the SRAM pins
     - fixed: the tree aims each bank's read registers at a fixed time
       after its SRAM (Dill-CFAR timing results, Timing plan for release
       2.1); figures in the release notes
   * - U9
     - The swap script refused only an empty match, tied the set to any net
       that held the reset, and the stitch's own netlist predates the swap.
     - minor
     - Refuse any count but 96 and a reset net that no tie cell holds high;
       say that the stitch's netlist names the old cell.
     - the placement stage's own errors (seen to stop on a buffered tie
       net before the trace followed repair's buffers)
     - fixed
   * - U10
     - Set and reset of the new cell on one buffered tie net must be shown
       equal to the RTL register, which has no reset.
     - minor
     - Prove it.
     - ``make equiv-final`` and ``equiv-eco-dill_cfar``, sign-off's equiv
       and rtl, the netlist fault runs
     - see the release notes for the runs
   * - U11
     - The reasons against two-cycle reads hold; two interface figures and
       the SRAM's output during a write were missing from them.
     - none
     - Add them.
     - reading
     - added to the plan
   * - U12
     - The scan bypass, the chains and the constraints of the new reset
       synchronizer are sound.
     - none
     - None.
     - reading; sign-off's crossings and scan checks
     - checked
   * - U13
     - The router warns of crosstalk on ``ring_rst_n`` ahead of reset pins
       (0.69 of the supply), which now also feeds the handshake.
     - minor
     - Compare with release 2.0.
     - the route stage's log
     - unchanged: release 2.0's layout has the same warning on
       ``ring_rst_n`` (0.70 to 0.76) and on ``scan_mode``; in release 2.1
       ``ring_rst_n`` feeds no new register, since the handshake takes only
       ``rst_n``; sign-off's electrical check passes; listed as open
   * - U14
     - Every status bit keeps its meaning across the resets, and no order of
       resets or clock stops deadlocks the handshake.
     - none
     - None.
     - the handshake bench
     - checked
   * - U15
     - Found by the bench's planted faults after the review: without
       ``!core_reset_ring`` in the capture, no shown word breaks a rule or
       a read, because a capture is shown only if the core reset stayed
       unseen for two more edges; the term only keeps the capture and the
       acknowledge on one edge, so the first word after a restart may come
       one edge earlier without it.
     - none
     - Keep the term; the bench checks that the acknowledge rises on every
       capture edge and on no other.
     - ``handshake-bench-plants`` (the plant without the term fails only
       that acknowledge check)
     - listed


Review of the release 3.0 outline plan
======================================

Release 3.0 lays both levels out again in a smaller die with release 2.1's
RTL (Dill-CFAR design specification, Outline; Dill-CFAR floorplan and
clocking, Release 3.0 layout plan). The plan, first written for outline B
with the queue SRAMs side by side in a 189 um spine, was reviewed apart from
the work that made it, against the requirements and the specification. The
review recomputed the area sum, rows and sites, and counted tracks and wires
at the SRAM channels on release 2.1's routed layouts (R108), and read the
clock, power, scan and crosstalk plans. Its serious finding moved the plan to
outline A, which the comparison of outlines then chose.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - Side by side, the western queue SRAM lies beside both east
       partitions' pin fields (x = 1280.56 to 1620.56 in outline B), so all
       161 wires of each field and that SRAM's own wires must pass its
       channel: about 300 wires against 166 Metal3 and Metal5 tracks in a
       35.11 um channel. The SRAM blocks Metal1 to Metal4, so a Metal5 wire
       above it cannot reach a pin. Release 2.1's SRAM channel mouths were
       already at about 80% of their tracks.
     - serious
     - Keep the SRAMs back to back at the east end (outline A, 5,570,244
       um2, under the 5,700,000 um2 goal), where they begin 265 um east of
       the east pin fields.
     - the outline comparison at global route (R109)
     - fixed: outline A chosen; at the last adjustment outline C overflowed
       by 2,822 and outline B by 1,592, and neither was routed in detail,
       while outline A routed with no overflow
   * - V2
     - Side by side, the two queue SRAMs' clock pins stand 725 um apart on
       two branches of the tree, and each 0.01 ns between them comes off
       the read band of release 2.1 (0.480 to 0.545 ns), which closed with
       0.001 to 0.006 ns to spare on one column.
     - serious
     - Outline A keeps the SRAMs on one column.
     - the route stage's read-band figures and flat timing
     - fixed with V1 (outline A)
   * - V3
     - The plan cited runs that were not in the run table: the partition's
       floorplan area (R108) and the comparison of outlines, stated as done.
     - serious
     - Record the runs; the comparison decides the outline.
     - ``runs/runs.csv``, ``runs/r108_release_3_0_outline.rst``
     - fixed: R108 (release 2.1 rebuilt, DEFs equal to R75 and R96) and
       R109 (outlines A, B and C) recorded
   * - V4
     - In outline B the dealer's east stage, one register set for both east
       partitions, must route around the western SRAM, 345 to 440 um from
       their line pins against the interface's 300 um.
     - minor
     - Outline A.
     - flat timing, partition interface class
     - fixed with V1
   * - V5
     - The SRAM position in outline B's table (y = 982.17) did not give the
       stated channels of 30.1 um.
     - minor
     - Correct the table.
     - the floorplan check
     - fixed with V1: the table gives outline A's placed positions
   * - V6
     - In outline B the 13.64 um east of the eastern SRAM holds no row, so
       the detection port loses the full-depth spine it had.
     - minor
     - Outline A.
     - flat timing, top ports class
     - fixed with V1
   * - V7
     - The crosstalk plan could not size the driver of the warning nets:
       ``ring_rst_n`` and ``scan_mode`` are port nets of about 980 um up the
       southern channel, where no cell stands, driven by the chip's buffer.
       No check failed while the warning remained.
     - minor
     - Space the four south port nets that reach reset and test pins by a
       non-default rule, and fail the layout on any crosstalk warning after
       routing, with a bad input.
     - ``make crosstalk-check``, ``crosstalk-bad``
     - open after four attempts (R110 to R113): three times the least
       spacing (``ring_rst_n`` 36 fF to its neighbours against 55 fF to
       ground; warnings of 0.75 and 0.68 of the supply), 2 um (the router
       wrote the routes at the least spacing; 0.73 and 0.67), five times
       (18 fF; 0.73 and 0.64), and five times with the quiet nets on Metal4
       and Metal5 and the other south ports on Metal1 to Metal3 (under 1 fF
       on the route stage's extraction, still 0.63 on ``scan_mode``, and a
       slew miss at a queue SRAM address pin from the crowded spine). With
       the chip's driver taken as ``sg13g2_buf_8`` the tool no longer warns
       (R114). The layout keeps five times the spacing; the check fails and
       is listed in ``signoff/pending``
   * - V8
     - The partition's routing was not to be judged again on 8% less area,
       although release 2.0's partition ended global route with 41 edges
       over capacity at the first adjustment.
     - minor
     - Judge the partition's global and detailed route.
     - the partition's route stage
     - checked: overflow 87, 7 and 0 at the three adjustments, no router
       violation, setup +0.181 ns and hold +0.110 ns after routing on the
       final layout (R115); 69.1% final utilization
   * - V9
     - The plan gave 2 ns for the magnitude stream inside the block (1.364
       ns), one lockup latch set for the top (four in each of its chains)
       and a TopMetal2 pitch of 102.09 um that no longer fits.
     - minor
     - Correct the figures.
     - reading
     - fixed in the plan
   * - V10
     - Area, rows and sites, utilization, channel, margins and pin field.
     - none
     - None.
     - the floorplan check
     - checked: partition 61.99% at the floorplan, die at 1.19989
   * - V11
     - The magnitude stream's port path.
     - none
     - None.
     - flat timing, top ports class
     - checked
   * - V12
     - The grid and IR on a smaller die: at a fixed aspect and strap pitch
       the drop does not fall with the size, so release 2.1's figures are
       the expectation, not a gain.
     - none
     - Say so in the plan.
     - ``make ir``, sign-off's IR check
     - fixed in the plan; flat drop 0.47% at 1.25 times the workload,
       0.70% in the busiest window and 1.33% in shift, against 2% (R121)
   * - V13
     - Read registers to the detection port, shift-phase hold, scan, spare
       cells and the partition's tree.
     - none
     - None.
     - flat timing, ``make scan-check``, the floorplan check
     - checked
