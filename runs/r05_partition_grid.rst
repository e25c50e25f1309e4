R05 and R06: the partition's core grid and its first route
==========================================================

The first partition grid (commit c530755) carried 2 um Metal5 straps across the core, each
placed on a Metal1 rail of its own net and joined to it. Metal5 and Metal1 both run east to
west, so the join became a via stack from Via1 to Via4 along the whole 1,298 um of every strap.
These 26 walls closed Metal2 and Metal4 to every wire crossing them. Global routing left
31,708 overflow with every set of layer adjustments tried, and 5_route refused to start
detailed routing.

::

    global_route overflow 32326 with Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
    global_route overflow 31708 with Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.0

The core grid now joins the Metal1 rails straight to the TopMetal1 straps (4 um, 60 um pitch),
which stay the partition's supply pins. Metal5 is kept over the SRAMs, where it crosses their
Metal4 supply pins. In R06 global routing ended with no overflow, and the detailed route with
no violation and no antenna.

=================== ========== ==========
figure              R05        R06
=================== ========== ==========
overflow            31,708     0
router violations   not run    0
setup WNS (ns)      -1.457     +0.316
hold WNS (ns)       not run    +0.046
=================== ========== ==========

R06's figures are from the flow's own extraction at the slow and fast corners. The drop on the
new grid was judged by sign-off in R07 (ir passed). The stock layer adjustments still leave 94
overflow in a band of lane input multiplexers, so the stage falls back to smaller adjustments;
detailed routing takes under a minute either way.
