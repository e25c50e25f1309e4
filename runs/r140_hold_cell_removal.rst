R140 to R146: the top's unneeded hold cells removed (release 3.1.1)
===================================================================

Release 3.1's top (R130) had its hold cells at 1.962% of its cell area, under the 2% limit but
over the 1.6% that finding F1 of the design review set for the top. ``make hold-cells`` on R130's
layouts showed most of them not needed in flat timing: the top's hold repair runs in the route
stage on the partitions' timing views, before the ECO round moved queue bank 0's clock 0.30 ns
ahead, with the flow's hold margin. The partition and the top's RTL, floorplan, placement and
clock tree did not change: the only change is in the top's ECO round, on R130's routed database.

Which cells
-----------

``scripts/hold_removal.py`` reads the chain table of ``make hold-cells`` and writes
``eco/dill_cfar/hold_removal.txt``, which the ECO round's edit list reads. A chain is listed when

- it keeps at least 0.10 ns of hold slack with its own delay taken off, flat, in every mode (func,
  bist, capture, shift) and at both corners where a path runs through it;
- it starts at a top register and reaches only top registers or the queue's SRAM inputs. Chains on
  the magnitude ports, on partition pins, on reset pins and from scan ports stay, since their hold
  rests on the interface's budgets or on the partitions' views as well.

The margin of 0.10 ns covers the change of wire and slew once a chain is gone, and the
difference between the flat model's parasitics and sign-off's own extraction; on release 3.1's
top the flat check and sign-off read the worst hold within 0.001 ns of each other (R130, R138).

=================================== ================== ============== =============
start -> end                        chains (cells),    chains listed  cells removed
                                    R130
=================================== ================== ============== =============
queue -> output stream              56 (70)            50             56
magnitude input -> dealer           40 (40)            6              6
output stream -> itself             10 (10)            10             10
top registers -> queue SRAM inputs  60 (85)            6              18 (6 stay)
top registers -> scan data          19 (29)            2              2
all others                          61 (80)            0              0
total                               246 (314)          74             92
=================================== ================== ============== =============

``hold_removal.txt`` gives each listed chain with its slack without it and its binding scene.

Rounds
------

- R140 (the first list, not committed): every cell of the 90 listed chains, 114 cells. The round
  routed clean, but five queue SRAM pins came out over the 0.6 ns slew limit (bank 0
  ``A_DIN[32]`` 1.23 ns, bank 1 ``A_DIN[25]`` 0.84 ns, ``A_ADDR[7]`` 0.73 ns, ``A_DIN[19]``
  0.69 ns, bank 0 ``A_BIST_ADDR[5]`` 0.67 ns): the SRAMs stand far from their drivers, and the
  single hold cells in front of them were the only repeater on those wires.
- R141 (fce6f50): in a chain into the SRAM inputs, the cell that drives the SRAM pin stays, and a
  chain of that cell alone is not listed. 92 cells from 74 chains. The round legalized nothing
  new, routed the touched nets with no router, antenna or placement violation, no unrouted net and
  no slew or capacitance miss, and its netlist is proved equal to the RTL (``make
  equiv-eco-dill_cfar``).

=========================================== ============== ==============
figure                                      3.1 (R130)     R141
=========================================== ============== ==============
hold cells, top (``make hold-cells``)       314 in 246     222 in 178
                                            chains, 1.962% chains, 1.526%
hold cell area (um2)                        3,113.5        2,411.3
flat setup / hold, every mode (ns)          +0.050 /       +0.049 /
                                            +0.075         +0.075
top registers / with queue SRAMs (ns)       0.498 / 0.534  0.485 / 0.518
hierarchy, every sink, slow / fast (ns)     0.661 / 0.277  0.659 / 0.276
cells, final                                7,240          7,148
utilization outside the partitions          36.58%         36.49%
=========================================== ============== ==============

The timing record of R141 (``make timing-record``, slow corner, func and bist alike): lanes
+0.181, variability index +0.253, line buffer +0.240, queue +0.115, top ports +0.191, partition
interface +0.050 ns (R130: +0.114 for the queue and +0.188 for the top ports, the rest equal).
Of the hold cells that stay, the largest groups are those in front of the queue's SRAM inputs
(54 cells, slack without them down to -0.278 ns), on the magnitude ports (35, -0.152 ns) and from
the scan ports into the partitions (21, -0.313 ns).

The ECO round's own timing, on the top with the partitions' timing views, reads the tightest
hold at +0.057 ns in bist at the fast corner, on the queue's prefetch registers into the output
stream's skid registers (+0.074 ns before the round); flat timing and sign-off read +0.075 and
+0.074 ns, both on the TAP's done synchronizer.

Views, sign-off and IR
----------------------

- R142: ``make views`` on R141's layout: Liberty and port constraints rewritten, moving by
  under a picosecond to a few; LEF and STIL unchanged; the view check and its bad inputs pass,
  and the scan shift simulation from the STIL file passes.
- R144: ``signoff --record`` on the record's checks (size, placement, routing, power, slack,
  constrained, exceptions): cell area 157,987 um2 (158,689), wire 732,663 um (733,516), setup
  +0.047 ns, hold +0.074 ns, 79.06 mW, as in 3.1.
- R143: the top's whole run under the release bars in the project's checkout, on R141's layout and
  R142's views with the partition's whole run of R132. Excerpt of its summary:

  ::

    PASS  rebuilt      20 of 20 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dill_cfar: 33 passed; not applicable: frozen
    figures: ... cell_area_um2=1.5799e+05 wire_length_um=7.3266e+05 power_mw=79.056
             period_ns=5.714 setup_slack_ns=0.046755 hold_slack_ns=0.074286 ...

  Mutants as in release 3.1: 27 of 30 and 19 of 20, survivors 8, 9, 23 and 90
  (``runs/mutants.rst``).
- R145: ``make ir`` on R141's top and the partition of R117, with R143's sign-off outputs: the
  flat static IR of both levels, which release 3.1 had not run again.

  ============================== ========================= =========================
  case                           release 3.0 (R121)        release 3.1.1 (R145)
                                 VDD / VSS                 VDD / VSS
  ============================== ========================= =========================
  1.25 times the workload        0.474% / 0.471%           0.462% / 0.522%
  shift, every flop toggling     1.331% / 1.318%           1.353% / 1.424%
  busiest 20-cycle window        0.690% / 0.698%           0.694% / 0.749%
  ============================== ========================= =========================

  The limit is 2%. The power is 3.0's within 0.1 mW (98.8, 263.6 and 224.2 mW); the worst nodes
  lie in the spine at the die's centre.
- R146: ``make release`` on a clean clone of 1f69f3a with an empty build folder and an empty HOME
  rebuilt both layouts to the checkout's DEFs (partition 1c9092d3, top 7_eco a3fa24e9) and the
  views equal to the committed ones, and gave SIGNOFF PASS under the release bars at both levels
  (partition 29 checks, top 32; the lock is judged only in the project's checkout), with the
  equivalence, scan, planted-fault, own and flat IR checks passing, in 169 minutes.
- R147: ``make check`` on a clean clone of 8c05e50: 23 of 23 steps in 110 minutes.

Not tried here: a hold margin other than 0.10 ns, and the chains into the SRAM inputs with a
buffer of the kit in place of their last hold cell, which would count as logic rather than hold
area; the chains on the magnitude ports, partition pins and scan ports, whose hold the flat design
needs or which rest on the interface's budgets.
