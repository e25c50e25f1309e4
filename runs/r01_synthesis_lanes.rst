R01: first synthesis at full size and the choice of LANES
=========================================================

Both levels were synthesized at full size from the first RTL (commit afb4cbd) at the slow
corner with 6.4 ns, and the partition again for every accepted lane count (``make lanes``).
Cells are counted as the netlist's instances; logic cells leave buffers, delay cells and ties
aside.

====== ===================== ================ ============ ==================
LANES  partition cells/logic all four and top cycles/cell  frame_cycles
====== ===================== ================ ============ ==================
2      21,235 / 20,131       90,494           10           655,360
3      26,641 / 25,278       112,118          7            458,752
4      33,663 / 32,251       140,206          5            327,680
5      39,687 / 37,476       164,302          4            262,144
====== ===================== ================ ============ ==================

By count alone LANES = 3 comes nearest the planned 28,000 cells a partition and 127,000 in all,
but it takes 458,752 cycles a frame against the limit of 328,000. We keep LANES = 4, the
planned value: the partition is 20% over its planned count and the whole design 10% over, both
inside the locked allowance of 1.5 times twice the plan. The top is 5,558 cells against a plan
of 15,000; nothing was added to it.

Synthesis estimated a positive slack at both levels. The nearest paths were the VI unit's
sum-of-squares multiplier (+0.005 ns) and the lanes' statistic-times-scale product, which the
layout runs then met (R06).
