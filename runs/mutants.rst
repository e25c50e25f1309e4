Mutants that survive the bench
==============================

Sign-off's mutant check passes at both levels. The figures below come from
``signoff run signoff/<level>.toml --only design,bench,coverage,mutants -j 4``,
run before and after the partition's own bench was added and the per-memory
BIST result was merged, and from the whole sign-off runs of the final layouts.

========= ================================ ========== =========== ========== ===========
level     run                              commit     all         control    survivors
========= ================================ ========== =========== ========== ===========
top       before                           c6492e2    27 of 30    19 of 20   6, 22, 26, 90
top       after                            8c62f87    27 of 30    19 of 20   6, 22, 26, 90
partition before                           c6492e2    27 of 30    16 of 20   4, 5, 24, 93, 95, 99, 106
partition with its own bench               4f3b745    27 of 30    18 of 20   4, 5, 24, 93, 95
partition after                            ecbbf56    26 of 30    18 of 20   4, 5, 24, 27, 93, 95
top       final layout, sign-off R33       5ec94f5    27 of 30    19 of 20   6, 22, 26, 90
partition final layout, sign-off R29       63ea344    26 of 30    18 of 20   4, 5, 24, 27, 93, 95
top       release 1.1, ECO sign-off R51    c31ba91    27 of 30    19 of 20   6, 22, 26, 90
========= ================================ ========== =========== ========== ===========

The top first stood at 24 of 30 (commit ea219d6). Five of its survivors then
got better tests (commit 46cecd0):

====== ================================================== ============ ==========================================
mutant change                                             run          check
====== ================================================== ============ ==========================================
12     ``config_ring`` priming counter bit stuck          reset_core   ``mag_tready`` late after a core reset
95, 96 re-request toggle inverted, retry count constant   reset_core   ``mag_tready`` before the configuration
                                                                       can have arrived
23     shift-slot counter bit stuck                       restart      ring shifts outside slot 0 in scan shift
25     ring clock inverted at the clock mux               bist         ring status read one bit early
====== ================================================== ============ ==========================================

Partition 99 and 106
--------------------

