.. ---------------------------------------------------------------------------
.. rx_port_17_global_route_repair.rst
.. Global routing with repair on two clock trees
.. ---------------------------------------------------------------------------

=========================================================
rx_port runs 17 and 18: global routing with repair
=========================================================

1. Result
=========

Both runs take the placement of run 15 (RTL of ``8a6393e``, 33,880 scan
flops) through global routing with the repair passes turned on again:
repair_design, setup repair on 5% of the failing endpoints, and hold repair
at FF with ``scan_en`` and ``test_mode`` free. Run 17 starts from the tree
of run 15's script, which had no repair after the tree. Run 18 starts from
run 16's tree, with its clock gates copied by location and its repair after
the tree. Both global routes ended without overflow, and run 18 comes out of
setup repair within 15 ps.

Timing is setup at SS and hold at FF, both corners loaded in one session,
with propagated clocks and global-route parasitics, so every figure is an
estimate.

=================================  ==================  ==================
Figure                             Run 17              Run 18
=================================  ==================  ==================
Tree                               run 15, no repair   run 16, repaired
Overflow                           0                   0
Wire length                        1,639,696 um        1,633,369 um
Routed nets                        135,719             145,248
Setup before repair                -205.2 ps, 4,242    -99.0 ps, 2,021
Setup after repair                 -108.9 ps, 2,182    -14.5 ps, 102
Total setup after repair           -50.4 ns            -0.39 ns
Hold endpoints before repair       21,792              not printed yet
Hold repair                        stopped after 1.5 h running at landing
=================================  ==================  ==================

The global router's final congestion report of run 18::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              825903        367093           44.45%             0 /  0 /  0
   M3             1682021        770818           45.83%             0 /  0 /  0
   M4             1413884        510725           36.12%             0 /  0 /  0
   M5             1418524        414038           29.19%             0 /  0 /  0
   M6             1071521        207539           19.37%             0 /  0 /  0
   Total          6411853       2270213           35.41%             0 /  0 /  0

2. Diagnosis
============

Run 17's worst setup endpoints after repair are clock gate enables in the
dispatch unit (``u_dispatch.g_skid[1].u_hdr_gate.u_icg/ENA``), whose gates
the old tree clocked 200 ps or more before the registers that launch their
enables. Its hold repair found 21,792 failing endpoints, most of them scan
inputs between registers on branches of that tree. Run 17 was stopped
during hold repair, after an hour and a half, once run 18 had shown the
better tree through global routing, and the cores went to run 18 and the
top.

In run 18 the worst endpoints after repair are again clock gate enables in
the dispatch unit (``u_dispatch.g_skid[0].u_hdr_gate``), 14.5 ps short. Run
16 found that each copied gate sees the clock 40 to 50 ps before its own
registers, which is the structural cause.

3. Runtime
==========

Pin access took about 50 minutes of run 17's stage at 4 threads on a
loaded machine, and the global route itself 9 minutes. Run 18's global
route took under 4 minutes. Hold repair is the longest step of the stage in
both runs, and the stage prints nothing while it runs.

4. Not checked
==============

Run 18's hold repair and its detailed routing had not finished when this
record was written. No routed slack, DRC count or extracted figure exists
yet.
