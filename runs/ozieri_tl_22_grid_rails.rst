.. ---------------------------------------------------------------------------
.. ozieri_tl_22_grid_rails.rst
.. Top grid rails above the partitions and at the north edge
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl run 22: grid rails above the partitions and at the north edge
=====================================================================

1. Result
=========

Top run 18's fabric workload read 41.2% of drop on VSS at the first row
above the partitions (270.54 um in that die), whose rail reached the grid
only between the partitions, and 3.14% on VDD at an output buffer on the
north edge (463.7, 364.2 um). Its shift workload read 8.07% on the same
VSS rail. Top run 19's grid moved the partitions' halo edges half a row
in, so that the M5 straps reach the rails on both sides of the partitions.
No drop has been read since: the sign-off power and drop checks run the
workload on the final netlist with extracted parasitics, so they need a
routed ``final.odb``, and no top run after top run 18 was routed in detail.

2. Rails
========

The power grid database of top run 22 (``c9959a8``, the same grid script
and die as runs 23 to 27) was read for the via stacks from the M2 rails to
the M5 straps just above the partitions (top edge 261.09 um), by rail.

========  =======  ===========================================
Rail      Net      Via stacks M2 to M5
========  =======  ===========================================
261.630   VDD      5, in the channels and at the ends (halo)
261.900   VSS      5, in the channels and at the ends (halo)
262.170   VDD      163
262.440   VSS      163
262.710   VDD      163
262.980   VSS      163
========  =======  ===========================================

The rails at 261.63 and 261.90 um lie under the halo over each partition
and carry cells only in the channels, where each segment has its stack.
Every rail of the rows above the halo has 163 stacks across the die, so
the cause of top run 18's 41.2% is gone in this floorplan.

At the north edge the core ends at 356.94 um. The last straps are VDD M6
at 352.98 um, VSS M8 at 353.08 um and VDD M8 at 348.08 um, and M5 straps
run to 356.69 um (VDD) and 356.96 um (VSS), so the top rows reach the
mesh within 5 um. The VDD hot spot of top run 18 stood among the 1,747
fabric output buffers, which the pin placer had closed up within about
170 um of the centre (top run 23 shows the same: x 358 to 526 um). From
top run 24 on the pins stand at an even pitch over 440 um, which spreads
those buffers and the band of output registers under them at 2.6 times
less current per um of edge.

3. Not done
===========

Neither workload was analysed on the mended grid: both checks need a
routed database (``signoff run signoff/ozieri_tl.toml --only power,ir`` and
``ozieri_tl_shift.toml`` likewise, on ``final.odb``).
