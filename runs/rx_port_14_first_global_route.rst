.. ---------------------------------------------------------------------------
.. rx_port_14_first_global_route.rst
.. First clock tree and global route of the partition
.. ---------------------------------------------------------------------------

=====================================================
rx_port run 14: first clock tree and global route
=====================================================

1. Result
=========

The netlist and placement of run 9 (RTL of ``273192e``, 123,797 cells,
33,091 scan flops) were taken through the new clock and global-route stages
of the flow (``flow/cts.tcl``, ``flow/route.tcl``), with the tree script of
run 6 and with the timing repair after the tree and after global routing
turned off in the level's settings. Global routing ended without overflow.
The run was stopped before detailed routing, as planned, because the RTL of
this netlist misses setup by far more than the routed design may, and the
RTL of runs 10 to 12 had already closed placed timing.

Timing is at SS for setup and FF for hold, both corners loaded in one
session, with propagated clocks and global-route parasitics, so every
figure is an estimate. Hold is reported with ``scan_en`` and ``test_mode``
free, which covers the shift paths.

=============================  ===============  ===============
Figure                         After the tree   Global route
=============================  ===============  ===============
Worst setup slack              -389.4 ps        -500.6 ps
Total setup slack              -907.9 ns        -1,257.7 ns
Worst hold slack               -163.0 ps        -158.7 ps
Total hold slack               -121.6 ns        -148.8 ns
Overflow                                        0
Wire length                                     1,746,857 um
Cell area, utilization         30,196 um2, 54%  30,275 um2, 54%
=============================  ===============  ===============

The global router's final congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              813883        393415           48.34%             0 /  0 /  0
   M3             1652317        836726           50.64%             0 /  0 /  0
   M4             1388684        571531           41.16%             0 /  0 /  0
   M5             1394223        420895           30.19%             0 /  0 /  0
   M6             1054931        244430           23.17%             0 /  0 /  0
   Total          6304038       2466997           39.13%             0 /  0 /  0

2. Diagnosis
============

The worst setup paths are those of run 9, from ``rst_n`` into the credit
pool's lanes, now 170 ps worse because the tree of run 6's script clocks
the capturing registers up to 450 ps apart. The worst hold paths end at the
data banks' write data, which the memories' clock pins, hung on register
leaf nets, receive late. Both causes were taken up before this record was
written: the RTL of runs 10 to 12 removes the reset and dispatch paths, and
the tree of run 13 buffers the memory clock pins and halves the skew.

Pin access took about 25 minutes of the 45-minute global-route stage at 4
threads on a machine loaded at 12 to 16 on 15 cores, and the global router
itself 19 minutes, most of it in its extra iterations to remove overflow.

3. Not reached
==============

Detailed routing, fill, GDS and the full sign-off run were not reached on
this netlist. Hold repair was not run, so the hold figures are those of the
tree alone.
