R57 to R62: layouts of release 1.2
==================================

Release 1.2 puts 57 bank clock gates in each partition and 27 in the top (Power, Clock-gating
plan). Synthesis went from 33,798 to 24,673 cells in the partition and from 6,221 to 4,203 in the
top, since the hold multiplexers left. The partition laid out cleanly at the first try. The top
and the hand-off between the levels took five changes to the flow, each found in the stage
reports or the flat timing and fixed before the next run. Runs R57 to R62 are listed in
``runs/runs.csv``. The figures below come from the stage reports and from ``make flat-timing``.

Top clock tree
--------------

The first top tree (R57) clocked the bank gates from leaves of the top's tree like any register,
so the flops behind them came a gate and a subtree later than the free flops:

====================================== ============ ============
slow corner, tree stage                free flops   gated flops
====================================== ============ ============
arrival (ns)                           1.25 to 1.40 1.74 to 2.18
====================================== ============ ============

Register skew was 0.928 ns against 0.6 ns, and the partitions' registers, whose own trees are
0.4 ns deeper with their gates, sat 0.966 ns from the earliest top register, against 0.8 ns across
the hierarchy. The tree stage now puts the top's free flops behind one head buffer that the tree
builder clocks like a bank gate, and hangs the whole top tree behind a short chain at the top
gate's output, so that the top's registers come 0.30 ns ahead of the partitions' registers as
their timing views give them. The reset branch, which was aimed at 1.30 ns, now aims 0.27 ns
ahead of the registers' mean, which was its reason in the first place. At the tree stage the
register skew fell to 0.448 ns and the hierarchy skew to 0.591 ns.

Partition inputs
----------------

With the chain, the top missed setup into the partitions' ``scan_en`` (by 0.28 ns, capture) and
``rst_n`` (by 0.20 ns, func). The partition's timing view asked 3.99 and 4.61 ns of setup on them,
against 4.13 and 4.22 ns in release 1.1. The bank gates sit near the root of the partition's tree
(``u_window.u_cg_shift`` is clocked at 0.53 ns, its flops at 1.4 ns), and their test enable and
reset-open term hung at the leaves of the trees that repair built for 4,528 scan enables and
resets, 4.7 ns of chained buffers deep:

.. code-block:: text

   Endpoint: u_window.u_cg_shift.u_icg (rising clock gating-check end-point clocked by clk)
        8.087 ^ rebuffer763/X (sg13g2_buf_2)
        8.118 ^ u_window.u_cg_shift.u_icg/SCE (sg13g2_slgcp_1)
       10.118   data required time
        1.999   slack (MET)

The partition's tree stage now gives the gates' ``SCE`` pins and the reset-open logic drivers of
their own, straight from the root of ``scan_en`` and from a copy of the core reset's bypass
multiplexer (``flow/common/early_loads.tcl``). The view's setup fell to 3.17 ns on ``scan_en`` and
3.72 ns on ``rst_n``, and the top met both. The first netlist of this change named a cell and a
net alike (``gate_reset_0``), which the sign-off run of R58 stopped on in its equivalence and
crossing checks; the nets now carry a ``_net`` suffix.

Hold cells
----------

The first full layouts (R59) had 2.36% of the partition's cell area and 2.43% of the top's in hold
cells, against the limit of 2%. Nearly all of them sat on scan inputs: the stitch walked the flops
in a serpentine by place alone, so a chain hopped between gated branches at random, and each such
shift path carried the derates of both branches below their common point. The stitch now keeps
each gated bank together in the serpentine (``flow/scan/stitch.tcl``), at the cost of longer shift
wires (83 to 149 mm in the partition).

================= ============ ============
hold cells        before (R59) after (R60)
================= ============ ============
partition         1,483, 2.36% 367, 0.70%
top               376, 2.43%   232, 1.60%
================= ============ ============

The top's tree stage then stopped on a tree net with nine loads: a clock branch had tapped a net
that already drove eight. Branches now skip taps at the fanout limit.

ECO round
---------

The routed top (R60) had its registers within 0.524 ns but spread 0.651 ns with the queue SRAMs,
which are clocked 0.32 ns ahead of the mean on purpose. The latest bank was the output stream's
(``u_det_output.u_cg_output``, 2.180 ns), whose gate hung from a leaf of the tree. The ECO round
(``eco/dill_cfar/edits.tcl``, R62) moves that gate's clock pin one level up, onto the net that feeds
its leaf buffer, with no cell added. An earlier round on the layout of R59 moved the first prefetch
entry's gate instead, which was the latest bank there; on R60's layout that entry was not late, so
the edit was replaced.

================================== ============ ============
flat timing, func, slow            R60 start    R62 ECO
================================== ============ ============
top registers (ns)                 0.524        0.368
top registers and SRAMs (ns)       0.651        0.504
across the hierarchy (ns)          0.524        0.399
setup / hold (fast) slack (ns)     +0.369 / --  +0.369 / +0.101
================================== ============ ============

Pins, arrays and the last top layout
------------------------------------

The pin placer had moved 97 of the top's 119 pins from where release 1.1 has them, so the top's
floorplan now places every signal pin from a plan written from 1.1's abstract LEF
(``scripts/pin_plan.py``), and the placement stage gives each input port's first cell 1.1's
master, place and orientation (``scripts/port_plan.py``, from 1.1's top DEF). The views' LEF then
equals 1.1's in size, pins, pin order and obstructions; the antenna figures of 57 pins still
differed (92 with free pins, 65 with the pins alone), and 59 on the final layout, because they
describe the wire from each pin to its first cell. That is listed in ``signoff/pending``.

Sign-off's RTL check then stopped on the top: the skid, prefetch and frame-information entries,
written one entry a gated always block into unpacked arrays, were read as a memory. They are now
packed arrays. The top laid out again from that netlist (R66) showed two more faults of the flow.
The tree stage's port budgets had taken a ring register as their reference, one that clk reaches
only in the scan modes, so the functional budgets lost the tree's latency:

.. code-block:: text

   Startpoint: mag_tdata[10] (input port clocked by clk)
     0.001 ^ u_config_ring.status_ring_q[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     0.001 ^ input external delay
     1.901   data required time
    -1.332   slack (VIOLATED)

Read again after the clock branches are in place, before repair, the budgets take a register
near the mean, as in every earlier run. Then a setup repair at global route put a buffer on the
net to both queue SRAMs' data pins that the global route could not carry (one track short on
Metal4 at the north SRAM's pin edge); the route stage now takes out a repair buffer on an
overflowed net and repairs that net for slew alone, and allows the global router 100 rounds.
The final top routed with no overflow and no router violation, setup +0.442 ns and hold +0.079 ns
at the route stage, and the ECO round again moves the output stream's gate, which on this layout
brings the top's domain to 0.484 ns and 0.506 ns with the SRAMs (flat timing, R66).

Not done
--------

The placed estimate of the partition is +0.408 ns with setup repair at placement. The partition's
own tree was left as the builder made it (latency 1.50 ns at the slow corner, against 1.04 ns in
release 1.1), so the top carries the difference as the chain behind its gate. The partition's
tree stage reads its port budgets only once, before its SRAM clock taps; its timing was met at
every stage, and sign-off reads the constraints on its own.
