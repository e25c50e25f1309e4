Mutants that survive the bench
==============================

Sign-off's mutant check passes at both levels: the top 27 of 30 and 19 of 20 in control logic,
the partition 26 of 30 and 16 of 20. The top first stood at 24 of 30 (commit ea219d6). Five of
its survivors then got better tests (commit 46cecd0):

====== ================================================== ============ ==========================================
mutant change                                             run          check
====== ================================================== ============ ==========================================
12     ``config_ring`` priming counter bit stuck          reset_core   ``mag_tready`` late after a core reset
95, 96 re-request toggle inverted, retry count constant   reset_core   ``mag_tready`` before the configuration
                                                                       can have arrived
23     shift-slot counter bit stuck                       restart      ring shifts outside slot 0 in scan shift
25     ring clock inverted at the clock mux               bist         ring status read one bit early
====== ================================================== ============ ==========================================

The survivors below change nothing that can be seen at the top's ports. A copy of the bench that
hashed every top output at every clock edge gave the same result for each of them as for the
unchanged design, in all twelve runs.

- Top 6 and 90 (a partition's March engine skips its reads or its descending elements): the SRAM
  models are fault-free, so the result stays a pass, and the other four engines keep the BIST's
  length.
- Top 22 (a lockup latch always open): it passes the partition's ``scan_out``, which is tied low
  in the RTL until the chains are stitched. The stitched chains are checked by the scan shift
  simulation.
- Top 26 and partition 4 (a seed register bit, or a seed span bit): they change only the number
  of passes of a selection, never its result, and the lane's slot is a fixed 20 cycles. The lane's
  own assertions check the seed and the nine-pass bound.
- Partition 5 (the hit FIFO's output loaded while idle): ``hit_data`` then changes only while
  ``hit_valid`` is low, where its value is free.
- Partition 24 and 95 (the wrong branch when a line completes as a waiting line is read out): a
  complete line waits only while the other buffer is read, so the case cannot occur.
- Partition 27 and 93 (``pivot2`` and ``slot`` of a lane never reset): a lane loads both before
  any use, and its ``busy`` flag is reset.
- Partition 99 (``stat_idle`` ignoring stored lines) and 106 (``line_ready`` ignoring marker
  room): the partition's own pins would show them, but the top reads ``stat_idle`` only when the
  partition is empty anyway, and with at most two frames open the dealer never offers a start to
  a partition that holds two markers. A bench of the partition alone would need a thirteenth run.
