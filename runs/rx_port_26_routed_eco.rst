.. ---------------------------------------------------------------------------
.. rx_port_26_routed_eco.rst
.. ECO on run 25's routed partition
.. ---------------------------------------------------------------------------

=================================================
rx_port run 26: ECO on run 25's routed partition
=================================================

1. Result
=========

Run 26 is the ECO stage on run 25's routed database, with the flow of
``09380f1`` to ``2a7fa05``. The stages up to the route are run 25's own
databases: the flow changed only in reports and in ECO settings since
``0b5a312``, and synthesis was repeated as a check (the netlist is byte
for byte run 25's).

The ECO moves the six memory clock buffers that covered no strap pair,
splits the one net over the slew limit into six groups, and mends hold at
a 6 ps margin with 67 cells. Its router stopped with DRT-1231 (a pin
without an access point) in each of the first four runs of the stage. The
fifth, with the nets at the route stage's leftover violations cleared
first, stopped once more in its third pass, cleared that net and routed
through on its second attempt. Extracted, the ECO database reads -15.2 ps
of setup at SS, +0.6 ps of hold at FF, no pin over its slew limit and
every memory clock buffer over a strap pair, with 29 router violations
left, against 194.

2. Causes and fixes
===================

2.1 Drop at the memory clock buffers
------------------------------------

Run 25's fabric drop (VDD 0.71%, VSS 0.75% against 0.5%) peaked at
``clkbuf_memory_7``, one of the ten BUFx16f buffers that drive the banks'
clock pins. Each draws about 30 uW (20 uW of it switching the bank's clock
pin), some 300 times a logic cell, and the buffer stood at the end of a row
beside its bank, 2.7 um from the nearest M5 strap. The 18 nm rails carry
that current at about 28 ohm/um for M1 and M2 together::

   clkbuf_memory_7,VDD,M1,198.6120,44.5500,0.625550
   clkbuf_memory_5,VDD,M1,198.6120,140.1300,0.626368
   clkbuf_memory_6,VDD,M1,198.6120,92.0700,0.626369

The ECO now moves each memory clock buffer over the nearest VDD and VSS
strap pair outside the macro halos and holds it there while legalization
makes room. Six of the ten covered no pair before the ECO.

2.2 Slew on one select net
--------------------------

The 31 pins over the 320 ps slew limit (capture and shift, 351.7 ps at
worst) are the loads of one net, ``net23870``, a BUFx10 that drives 94
AO222 select pins. A first ECO sized its driver up to BUFx24 and the far
pins still read about 350 ps, since the wire's resistance sets the slew.
``repair_design`` cannot buffer a routed net here (RSZ-0074: it rebuilds
the net from global routes that the router's wires no longer follow). A
net over the limit with 16 or more loads is now split into groups of near
loads, each behind a BUFx4 at its centre. ``net23870`` took six.

2.3 Router stops in the ECO
---------------------------

The ECO's router stopped with DRT-1231 (a pin without an access point)
three times in a row, and the stage gave up after its third attempt::

   [ERROR DRT-1231] Pin u_order_window.u_entries.older\[40\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_order_window.u_queue_cpl.g_place\[41\].place_data\[42\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_order_window.u_queue_p.g_place\[22\].place_data\[26\]$_DFF_P_/SI does not have access point

The first came back in every attempt that followed, with 1,332 hold buffers
at a 10 ps margin and with 67 at 6 ps, and no pin had lost its preferred
access point in pin access. Its net (``net30148``) is named in three of the
194 markers that the route stage left at that pin, so its wire ends off the
pin's access points. Before the router, each signal net that the route
stage's report names now loses its wires and is routed from its guides.
The ECO's hold margin is 6 ps, down from 10 ps: 6 ps still covers the 4 to
6 ps that flat timing adds inside a block, and it took 67 buffers, against
1,332.

2.4 Router memory
-----------------

The router's memory rises while it works through the first tenths of its
first pass, with no violation yet reported, and is not given back::

   pin access done          memory =  6766.98 (MB)
   pass 0, 10%              memory = 26326.63 (MB)
   pass 0, 20%              memory = 44356.44 (MB)
   after DRT-1231, second attempt in the same session
   pin access done          memory = 41514.72 (MB), peak = 47513.31 (MB)

After the first attempt ended with DRT-1231, the session kept 41.5 GB, and
its second attempt peaked only 3.2 GB above the first, so the memory is the
first pass's high-water mark, held by the session, and not data that grows
with the routing. A run with jemalloc preloaded, to see whether the
allocator held it, stopped with a segmentation fault in the router's
design reader (``drt::io::Parser::updateNetRouting``) and was not repeated.
The flow keeps glibc's allocator, and the router still needs about 47 GB.

3. Figures
==========

The ECO's own lines, for each run of the stage (flow commit, hold margin)::

   09380f1, 10 ps   edits: 1332 cells added (97.1 um2), 26 resized, 6 memory clock buffers moved
                    three router attempts, each stopped by DRT-1231 (passes 0, 2 and 2);
                    an earlier run with jemalloc preloaded stopped at a segfault in pin access
   507fd35, 6 ps    edits: 67 cells added (5.1 um2), 26 resized, 6 memory clock buffers moved
                    DRT-1231 at older[40]/SE in pass 0, stopped by hand
   f0aa57b, 6 ps    route: 0 routed nets have a pin whose access point moved
                    DRT-1231 at older[40]/SE in pass 0, stopped by hand
   2a7fa05, 6 ps    route: 131 nets at the route stage's violations lose their wires
                    DRT-1231 at place_data[42]/D in pass 2, net cleared, second attempt:
                    route: 29 violations after detailed routing
                    after: 0 hold endpoints fail with the scan controls free, worst setup -15.2 ps
                    after: 0 pins over their slew limit with the scan controls free
                    after: 0 memory clock buffers cover no strap pair

The second attempt's passes left 3,076, 296, 168 and 29 violations in 38
minutes, and its router peaked at 47.7 GB. The table compares the routed
database before and after the ECO, both extracted in the stage.

===========================================  ==============  ==============
Figure                                       Run 25 route    Run 26 ECO
===========================================  ==============  ==============
Setup, SS (ps)                               -16.4           -15.2
Setup TNS, SS (ns)                           -0.54           -0.10
Hold, FF (ps)                                -3.9            +0.6
Pins over the slew limit                     33              0
Memory clock buffers off a strap pair        6               0
Router violations left                       194             29 (4 shorts)
===========================================  ==============  ==============

The setup repair (threshold swaps and sizing only, so that routed nets
keep their parasitics) made 27 changes and left the worst path, the
dispatch output gate's enable, where it was::

   u_dispatch.u_out_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL) 1146.83 1162.08  -15.25 (VIOLATED)
   dispatch_idle$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)      1189.13 1203.10  -13.97 (VIOLATED)

Its cause lies in the tree stage and is fixed there in run 27.

The sign-off command's runs on the final GDS (``--only power,ir``, ``--only lvs,drc`` and
``--only slack,electrical``) give the table below.

==========================  ==========================  ==========================
Check                       Run 25                      Run 26
==========================  ==========================  ==========================
Fabric drop, VDD            0.71% (clkbuf_memory_7)     0.330% (clkbuf_leaf_25_clk)
Fabric drop, VSS            0.75% (clkbuf_memory_7)     0.354% (clkbuf_port_clk)
Power, fabric workload      not recorded                101.58 mW
DRC                         6 markers                   passes
LVS shorts                  19                          2
Setup, SS (func, capture)   -14.4 ps, 109 endpoints     -12.0 ps, 12 endpoints
Output setup, SS            -4.0 ps                     -3.2 ps (disp_data[84])
Hold                        -3.9 ps                     +0.6 ps
Electrical                  31 slew pins                passes
==========================  ==========================  ==========================

The LVS shorts are VDD to ``_080352_``, ``net20361`` and ``net30951``, and
``_094439_`` to ``_094441_``.

4. Not done
===========

The whole sign-off run of run 26 was not made, the shift workload's drop
was not read again (run 25: 0.147%), and the 29 router violations (12 end-of-line keep-out, 6 spacing, 4
shorts and others) stand. The pins that stop the
router in its third pass are flops of ``u_order_window`` (SDFHx1) whose
neighbouring nets the router rips up: ``place_data[42]/D`` sits beside a
spacing marker of its own flop's scan enable net, which the ECO reroutes.
Why the ECO session's router finds no access point where the route
stage's connected is not known, and running the router with its own pin
access instead of a separate ``pin_access`` has not been tried.
