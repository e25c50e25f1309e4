R77: the timing record repeated on release 2.0's layouts
=========================================================

The record of R72 (``runs/r72_timing_at_5714.rst``) timed release 1.2's layouts at 5.714 ns and
decided what was changed (``runs/r75_release_2_0_layout.rst``). It was run again, unchanged, on the
final layouts of release 2.0: the partition of R75 and the top after its ECO round. ``make
timing-record`` ran the same 16 sessions of ``scripts/timing_record.tcl`` (both levels, four modes,
setup at the slow corner and hold at the fast one) and ``scripts/timing_record.py`` sorted the
endpoints within 5% of the period into the same classes. Its tables are in
``build/own_checks/timing_record/``.

Every endpoint now meets its setup check, and no hold path is under 0.05 ns in any mode at either
level. Capture and shift have no endpoint within 5% of their periods at the top, and the
partition's shift has only its scan ports at +0.718 ns.

Flat, func at the slow corner (bist gives the same figures):

=================== ===================== ===================== ======================================
class               R72, release 1.2      R77, release 2.0      cause of the change
                    worst (ns) / failing  worst (ns) / failing
=================== ===================== ===================== ======================================
lanes               -0.317 / 336          +0.105 / 0            synthesis's derate, repair at
                                                                placement and global route
variability index   -0.308 / 128          +0.077 / 0            the same
line buffer         +0.102 / 0            +0.058 / 0            SRAM clocks 0.38 ns ahead (0.35)
queue               -0.010 / 47           +0.015 / 0            SRAM clocks 0.33 ns ahead (0.28)
top ports           -0.068 / 3            +0.192 / 0            no delay cells first on the magnitude
                                                                inputs
hit FIFO            +0.166 / 0            none within 5%
clock-gate enables  +0.079 / 0            none within 5%        (flat timing: +0.503 ns)
partition interface +0.230 / 0            +0.139 / 0
=================== ===================== ===================== ======================================

The lanes' and variability index's worst paths are one cell shallower than in R72 (22.5 and 21 logic
cells), and the skew between their launch and capture clocks in the partition is 0.06 ns smaller,
from the partition's tree of strong buffers. Their cell delay fell from 4.77 to 4.55 ns. The reads
of both SRAM kinds stay the tightest paths: their clock to output (5.43 and 5.57 ns with the derate)
is most of the period, and their clocks' advance is bounded by the domain skew of 0.6 ns (flat
timing: 0.449 ns in the partition and 0.540 ns at the top, with the SRAM clock pins).

Not covered, as in R72: the typical corner, and sign-off's own extraction, which read the partition
0.047 ns better than the flow's SPEF in R72.
