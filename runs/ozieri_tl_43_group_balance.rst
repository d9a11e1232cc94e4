.. ---------------------------------------------------------------------------
.. ozieri_tl_43_group_balance.rst
.. Top on the trimmed partition's views, groups balanced on the global routes
.. ---------------------------------------------------------------------------

===========================================================================
ozieri_tl run 43: trimmed partition views, groups balanced on global routes
===========================================================================

1. Result
=========

Top run 43 took the top from synthesis through global routing with the
RTL of ``2f93dc1`` and the flow of ``68d281d``, reading the views of run
34's final partition (mean insertion 261.2 ps). Its global routing
converged after 3 extra iterations, and the clock groups were balanced
again on the global routes, the partitions' 5.9 to 23.5 ps ahead of the
top's registers. Hold after global
routing went from -21.0 ps (top run 42) to -1.3 ps; setup missed by
105.2 ps at the enables of port 3's far slot bit gate copies.

=====================================  ===================  ===================
Figure                                 Top run 42           Top run 43
=====================================  ===================  ===================
Partition views                        run 32 final         run 34 final
Placement setup, TNS                   -15.4 ps, -0.03 ns   -92.2 ps, -5.28 ns
Groups after the tree (means, ps)      554.4 to 574.8       547.9 to 575.6
Tree setup, hold (estimates)           -173.5, +3.8         -158.7, +2.0
Hold buffers after the tree            4.85%                4.89%
Global route                           4 extra iterations   3 extra iterations
Groups on the global routes (ps)       not read             518.3 to 585.7
Groups after balance there (ps)                             561.8 to 585.3
Global route setup, hold               -40.8 ps, -21.0 ps   -105.2 ps, -1.3 ps
Endpoints failing setup after repair   not recorded         34
Wire after global routing              1,576,124 um         1,576,978 um
=====================================  ===================  ===================

Figures after the tree rest on the partition's timing views and on
typical-only memory views, so they are estimates.

2. Placement
============

The same netlist placed at -92.2 ps where top run 42 placed at -15.4 ps.
The only inputs that differ are the partition's timing views (run 34's
against run 32's) and the ECO settings of ``f040e9b``, which placement
does not read. The worst path starts at ``u_port3/disp_valid`` (220.5 ps
in the view) and crosses to the fabric arbiter through three buffers of
111 to 123 ps each, long wires from the east partition to the arbiter in
the middle; the next ones end at tag bank 0's address from the arbiter's
head class registers. The tree stage's setup repair took the worst
register endpoint to -13.9 ps.

3. Groups on the global routes
==============================

The tree stage balances the five clock groups on placement estimates,
which give every clock wire the resistance of a one-width M5 wire. The
partitions' group nets run up to 338 um on wires of twice the width and
spacing. Read on both estimates in top run 42's global routing (views of
run 33), the groups were:

=========  ===================  ===============
Group      Placement estimate   Global routes
=========  ===================  ===============
top        599.2 ps             590.7 ps
u_port0    547.4 ps             518.3 ps
u_port1    562.9 ps             556.1 ps
u_port2    560.7 ps             579.4 ps
u_port3    561.0 ps             537.1 ps
=========  ===================  ===============

Port 0's registers saw the clock 72 ps ahead of the top's, against the
20 ps lead that the tree gives the partitions, and the top's slot
registers missed hold from port 0's ``disp_data`` pins by up to 37.9 ps
at SS (the view's clock-to-output, 355.7 ps from the pin, against a slot
register clock at 617.8 ps).

Global routing now balances the groups again (``f040e9b``, ``68d281d``,
``flow/ozieri_tl/grt.tcl``): each group's shortfall is read on the global
routes, buffers are added until placement estimates have made it up,
and the design is routed again. A partition's buffers go ahead of the
short net to its clock pin; at the gate, a new buffer would drive the
group's wide wire, where placement estimates add 24 ps a buffer against
16 ps on the global routes. The estimator stopped with EST-0104
(inconsistent parasitics state) when global routes were read inside an
incremental route, the first form of the step.

In top run 43 port 0 got two buffers (518.3 to 565.6 ps) and port 3 one
(528.0 to 579.4 ps); the other groups were within the 10 ps tolerance.

4. Paths after global routing
=============================

The worst setup paths start at ``u_port3/disp_valid`` (496.0 ps from the
pin in the view) and end at the enables of the slot bit gate copies of
port 3's far cluster, 273 um from the slot gates::

   u_port3/disp_valid (rx_port)           496.0   814.2 v
   place36060/Y (BUFx10_ASAP7_75t_SL)     131.4   945.5 v
   place36059/Y (BUFx12f_ASAP7_75t_SL)    124.3  1069.8 v
   ...
   wire49588/Y (BUFx16f_ASAP7_75t_SL)      51.2  1408.3 v
   slot_bits_gate_3_1_0/ENA (ICGx1)        64.0  1472.3 v   (194 ps slew)
   clock at the gate 1449.4, setup 64.1, slack -105.2 ps

The gate copy sees the clock at 449.4 ps, 136 ps ahead of the top's
registers, so its enable has that much less of the cycle. Global
routing's setup repair, which covers a fifth of the failing endpoints,
left 34 failing: the two gate copies of port 3's far cluster (-105.2 and
-93.8 ps), and arbiter registers fed from the partitions' north pins
(``u_fab_arb.consumed[3]`` -42.7 ps, ``credit_one_q[1][1]`` -37.9 ps, and
others to -27 ps), which the later clock of ports 0 and 3 now charges.
Hold misses by 1.3 ps at one scan input of a slot register.

5. Detailed routing
===================

The route stage started on this database although setup misses by
105 ps, since no top run has been routed in detail since top run 18 and
the router's convergence on the current floorplan is the top's largest
unknown: top run 38's first pass left 25,380 violations. The paths left
failing are confined to the gate copies' enables and the arbiter's
partition inputs. The router's first pass left about 16,000 violations
after 21 minutes, against top run 38's 25,380 after 58 minutes, in 13 to
16 GB. The run was ended in its second pass when its machine was shut
down, and the build folder went with the machine, so top run 43 has no
routed database.
