.. ---------------------------------------------------------------------------
.. rx_port_29_route_repeat.rst
.. Tree-stage flow routed, and useful skew in the ECO
.. ---------------------------------------------------------------------------

==============================================================
rx_port run 29: the tree-stage flow routed, and useful skew
==============================================================

1. Result
=========

Run 29 took run 25's placement through the tree, global routing and
detailed routing with the flow of ``5f6d5ff`` (the tree stage of run 27).
It is the first routed partition with the gate enables buffered per
cluster of copies and the memory clock buffers placed over strap pairs in
the tree stage. Its machine was replaced while its ECO ran, so the run has
no ECO, final database or sign-off figures, and its databases are lost.
Run 30 rebuilds the same flow from synthesis with the ECO's useful-skew
step (section 3).

=============================  =================  =================
Figure                         Run 27             Run 29
=============================  =================  =================
Tree (estimate) setup, hold                       -12.8 ps, +5.6 ps
Hold buffers, delay cells                         13,359, 1,436
Hold share of cell area                           6.37%
Global route setup             -12.7 ps           -12.7 ps
Global route TNS               -0.08 ns           -0.077 ns (14)
Global route hold              -1.5 ps            -1.5 ps
Detailed route time                               76 minutes
Router peak memory                                47.7 GB
Violations after passes 1-4                       50,592, 9,095,
                                                  6,532, 171
=============================  =================  =================

2. Repeatability and the router
===============================

Global routing of run 29 gave the figures of run 27 to the tenth of a
picosecond (setup -12.7 ps at ``dispatch_idle`` from ``disp_ready``, TNS
-76.5 ps at 14 endpoints, ``g_skid[1].u_hdr_gate`` enable -7.4 ps, the
output gate's enable -4.8 ps, hold -1.5 ps), so the tree and global route
stages repeat at their pinned thread counts, from the tree on.

The detailed router's four passes left 171 violations (run 25: 194), in
76 minutes on eight threads with a peak of 47.7 GB. By the router's own
report: 82 end-of-line keep-out (Lef58EolKeepOut), 33 metal spacing, 32
shorts, 11 rechecks, 11 end-of-line spacing, one cut spacing table and one
cut short. The classes are those of run 25, fewer of each; the ECO
reroutes the nets at them, as in run 26.

3. Useful skew in the ECO
=========================

After global routing the worst endpoint is ``dispatch_idle``, a register
whose clock pin sees the clock 49 ps ahead of the clock's reference
latency (263 ps against about 312 ps at SS), so its capture edge can come
later without leaving the port-path registers' 5% band (50 ps about the
mean). Cell changes alone had left it at -12.0 ps in run 26's sign-off.

The ECO now mends the registers still failing setup after its cell
changes with delay buffers ahead of their clock pins (``useful skew`` in
``flow/route_eco.tcl``): one BUFx2 at a time, at most three a register,
each kept only while every path that the register launches keeps 10 ps of
setup slack and each of its inputs 10 ps of hold slack at both corners,
with the scan controls free. Clock gates are left alone. The endpoints
are collected before the first edit, since a path read before an edit is
stale afterwards: the first version walked the paths while it edited and
crashed in the timer's property lookup.

Tried on run 29's global-route database with placement parasitics, the
step put two buffers ahead of ``dispatch_idle`` and took it from -12.7 to
+6.3 ps, and kept 41 buffers over all endpoints. That trial is an estimate
on the global-route database; its effect on the routed and extracted
database is measured in run 30.
