R108 and R109: the outline of release 3.0
=========================================

Release 3.0 keeps release 2.1's RTL and lays both levels out again in a die of at most
5,700,000 um2 at 1.2:1 (Dill-CFAR design specification, Outline). We first rebuilt release 2.1 in
the session's build folder (R108): the partition's DEF came out with MD5 260a5ae3 and the top's
7_eco DEF with 3c356dd8, equal to R75 and R96, so its reports serve as release 2.1's figures. Its
partition floorplan gives the outline's area figure:

::

    cells 25813 cell_area_um2 497749.8 sram_area_um2 197954.0 core_area_um2 1221628.3 utilization_pct 56.95

so a partition at 62% needs a core of 1,122,103 um2, 8% less than release 2.1's.

The plan proposed outline B, with the two queue SRAMs side by side along the spine's east half.
Its review (Dill-CFAR design review, V1) counted about 300 wires against 166 tracks in the channel
beside the western SRAM, which stands beside both east partitions' pin fields. We then laid out
three outlines with the same partition area, each in its own checkout and build folder, from
floorplan through global route of the top at 4 threads (R109).

======================================= =============== =============== =============== ===============
figure                                  release 2.1     A               B               C
                                        (R108)
======================================= =============== =============== =============== ===============
queue SRAMs                             back to back    back to back    side by side    side by side
spine (um)                              302.40          302.40          189.00          170.10
partition (um)                          1307.52 x       1257.12 x       1221.60 x       1216.32 x
                                        948.78          907.20          933.66          937.44
die (um)                                2685.60 x       2585.28 x       2512.80 x       2499.36 x
                                        2237.76         2154.60         2094.12         2082.78
die area (um2)                          6,009,700       5,570,244       5,262,105       5,205,617
partition utilization at floorplan      56.95%          61.99%          61.98%          62.00%
top placed setup, slow (ns)             -0.275          +0.090          -0.208          -0.421
utilization outside the partitions,     33.15%          34.61%          55.02%          60.85%
placed
global route overflow at adjustments    284 / 129 / 0   449 / 250 / 0   5,723 / 2,785 / 7,571 / 3,978 /
0.65-0.5-0.15, 0.3-0.3-0, none                                          1,592           2,822
detailed route                          0 violations    0 violations    not started     not started
======================================= =============== =============== =============== ===============

The pictures show the congested routing cells of the last global route that left any (outline A
at the first adjustment, B and C with none), on the die with the partitions and the queue SRAMs:

.. image:: images/r109_congestion_a.png
   :width: 32%
.. image:: images/r109_congestion_b.png
   :width: 32%
.. image:: images/r109_congestion_c.png
   :width: 32%

In B and C the overflow fills the channels beside the western SRAM and the Metal5 above both SRAMs,
from the die's centre to the end of the east pin fields, as the review counted. Release 2.1 and A
overflow only at the SRAMs' west corners under the first adjustment and route with none once it is
lifted. The placed setup follows the same cause: in B and C the queue's March compare, the output
stage and the queue's write data wait on wires around the western SRAM (C's worst placed path is
the queue BIST's ``mismatch_q`` at -0.421 ns). Outline A was chosen. Its die is 7.3% under release
2.1's, all of it from the partitions sized at 62%.

A and C ran with the flow of release 2.1 (line-buffer read registers unchanged, no rule for the
quiet nets); B ran with release 3.0's flow. In B's first run the partition missed setup by
0.0007 ns on a line-buffer read register after routing, which the read registers' new cell then
cleared. The global routes of the top do not depend on that difference.
