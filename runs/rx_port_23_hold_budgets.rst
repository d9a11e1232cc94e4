.. ---------------------------------------------------------------------------
.. rx_port_23_hold_budgets.rst
.. Flit and scan enable hold budgets, memory hold target
.. ---------------------------------------------------------------------------

=================================================================
rx_port run 23: flit and scan enable hold budgets, memory hold
=================================================================

1. Result
=========

Run 23 took run 22's placement through the tree and global routing with
the flow of ``c437a5f``. It was not routed in detail, since the top's
router and its whole sign-off run held the machine's memory. It answers
three misses of run 22 and one of the top.

Flit inputs. The top balances its five clock groups at SS. At FF its own
registers, from whose mean arrival the flit ports are timed, run ahead of
the partitions' registers, and the flit inputs of the partitions miss hold
at the top (top run 19: 55 to 100 ps, top run 20: up to 45.5 ps with the
routed views). The top's port strip under the partitions is a few rows tall,
and hold cells for 2,048 inputs did not fit there (top run 20). The
partition therefore holds its flit inputs beyond its own sign-off budget, in
a constraint file that only the flow reads (``constraints/rx_port/budget.sdc``).

Scan enable. The flow times ``scan_en`` free in the functional mode, where
it has no input delay, so its hold paths to the SE pins were never
repaired and capture mode missed hold by 35.4 ps at FF (run 22). The flow's
budget file gives it the capture mode's input delay.

Memory inputs. Routing took up to 26 ps of hold from the data banks'
``wdata_in`` pins (run 22: -16.4 ps at FF). Memory inputs now get delay
cells after the tree up to 40 ps of slack, against 25 ps elsewhere.

Hold repair after the tree may also use the kit's HB delay cells, which
the other steps bar with the other xp cells.

2. Figures
==========

With a flit budget of 110 ps, the whole of top run 19's miss, the tree
stage left setup at -77.1 ps on the flit capture registers
(``beat_data[205]``), and global routing ended with 4,103 overflows, all
of them among the flit pins at the south edge::

   violation type: Horizontal congestion
       srcs: net:flit_data[99] ... net:tree_delay_net_45659 ...
       comment: capacity:17 usage:42 overflow:25
       bbox = (94.0500, 7.4100) - (94.6200, 7.9800)

With 40 ps, the run reported below, the same steps route without
overflow. The stages' own reports, setup at SS and hold at FF with both
corners loaded, are estimates::

   cts   worst slack max -16.5   worst slack min 8.1
   grt   worst slack max -27.9   worst slack min -13.9
         tns max -1578.9         tns min -101.8

==============================  ===================  ===================
Figure                          Run 22               Run 23
==============================  ===================  ===================
Hold after the tree             +6.5 ps              +8.1 ps
Hold buffers, delay cells       11,548, 4,287        8,741, 1,666
Global-route overflow           0                    0
Global-route wire length        1,654,334 um         1,640,612 um
Setup at global route           -18.0 ps             -27.9 ps
Hold at global route            -20.1 ps, -0.57 ns   -13.9 ps, -0.10 ns
==============================  ===================  ===================

The hold that is left at global routing lies on eight ``wdata_in`` pins of
lane 1's banks, which had reached their delay cell limit (six cells, each
kept only where the setup slack stays above 50 ps). The worst setup paths
end at the enables of the dispatch skid buffers' clock gate copies
(``u_dispatch.g_skid[1].u_gate.u_icg_8/ENA``, -27.9 ps).

3. Not done
===========

Detailed routing, the ECO, sign-off and new views for the top were not run
on this flow. The 40 ps flit budget covers part of the top's miss: the
rest is to come from the top's clock balance at both corners.
