.. ---------------------------------------------------------------------------
.. rx_port_13_clock_tree.rst
.. Clock tree structure on the placed partition
.. ---------------------------------------------------------------------------

=======================================
rx_port run 13: clock tree structure
=======================================

1. Result
=========

The clock tree of ``rx_port`` was rebuilt on the placement of run 9 (123,797
cells, 33,091 scan flops, 900 clock gates, 18 memory clock pins, core of
216.5 x 259.7 um with the clock pin at the middle of the north edge). Only
the tree was built, with no timing repair after it. The new tree halves the
skew and takes 208 ps off the latest arrival, but it still misses both
targets of the specification.

All figures are at SS (0.63 V, 100 C) with placement-estimated parasitics
and clock wires at M5 resistance, so every one of them is an estimate. A
latency is the clock arrival at a register or memory clock pin. "Late"
carries the 5% late derate of the constraints, and "mid" is the mean of the
early and the late arrival. Skew is the spread of late arrivals over all
33,091 register pins and 18 memory pins. The table compares the committed
tree with the one it replaces.

==============================  ===========  ==============  ==============
Figure (SS, estimate)           Limit        Before          After
==============================  ===========  ==============  ==============
Latest arrival, late            350 ps       702.2 ps        494.2 ps
Latest arrival, mid                          659.4 ps        461.0 ps
Mean register arrival, late                  524.5 ps        450.5 ps
Free registers, late                         517.6-589.6     398.5-472.4
Gated registers, late                        494.5-563.1     390.1-492.7
Memory clock pins, late                      574.5-702.2     450.4-494.2
Skew, late                      80 ps        207.7 ps        104.1 ps
Skew, mid                                    200.7 ps        100.3 ps
Clock buffers and dummy loads                6,463           5,376
Largest clock slew                           365.8 ps        100.7 ps
Tree step (4 threads)                        366 s           259 s
==============================  ===========  ==============  ==============

The machine ran with a load of 16 to 26 on 15 cores throughout, so the
step times are long rather than typical. Legalizing the tree took another
45 to 55 s.

2. Diagnosis
============

The tree builder takes the 900 clock gates as macro sinks, builds a tree
to them from the core centre, builds the free registers apart, and then
builds each gated net below its gate::

   [INFO CTS-0011]  Clock net "clk" for macros has 900 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 8979 sinks.
   [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 94.
   [INFO CTS-0019]  Total number of sinks after clustering: 226.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 116 delay buffers

Traced stage by stage, the old tree lost its time in four places:

- The root buffer stands at the core centre, 125 um from the port, and the
  port's driver charged that wire alone. The clock reached the root buffer
  112 ps after the port edge, with a 230 ps slope.
- The gates were reached through five levels of the macro tree and its
  clusters of four gates up to 94 um across, at 327 to 466 ps.
- The free registers sat behind a chain of eight delay buffers (186 ps)
  that the builder added to match them to the gated branches, then nine
  more buffers of their own tree.
- Each memory clock pin loads 25 fF. Hung on the leaf net of the nearest
  free register, up to 55 um from it, a pair of them slowed that leaf to
  702 ps with a 366 ps slope.

With the builder's delay buffers taken out of the tree of run C (run E in
section 4), the free registers arrive at 334 to 366 ps and the gated ones
at 368 to 518 ps. The builder pads each branch toward the slowest gated
branches, judged by their mean arrival. These were the two 530-register
nets of ``u_dispatch`` (``out_clk`` and ``skid_clk``, spread over
63 x 174 um) and the 67 to 73-register nets of the order window queues,
each spread over up to 142 um of height behind one ICGx1.

3. Fix
======

The committed ``clock.tcl`` makes three changes:

- A BUFx16f placed at the clock port drives the net to the root buffer.
  This took about 56 ps off every register arrival.
- The macro tree clusters up to 16 gates within 40 um, which reaches them
  in three levels instead of five, and register leaves take up to 16
  registers within 20 um.
- Each memory gets a BUFx12f at its clock pins, fed from the net above the
  leaf buffer of its nearest free register. The memory pins now arrive
  with the registers around them, with slopes under 50 ps.

4. Experiments
==============

Each experiment built the tree only, from the same placement, and was
measured in a separate session with the slow corner alone. The table gives
late figures, which are estimates as described in section 1.

===  =================================================  ============  ==========  ======  =======  ======
Run  Change                                             Registers     Memory      Skew    Buffers  Slew
                                                        (ps)          max (ps)    (ps)             (ps)
===  =================================================  ============  ==========  ======  =======  ======
A    Committed script before this run                   494.5-589.6   702.2       207.7   6,463    365.8
B    A with the port buffer, memory buffers beside      438.9-507.4   565.0       126.2   6,464    194.3
     the nearest register (applied to A's database)
C    B, macro clusters of 16 within 40 um               389.9-481.3   549.2       159.2   6,197    194.3
D    B, macro clusters of 30 within 60 um               359.2-510.2   549.0       189.8   6,145    194.3
E    C with the builder's 61 delay buffers removed      334.2-518.3   438.9       184.2   6,136    194.3
F    E, gates moved up the tree by own script           533.6-2,524   1,489       1,991   6,559    3,054
G    C with -delay_buffer_derate 0                      not measured, again 61 delay buffers
H    C, memory buffers at the memory pins               389.4-487.7   511.0       121.6   6,197    118.5
I    H with -balance_levels                             not measured, the same tree as H
J    H, register leaves of 16 within 20 um (committed)  390.1-492.7   494.2       104.1   5,376    100.7
===  =================================================  ============  ==========  ======  =======  ======

Run F failed. Its script moved every gate whose registers arrived late to
the net above its cluster buffer, and repeated that three times. Each move
loaded the upper nets with more gates, so that they slowed further, and in
the third pass gates reached the port buffer's net, whose slope rose past
3 ns. The script is not part of the flow. Run G shows that the option does
not reach the builder's latency balancing, and run I built the same tree as
run H, with the same path depths and the same database size.

5. Open items
=============

The tree misses the 350 ps insertion delay and the 80 ps skew. In the
committed tree, ``out_clk`` and ``skid_clk`` arrive earliest (390 to
430 ps) and the order window's completion queue latest (up to 493 ps,
about 128 ps behind its gates). The excess therefore lies in the deep gated
branches named in section 2, which set the arrival that the other branches
are padded to, while the builder balances them only by their mean. A next
step is to give those few gates an earlier feed from the trunk, sized by
their branch delay, one gate at a time rather than all at once as in run F,
and to balance the rest against the free registers, which reach their
leaves at about 350 ps unpadded. The partition is also larger than planned,
which lengthens every branch.

The following was not checked in this run:

- the fast corner, hold, and the timing repair that follows the tree in
  ``cts.tcl``;
- clock slew at the typical corner, where sign-off's limit applies (the
  slopes above are at SS);
- the top level, whose ``clock.tcl`` still joins memory clock pins to
  register leaf nets.
