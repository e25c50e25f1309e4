Mutants that survive the bench
==============================

Sign-off's mutant check passes at both levels. The figures below come from
``signoff run signoff/<level>.toml --only design,bench,coverage,mutants -j 4``,
run before and after the partition's own bench was added and the per-memory
BIST result was merged.

========= ================================ ========== =========== ========== ===========
level     run                              commit     all         control    survivors
========= ================================ ========== =========== ========== ===========
top       before                           c6492e2    27 of 30    19 of 20   6, 22, 26, 90
top       after                            8c62f87    27 of 30    19 of 20   6, 22, 26, 90
partition before                           c6492e2    27 of 30    16 of 20   4, 5, 24, 93, 95, 99, 106
partition with its own bench               4f3b745    27 of 30    18 of 20   4, 5, 24, 93, 95
partition after                            ecbbf56    26 of 30    18 of 20   4, 5, 24, 27, 93, 95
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
victim, so only the descending element down(r0,w1) reads it. The runs are
entered in the top's sign-off configuration as faults, each a patch of the
March engine under ``tests/faults/``. Their patches change the engine of
every partition, not only ``u_part3``.

=========================== ================================================ =========================================
fault                       runs that miss under it                          the check's line
=========================== ================================================ =========================================
march_skips_reads (6)       all 16 line-buffer runs                          ``bist-faults: MISS part3_sram0_stuck``
march_skips_descending (90) the four coupling runs whose aggressor is        ``bist-faults: MISS part3_sram2_coupling``
                            below address 255, and the two decoder runs
                            whose second address is below the first
=========================== ================================================ =========================================

The run ``part2_sram0_coupling``, with its aggressor at address 255, is still
caught under 90, because the shortened element visits that one address.
``signoff run signoff/dill_cfar.toml --only faults`` passes with both faults
and a third, ``tap_keeps_unconfirmed_map``, in which the TAP keeps the map as
soon as it sees done. The run ``core_reset_sweep`` places a core reset in every
core cycle from 70 before to 50 after the return of ``mag_tready`` at the end
of a BIST. With the correct TAP, 70 of its 121 resets come before the TAP has
kept the map and the BIST runs again. Under that fault, the 12 resets from 19
to 8 cycles before that return leave done set with a clear map.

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
