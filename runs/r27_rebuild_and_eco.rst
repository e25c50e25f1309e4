R27 to R33: the layouts with the per-SRAM BIST result and spares, and their ECO round
=====================================================================================

Both levels were laid out again from the RTL of 78c3722 (a BIST fail bit for each SRAM) with
the outline taken as fixed figures and spare clusters placed after the scan stitch (R27 and R28,
``make route`` at a1e05a8). Synthesis gave 33,798 cells for the partition and 6,199 for the top.

==================== ============ ============ ============ ============
stage figures (ns)   partition    partition    top          top
                     setup        hold         setup        hold
==================== ============ ============ ============ ============
R09 and R13, before  +0.376       +0.055       +0.073       +0.071
R27 and R28, routed  +0.178       +0.052       +0.518       +0.070
==================== ============ ============ ============ ============

The partition lost about 0.1 ns of setup to its 42 spare clusters, which sit fixed on a grid
through the lanes (the flow's trials with 36 and 51 clusters gave +0.295 and +0.232 ns). Its
whole sign-off with ``--record`` passed all 29 checks that apply, with +0.237 ns of setup and
+0.111 ns of hold (R29). The top's whole sign-off on its empty ECO round (R30) passed 31 checks
and failed crossings: the stitch, which orders chains by place, now ends chain 3 on
``u_config_ring.ring_q[39]`` and chain 4 on the ring reset synchronizer's second stage, and the
crossing list still named the chain ends of the old layout. The list names the new ends since
9d6b132.

R31: the top's clock domain in scan modes
-----------------------------------------

The flat timing of the two layouts (``make flat-timing``, R31) met setup and hold everywhere, but
the top's own skew check failed in capture and shift at the slow corner:

::

    FAIL flat_timing capture/slow skew clk top registers and SRAMs: spread 0.639 ns over 1526 pins
         (0.920 to 1.559 ns, mean 1.288 ns), limit 0.6 ns
    PASS flat_timing capture/slow skew clk top registers: spread 0.347 ns over 1524 pins
    PASS flat_timing func/slow skew clk top registers and SRAMs: spread 0.430 ns over 1414 pins

In scan modes the 112 ring registers take the top's gated clock through the ring clock mux,
which puts them last (1.559 ns). The queue SRAMs' clock is advanced on purpose, to 0.920 ns, for
the read path into the queue's read registers. The two ends together were 0.039 ns over the
limit. In functional mode the ring registers are on ``ring_clk`` and the domain spreads 0.430 ns.

R32: buffers in front of the queue SRAMs' clock
-----------------------------------------------

The clock stage holds the SRAM clock nets and their buffers as dont_touch, so the round frees the
two nets, puts a ``sg13g2_buf_2`` in front of each SRAM's ``A_CLK`` and ``A_BIST_CLK``, and holds
the nets again (``eco/dill_cfar/edits.tcl``). Before the round, the read path had 0.55 ns of setup
slack at the slow corner and the SRAM inputs 0.11 ns of hold at the fast corner, so a delay of
about 0.1 ns at the slow corner and half that at the fast one fits both.

======================================= ============ ============
ECO stage timing (ns)                   start        round
======================================= ============ ============
func, slow: setup                       +0.488       +0.424
func, fast: hold                        +0.099       +0.055
SRAM clock pins, capture, slow          0.920        1.04 to 1.17
======================================= ============ ============

The round added two cells, moved none and routed four nets again, and its netlist was proved
equal to the RTL (``make equiv-eco-dill_cfar``). The top's sign-off reads the round's layout and
holds it to the routed one by its frozen table (logic, ports, pins, pin order, outline and
placement kept; the clock tree is not kept, since the buffers are new clock cells). The figures
after the round are in R33 and R34 in ``runs/runs.csv``.

The partition's placed estimate
-------------------------------

Since the per-SRAM BIST result, the placed partition misses the flow's gate for placed timing
(-0.32 ns, 5% of the period): ``make floorplan-check`` reads -0.508 ns with ideal clocks in R27,
against -0.104 ns for the layout before the change. The worst path enters at ``line_valid`` (2.0 ns
input budget) and reaches the line buffer's SRAM address registers. The port buffer that the
placement stage inserts is a ``sg13g2_buf_1`` on a 0.127 pF net (0.535 ns, slew 0.658 ns), and the
stage repairs only slew and load, not setup. The clock stage's repair closes the path (+0.260 ns
after the tree, +0.178 ns routed, +0.237 ns at sign-off).

A trial in a separate copy, not committed, added ``repair_timing -setup -setup_margin 0.0`` after
``repair_design`` in ``flow/cfar_partition/3_place.tcl`` and gave +0.361 ns at placement. It was
not taken into the released layouts, which had been signed off by then, so the miss stands in
``signoff/pending`` with that fix as the next step.