Partition 99 (``stat_idle`` ignoring stored lines) and 106 (``line_ready``
ignoring marker room) survived because the top never drives a partition into
those cases. The top reads ``stat_idle`` only when the partition is empty
anyway, and with at most two frames open the dealer never offers a start to a
partition that holds two markers. The partition's own bench
(``tb/cfar_partition_tb.sv``, an extra bench of the partition's sign-off) now
catches both:

====== ============ ================================================================
mutant run          check
====== ============ ================================================================
99     bist, bus    ``stat_idle`` must stay low from three cycles after a line's start
                    transfer while its beats arrive with gaps
106    bus          a line whose records are held up by ``hit_ready`` low, then two
                    markers: ``line_ready`` must be low for 1,500 cycles
====== ============ ================================================================

Mutant 27 (``pivot2`` of a lane never reset) was proved equivalent in the
first two partition runs and left a survivor in the third, which ran with the
machine's load at about 27 on 15 cores. Its proof is undecided within the time
that sign-off allows when the machine is loaded. The lane loads ``pivot2``
before any use, so no run can catch it. Sign-off's bar of 26 of 30 is still
met in that run.

Top 6 and 90
------------

Top 6 (``u_part3``'s March engine reading its ``second`` register inverted,
so that it never issues a read) and 90 (its descending elements ending at
their first address) still survive sign-off's bench, because the kit's SRAM
models never fail and the bench may not reach inside the design. They are
caught by the planted-fault BIST runs (``make bist-faults``). Each run binds a
fault module into the kit's memory model, plants a stuck-at bit, an
address-decoder fault or a coupling fault in one of the 18 SRAMs, runs BIST
twice through the TAP, and checks that MBIST_MAP holds exactly that SRAM's bit
with fail set in MBIST_STAT. A coupling fault has its aggressor above its
victim, so only the descending element down(r0,w1) reads it. Two runs plant
two faults at once and must see exactly both bits: ``two_partitions`` (a
stuck-at bit in ``u_part0``'s SRAM 1 and a coupling fault in ``u_part3``'s
SRAM 2) and ``partition_and_queue`` (a coupling fault in ``u_part2``'s SRAM 3
and a stuck-at bit in queue bank 0). The runs are entered in the top's
sign-off configuration as faults, each a patch of the March engine under
``tests/faults/``. Their patches change the engine of every partition, not
only ``u_part3``.

The table below comes from ``signoff run signoff/dill_cfar.toml --only faults``
at commit 614d9dc, with 27 runs in the list.

=========================== ================================================ ======== =========================================
fault                       runs that miss under it                          expected the check's line
=========================== ================================================ ======== =========================================
march_skips_reads (6)       all 16 line-buffer runs, both two-fault runs     8 of 27  ``bist-faults: MISS part3_sram0_stuck``
                            and ``core_reset_sweep``
march_skips_descending (90) the four coupling runs whose aggressor is        18 of 27 ``bist-faults: MISS part3_sram2_coupling``
                            below address 255, the two decoder runs whose
                            second address is below the first, both
                            two-fault runs, and ``bad_expects_only_one``
tap_keeps_unconfirmed_map   ``core_reset_sweep``                             26 of 27 ``bist-faults: MISS core_reset_sweep``
=========================== ================================================ ======== =========================================

The run ``part2_sram0_coupling``, with its aggressor at address 255, is still
caught under 90, because the shortened element visits that one address. The
bad input ``bad_expects_only_one`` plants the faults of ``two_partitions`` but
expects only SRAM 1. It passes under 90, because the engine then misses the
coupling fault in ``u_part3``'s SRAM 2. In ``tap_keeps_unconfirmed_map`` the
TAP keeps the map as soon as it sees done. The run ``core_reset_sweep`` places
a core reset in every core cycle from 70 before to 50 after the return of
``mag_tready`` at the end of a BIST. With the correct TAP, 70 of its 121
resets come before the TAP has kept the map and the BIST runs again. Under
that fault, the 12 resets from 19 to 8 cycles before that return leave done
set with a clear map.

The run list holds five bad inputs, which must fail: a map that names another
SRAM than the one planted, a fault in SRAM 18 (which does not exist), a second
fault in SRAM 18, two faults in one SRAM, and the two faults of
``two_partitions`` with only one bit expected. The fault module counts how
often each requested fault was planted and fails the run unless every count is
one. The runs with two faults give their map in ``+expect_map``, so a second
fault whose plusargs are misspelt fails the run instead of dropping out of both
the plant and the expected map. ``make bist-faults`` took 18 s for the 27 runs
at commit 614d9dc, with the machine's load at about 20.

Planted faults on the routed netlists
-------------------------------------

``make bist-faults-netlist`` runs planted-fault runs on the routed netlists of
both levels (``TOP_FINAL`` and ``PART_FINAL``, by default
``build/dill_cfar/6_final.v`` and ``build/cfar_partition/6_final.v``) with the
kit's cell and SRAM models, in zero delay. The bench holds ``scan_mode``,
``scan_en`` and ``scan_in`` at 0. ``BIST_FAULT_NETLIST_RUNS`` names the runs,
and an empty value runs the whole list. A name missing from the list, or a
missing netlist, fails the target.

In the netlists the macros are escaped names such as
``\u_line_buffer.g_sram[1].u_sram.u_macro``. The simulator prints these
without the escape, so the RTL's paths already match. The fault module also
drops backslashes and spaces from its path before matching, for simulators
that print the escaped form. That step was checked by calling it on both
forms, not by a run, because neither the simulator nor Icarus nor Verilator
prints the escape.

The netlists were copies of the main build's, which carry the partition's
four-bit ``bist_fail`` (sha256 ``3daa68f6`` for the top and ``88a3c468`` for
the partition). The runs were made at commit 614d9dc with
``make bist-faults-netlist TOP_FINAL=build/final_netlists/dill_cfar/6_final.v
PART_FINAL=build/final_netlists/cfar_partition/6_final.v``:

=========================== ============ ========== =====
runs                        as expected  wall time  load
=========================== ============ ========== =====
default five                5 of 5       8.4 s      20
whole list (27)             27 of 27     77 s       20
=========================== ============ ========== =====

The default five are ``clean``, ``part2_sram1_stuck``,
``queue_bank1_coupling``, ``two_partitions`` and ``bad_plants_nothing``. Of
the whole list, ``core_reset_sweep`` takes 39 s and every other run 1 to 2 s.
The sweep gave the same figures as on the RTL (``mag_tready`` back 2,603
cycles after the request, 70 of 121 resets before the TAP kept the map).

The netlists cannot take the March engine's fault patches, so no netlist run
has been seen to miss under a design fault. Only the five bad inputs, which
fail on the netlists as on the RTL, show that the check can fail there. The
runs have no SDF timing, so they check the function of the routed logic and
the clock gating at zero delay, not its timing.

Other survivors
---------------

The survivors below change nothing that can be seen at the top's ports. A
copy of the bench that hashed every top output at every clock edge gave the
same result for each of them as for the unchanged design, in all twelve runs.

- Top 22 (a lockup latch always open): it passes the partition's
  ``scan_out``, which is tied low in the RTL until the chains are stitched.
  The stitched chains are checked by the scan shift simulation.
- Top 26 and partition 4 (a seed register bit, or a seed span bit): they
  change only the number of passes of a selection, never its result, and the
  lane's slot is a fixed 20 cycles. The lane's own assertions check the seed
  and the nine-pass bound.
- Partition 5 (the hit FIFO's output loaded while idle): ``hit_data`` then
  changes only while ``hit_valid`` is low, where its value is free.
- Partition 24 and 95 (the wrong branch when a line completes as a waiting
  line is read out): a complete line waits only while the other buffer is
  read, so the case cannot occur.
- Partition 93 (``slot`` of a lane never reset): a lane loads it before any
  use, and its ``busy`` flag is reset.

Status bit 23 (release 1.1)
---------------------------

The ECO's sign-off (R51) runs the mutant check on the RTL and bench of the release's patch
(``eco/dill_cfar/change.patch``). Its draw places no mutant in the new logic (the queue's
``full`` output and the sticky flag with its path through the held status word), and its
survivors are the four known above. So seven changes were planted by hand in R50, each in a
scratch copy with the patch's RTL and bench, and ``signoff run --only bench -j 4`` was run on
each. Every one failed the bench:

=========================================================== =========================== =========================================
change                                                      runs that fail              first check that fails
=========================================================== =========================== =========================================
flag never set from ``queue_full``                          random, bist, reset_core,   status 0000000814, expected 0000800814
                                                            reset_xfer
``full`` at 511 stored records instead of 512               reset_core                  bit 23 set with 517 records in the block
``full`` from 256 stored records on                         reset_core                  bit 23 set with 517 records in the block
flag cleared when BIST is done                              bist                        status bit 23 fell without a core reset
flag without its core reset                                 reset_core, reset_xfer      bit 23 still set after a core reset
ring copy of bit 23 reset to 1                              reset_xfer                  0000800000 read after a ring reset
bench: five cycles a cell read as fifty (bad bench input)   all twelve                  records taken before they can be made
=========================================================== =========================== =========================================

Clock gating (release 1.2)
--------------------------

The partition's sign-off run on release 1.2's layout (R61, whole run with ``--record``) caught 26
of 30 mutants over all modules and 18 of 20 in control logic, so the check passes as it did in
release 1.1. Its survivors are these:

====== ====================================================== ==================================================
mutant change                                                 why it survives, and what catches it
====== ====================================================== ==================================================
5      ``store_write`` stuck at 1 in the enable of the hit    the entry at the tail takes the incoming record in
       FIFO's store entry 3 (``u_cg_store``)                  every cycle until the real write, which then takes
                                                              it again, so no record changes; only the power
                                                              does. The partition bench's gate checks catch it:
                                                              with the change in every entry, each store gate
                                                              pulsed 1,821 to 31,510 times against 23 or 24
                                                              writes of the FIFO model (``make partition-bench``
                                                              in a scratch copy, exit 2)
7      bit 19 of the window's cut fields inverted (the seed   the seed span only sets where a lane starts its
       span's bit 2)                                          search, never its result (as partition 4 in
                                                              release 1.1), and the nine-pass assertion holds
20     a lane's ``seed_high_q`` without reset                 the bank's gate is open in reset, so the flop
                                                              takes the seed of the reset state, which equals
                                                              its reset value; the seed only steers the search
28, 95 the line buffer's ``complete_count == 1`` test         the wrong branch when a line completes as a waiting
                                                              line is read out, a case that cannot occur (as
                                                              partition 24 and 95 in release 1.1)
93     a lane's ``slot`` never reset                          as in release 1.1
====== ====================================================== ==================================================

Mutant 5 is the one in the new gating logic that changes power and nothing else, which is what the
partition bench's gate checks are for. Sign-off runs that bench without its gate monitor, so it
cannot see the extra pulses there.

The top's sign-off run on release 1.2's layout (R67) caught 27 of 30 and 19 of 20, as in release
1.1. Its survivors:

====== ====================================================== ==================================================
mutant change                                                 why it survives, and what catches it
====== ====================================================== ==================================================
6      ``!rst_n`` inverted in the enable of a partition's     the gate then stays open out of reset, so the
       hit FIFO store entry 5                                 entry loads in every cycle, which changes power
                                                              and no record; the partition bench's gate checks
                                                              fail on every gate held open (Power, Gate checks
                                                              in the partition bench)
8, 90  the partition's March engine (second access flag,      as top 90 in release 1.1: the bench runs fault-free
       last address)                                          SRAMs, and the planted-fault runs catch a March
                                                              engine that skips reads or ends early
