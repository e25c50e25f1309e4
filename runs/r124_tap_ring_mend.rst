R124 to R130: the TAP and ring mends, the hierarchy skew item, and the top laid out again
=========================================================================================

Release 3.0 (2d9b10f) had three faults in the top's RTL that show at the block's ports, and its
flat check judged the skew across the hierarchy on register clock pins only. The partition's RTL
and layout did not change: every run below rebuilt it to release 3.0's DEF (1c9092d3). The top
was synthesized and laid out once with the mended RTL, and its routed database was then brought to
its clock targets by the scripted ECO round.

Faults before and after
-----------------------

Each fault has a directed run in a bench of its own beside the locked one. The bad-input targets
run the same benches on release 3.0's TAP and ring (``tests/release_3_0``, copied from 2d9b10f by
its refresh script), where they must fail (R125, at c0ed6cd):

======================================== ==================================== ==========================
run                                      release 3.0's RTL                    mended RTL
======================================== ==================================== ==========================
MBIST_CTRL written, ``tap_tck`` then     ``mag_tready`` still high 6,000      falls on the 4th core
stopped in Run-Test/Idle                 core cycles later, no BIST           edge after the Update-DR
                                                                              fall; BIST runs, done
                                                                              after 2,580 core cycles
                                                                              plus 5 ``tap_tck`` edges
TMS high five edges during a BIST, at    MBIST_STAT 010 (done kept)           000, map clear, one BIST
200 to 1,700 core cycles                                                      only
update on the 3rd ring edge after a      0 of 8 committed                     8 of 8
ring reset, 5.714 ns
update on the 4th edge, 5.714 ns         4 of 8                               8 of 8
3rd and 4th edge at 8 and 10 ns          0 of 16 at each period               16 of 16 at each
======================================== ==================================== ==========================

``make tap-bench-bad`` also fails on release 3.0 in two more scenarios (a request right after a TMS
reset is ignored, and a TMS reset after done keeps the result). The three deliberate-fault patches
in ``tests/faults`` bring each fault back on the mended RTL, and the benches catch each; the top's
sign-off plants them.

Hierarchy skew with every sink
------------------------------

The flat check's hierarchy item now takes every register and SRAM clock pin of the clock. On
release 3.0's layouts, rebuilt to their DEFs in a clean clone of 2d9b10f (R124), it reads:

================= ============================== ==============================
session           registers only (the old item)  every sink (the new item)
================= ============================== ==============================
func, bist slow   0.464 ns                       0.758 ns
func, bist fast   0.215 ns                       0.329 ns
================= ============================== ==============================

Release 3.0 therefore met the 0.8 ns limit, by 0.04 ns. The new bad input, one line-buffer SRAM of
each partition copy clocked through three delay cells, fails the item.

The top
-------

The mended RTL synthesized to 4,285 cells (release 3.0: 4,271). The layout flow is release 3.0's.

============================== ========== ========== ========== ========== ========== ==========
figure, flat func slow         3.0 (R115) R126       R127       R128       R129       R130
============================== ========== ========== ========== ========== ========== ==========
change                                    layout     taps near  ECO, 1st   ECO, bank  ECO, gate
                                                     their sink edits      0 far buf  one level
                                                                           up a size  up
top registers (ns)             0.464      0.655      not timed  0.561      0.567      0.498
top registers and SRAMs (ns)   0.533      0.655                 0.579      0.595      0.534
hierarchy, every sink (ns)     0.758      0.725                 0.721      0.721      0.661
queue reads (ns)               +0.122     +0.121                +0.083     +0.118     +0.114
setup / hold (ns)              +0.011 /   +0.050 /   -0.231 at  +0.049 /   +0.050 /   +0.050 /
                               +0.075     +0.075     the route  +0.075     +0.075     +0.075
                                                     stage
============================== ========== ========== ========== ========== ========== ==========

R126 is the first layout of the mended top. Its tree stage aims two early branches on placement
estimates: the reset registers' (0.27 ns ahead of the registers' mean) and each queue SRAM's (0.30
ns). For the reset registers and for bank 0 it picked taps 1,120 and 1,270 um from the sinks, and
those long wires came out of extraction 0.14 and 0.10 ns faster than estimated, where the mean
moved by 0.06 ns. The reset register ended 0.37 ns ahead, and the top's registers spread over
0.655 ns, over the limit of 0.6 ns.

R127 sought the branches' taps within 400 and 500 um instead. No tap that near could bring bank 0
to its aim (0.37 ns ahead at the tree stage), and the route stage ended 0.23 ns short of setup on
four endpoints, so the change was dropped.

R128 to R130 are rounds of the ECO stage on R126's routed database, each edit list tried first in a
timing session on the routed parasitics:

- R128: the reset branch's far buffer from ``sg13g2_buf_16`` to ``buf_8`` and its near one from
  ``buf_1`` to ``buf_4``; a ``buf_2`` in front of bank 0's clock pins behind its near buffer at
  ``buf_1``; the buffer before bank 0's read gate from ``buf_8`` to ``buf_4``. The reset register
  came to 1.657 ns and the spread to 0.579 ns, but bank 0 came 0.04 ns later than estimated (0.25
  ns ahead) and its reads to +0.083 ns, under the target of +0.10 ns.
- R129: bank 0's far buffer one size up (``buf_16``): bank 0 0.31 ns ahead and its reads +0.14 ns,
  but the spread with the SRAMs rose to 0.595 ns, over the target of 0.55 ns. The latest sinks
  were the output stream's registers at 2.218 ns, 0.28 ns after the mean: their gate hangs on a
  leaf of the top's tree and has four levels of its own.
- R130: that gate's clock pin moved one level up the tree, to the net that fed its leaf. The
  output registers came 0.06 ns earlier, the top's registers spread over 0.498 ns and, with the
  queue SRAMs, 0.534 ns.

The ECO round legalized the five resized cells and the new buffer, routed the touched nets again
with no router violation and no antenna violation, and the final netlist has 7,240 cells (3.0:
7,105). The top's hold cells take 1.962% of its cell area (3.0: 1.993%). The route stage's
crosstalk warnings stay on ``scan_mode`` (0.73 of the supply) and ``ring_rst_n`` (0.73, and 0.64
at its last repair).

Timing record of R130 (make timing-record, slow corner, func and bist alike):

===================== ============ ============
class                 3.0 (R115)   R130
===================== ============ ============
lanes                 +0.181       +0.181
variability index     +0.253       +0.253
line buffer           +0.240       +0.240
queue                 +0.122       +0.114
top ports             +0.098       +0.188
partition interface   +0.011       +0.050
===================== ============ ============

Not checked here: the synchronizer's resolution in the benches (RTL always resolves a crossing
the same way, so a release that misses the first edge's setup is not exercised), and a second
update four ring edges after one held in the guard, which the specification allows and which is
staged as any other.
