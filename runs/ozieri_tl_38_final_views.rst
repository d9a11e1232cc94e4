.. ---------------------------------------------------------------------------
.. ozieri_tl_38_final_views.rst
.. Top on the final partition's views, slot bits clustered by gaps
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl run 38: the final partition's views, clusters by gaps
=====================================================================

1. Result
=========

Top run 38 took the top from its floorplan through global routing with
the flow of ``6928eba`` and the views of run 31's final partition
database (mean insertion 271.1 ps). It is the first top run since top run
18 that reads views of a routed and repaired partition from its floorplan
on. The abstract written from the final database equals the one written
from run 30's placement, line for line, because the partition's routing
and its grid stay within M2 to M6, which the abstract blocks whole.

The slot bits outside each port stage are now joined into clusters by
their gaps (one repeater spacing, 120 um). Ports 0 and 3 get two clusters
each, ports 1 and 2 one, and the tree builder made no copy of any slot
gate copy. Global routing after the tree converges after 9 extra
iterations without overflow.

=======================================  ======================  ======================
Figure                                   Top run 36              Top run 38
=======================================  ======================  ======================
Partition views                          run 30 tree, 326.3 ps   run 31 final, 271.1 ps
Placement setup, TNS                     -56.8 ps, -0.72 ns      -19.4 ps, -0.17 ns
Slot bit clusters (ports 0 to 3)         1, 1, 1, 1              2, 1, 1, 2
Builder's copies of slot bit gates       2 (6 pins each)         0
Regions and slots before balance         281.5 to 461.6 ps       273.0 to 472.2 ps
Regions and slots after balance          452.0 to 477.7 ps, 79   466.2 to 483.2 ps, 102
Groups after balance (means)             top 633.4, partitions   top 577.2, partitions
                                         610.2 to 618.2 ps       555.1 to 561.7 ps
After the tree: setup, hold              -53.3 ps, -37.8 ps      -93.8 ps, -11.9 ps
Global route                             9 extra iterations,     9 extra iterations,
                                         1,689,027 um            1,677,124 um
After global route: setup, TNS           -26.5 ps, -0.11 ns      -47.4 ps, -0.19 ns
After global route: hold, TNS            -16.0 ps, -0.95 ns      -18.7 ps, -0.31 ns
Hold buffers after global route          3,366, 4.00%            3,130, 3.74%
=======================================  ======================  ======================

All figures after the tree are estimates: they rest on the partition's
timing views and on typical-only memory views. The group figures are
mean arrivals at registers, which the clock stage balances, and not the
latest arrival at any sink, which the specification's 595 ps limits.

2. Clusters
===========

The clock stage's lines for the slot bits::

   clock: slot 1 of port 0, cluster 0, 6 loads outside the stage on copy slot_bits_gate_0_1_0
   clock: slot 1 of port 0, cluster 1, 8 loads outside the stage on copy slot_bits_gate_0_1_1
   clock: slot bits of port 0, cluster 0, 51 um in 1 repeaters
   clock: slot bits of port 0, cluster 1, 302 um in 3 repeaters
   clock: slot bits of port 3, cluster 0, 30 um in 1 repeaters
   clock: slot bits of port 3, cluster 1, 297 um in 3 repeaters

Port 0's six arbiter bits of each slot and its eight bits near the stage
now sit on copies of their own, as top run 36's clones suggested, and
port 3 splits the same way. Balance took 102 buffers, between top run 36's
79 (one cluster per port, with clones) and top run 37's 133 (median
halving).

3. Paths after global routing
=============================

The worst setup path runs from port 0's slot header register
(``u_fab_arb.gen_port[0].gen_slot[0].hdr_q[62]``, launched at 588.7 ps)
through thirteen buffers and four gates to the address of tag bank 1 at the
west end, whose clock pin sees the clock at 514.2 ps::

   588.7   hdr_q[62]/CLK (SDFHx1_ASAP7_75t_L)
   779.3   rebuffer42349/Y (BUFx12f_ASAP7_75t_L)
   1246.4  place31817/Y (BUFx24_ASAP7_75t_SL)
   1385.2  place31815/Y (BUFx12f_ASAP7_75t_L)
   1525.5  u_cpl_route.gen_bank[1].u_sram.u_macro/addr_in[4] (fakeram_256x64)
   -47.4   slack (VIOLATED)

The bank's clock comes 74.5 ps before the launching register's, so the
path loses that much to skew as well as to the distance. The tree stage
joins the tag banks' clock pins to register leaf nets, and the banks are
not balanced to the registers that drive their addresses. Next come
``chan_data`` registers (-17.1 ps) and the arbiter's ``hit_q`` and
``consumed[3]`` (-13.0 and -12.7 ps), the arbitration from the dispatch
pins.

Hold misses by 18.7 ps at the slot registers of ports 3 and 0
(``data_q[490]`` and ``data_q[495]``) from the partitions' dispatch pins,
which the partitions' 20 ps lead on the top's groups makes short.

4. Detailed route
=================

The route stage started from the global-route database on eight threads
beside other work (the partition's sign-off timing and a CI run). Its
first pass took 58 minutes and peaked at 16.0 GB::

   [INFO DRT-0199]   Number of violations = 25380.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    905      0    492      0     80      0     23      0
   EOL                  0    677      0    323      0    314      0     36      0      9      0      2
   Metal Spacing       31    492      0   1530      0   1808      0    189      0    123      0     15
   Recheck             18   3164      0   2184      0   1137      0    344      0     97      0     16
   Rect Only            0      0      0      0      0    495      0    118      0      0      0      0
   Short                0   1389     79    688     24   1042     47    307     37    311      8     35
   eolKeepOut           0   4086      0   1083      0   1419      0    164      0     30      0      9

The later passes were still running when the session ended, and the router
writes its marker file only at its end, so the violations have not been
located yet. The next step is to read them by area (port stages, channel
band, arbiter zone) once the four passes end, and the ECO's passes after.