23     a lockup latch's enable stuck at 0                     it passes the chain data only in shift, which the
                                                              bench never runs with stitched chains (as top 22 in
                                                              release 1.1); the scan shift simulation of the
                                                              stitched netlists covers the latches
====== ====================================================== ==================================================

Release 2.1's top (R100, on the layout of R96) caught 28 of 30 and 19 of 20, as release 2.0's top
did. Its survivors are 8 and 23 among all mutants and 90 among the control mutants, each as in the
table above. Sign-off's mutants run the locked bench, whose twelve runs pass release 2.0's
handshake as well (design review U2), so a mutant of the new handshake lines would survive them;
the handshake bench carries planted faults of those lines instead, and each fails it
(``make handshake-bench-plants``, R98): the showing without the core-reset check, the capture
without it, and the ring never seeing a core reset, beside five faults forced in the bench.

Release 3.1's top (the bench run of R134, at ceb66bc) caught 27 of 30 and 19 of 20. Its
survivors are 9 and 90 (the partition's March engine, as 8 and 90 above), 23 (a lockup latch, as
above) and 8, new in this release: the held toggle event of the ring's guard stuck at 0
(``u_config_ring.update_held_q``), which brings back release 3.0's dropped update after a ring
reset. The locked bench makes no update on the first ring edges after a ring reset, so it cannot
see it. Planted by hand in a scratch copy of 414e37a (``update_held_q`` loaded with 0 in both
branches), the change fails the ring reset bench (``make ring-bench-5.714``: "ERROR
update_after_ring_reset: edge 3, release 13.0 ns after a ring_clk edge, first edge 715 ps after
clk, toggle 0 before: 0 commits by 20 core cycles after the update edge", R135), which the top's
sign-off also plants as the deliberate fault ``ring_guard_drops_update``.
