.. ---------------------------------------------------------------------------
.. rx_port_16_tree_cloning.rst
.. Clock gates split for the partition's clock tree
.. ---------------------------------------------------------------------------

=================================================
rx_port run 16: clock gates split for the tree
=================================================

1. Result
=========

The clock tree of ``rx_port`` was rebuilt on the placement of run 15
(33,880 scan flops, 902 clock gates, 18 memory clock pins). Every clock gate
with more than 16 registers is now copied by location, each copy drives its
registers directly, and the tree, the gates and the clock buffers are
SLVT. The tree meets both clock targets of the specification at this
estimate, with 10 ps to spare on the insertion delay and 18 ps on the skew.

All figures are at SS (0.63 V, 100 C) with only the slow corner loaded,
propagated clocks, placement-estimated parasitics and clock wires at M5
resistance, so every one of them is an estimate. A latency is the late
clock arrival (5% derate) at a register or memory clock pin, measured from
the clock port, and the skew is the spread of these arrivals over all
33,880 register pins and 18 memory pins. The table compares the tree of the
committed script with that of the script before it, both built from the
same placement with the tree step alone.

================================  =======  ==============  ==============
Figure (SS, estimate)             Limit    Before          After
================================  =======  ==============  ==============
Latest arrival                    350 ps   468.6 ps        340.4 ps
Earliest arrival                           353.9 ps        278.4 ps
Mean register arrival                      412.0 ps        299.0 ps
Free registers                             391.5-451.5     293.3-339.6
Gated registers                            353.9-445.1     278.4-320.4
Memory clock pins                          419.6-468.6     291.1-340.4
Skew                              80 ps    114.7 ps        62.0 ps
Largest clock pin slope                    not measured    72.8 ps
Clock gates                                902             1,980
Clock tree buffers                         5,419           1,027
Worst setup slack at a gate ENA            -168.2 ps       -61.3 ps
Gate enables failing setup                 750             653
Worst setup slack                          -412.4 ps       -311.4 ps
Tree step (before legalizing)              122 s           139 s
================================  =======  ==============  ==============

The step times were taken with 2 threads on a machine loaded at 10 to 14
on 15 cores, so they show only that the step stays short.

The whole clock stage (``flow/cts.tcl``, tree and repair, both corners
loaded) was then run with the committed scripts. It took 26 minutes at 4
threads, about 6 of them up to the saved tree. Its saved tree, measured as
above, reaches the figures of run H below (278.4 to 340.4 ps, skew
62.0 ps, mean 298.9 ps, slope up to 72.7 ps at SS and none over 60 ps at
TT), and its report after repair gives::

   worst slack max -5.8
   worst slack min -47.2
   tns max -40.4
   tns min -19731.3

Setup repair took the worst path from -64.7 ps to -5.8 ps, with 12
endpoints left, 8 of the worst 10 at gate enables. Hold repair at FF inserted 11,562
buffers (3.1% of the area) and stopped at -47.3 ps in its own count
(RSZ-0064), at the flit input registers and ``pin_rst_n_q``. The design
area after the stage is 30,073 um2 (52.6% of the core). An earlier run of
the stage with ICGx4 gates (run G3) ended at -4.8 ps of setup and -47.6 ps
of hold. The reference database of the old tree, read the same way, gives
-175.7 ps of setup and -77.3 ps of hold, but it holds no hold buffers, so
it did not come through the same repair and is not compared here.

The stage's own ``report_clock_latency`` is read with both corners loaded
and takes its minimum over both, so its skew line (162.64 to 340.36 ps,
177.72 ps) is not the partition's skew at SS.

2. Diagnosis
============

The old script built a tree below each clock gate, and the tree builder
then padded the other branches to match the latest of them. Every gated net got
at least two buffer levels below its gate, even a row gate with 7
registers, and the two 608-register nets of the data store got three. A
stage trace of the old tree shows the pattern, first for one of these nets
and then for a free register behind the builder's delay chain::

   u_data_store.stage_data[423]/CLK        arr= 412.6
   clkbuf_leaf_3_u_data_store.stage_clk/A  arr= 370.3
   clkbuf_2_2__f_u_data_store.stage_clk/A  arr= 335.4
   clkbuf_0_u_data_store.stage_clk/A       arr= 298.7
   u_data_store.u_stage_gate.u_icg/CLK     arr= 255.1

   u_order_window.arr_cpl[65]/CLK          arr= 450.9
   clkbuf_leaf_58_clk_regs/A               arr= 402.1  slew= 113.4
   clkbuf_regs_0_clk/A                     arr= 167.2
   delaybuf_47_clk/A                       arr=  49.3

The free registers' tree started 118 ps after the port buffer, behind five
delay buffers. With these buffers left out of the sum, the free registers
of run B (section 4) averaged 293 ps and the gated nets up to 399 ps, so
the gated branches, not the free tree, set the insertion delay. Splitting
the large gates alone (run B) left two levels below every gate and gained
only 16 ps. In run B the gates also hung 14 to 16 at a time on BUFx8
leaves of the gate tree, with input slopes of 70 to 90 ps, which led to the
smaller gate clusters of run D1.

3. Fix
======

``flow/rx_port/clock.tcl``, with new procedures in ``flow/cts.tcl``, now
makes these changes before and after the tree step:

- Each gate is swapped to an ICGx5, whose clock input loads no more than an
  ICGx1's, and a gate with more than 16 registers is copied until every
  copy drives a group of at most 16. The groups are cut in halves across
  the longer side of their bounding box, and each copy stands at the
  centre of its group. The copies keep the gate's CLK and SE
  nets, and share one BUFx6f on ENA, so that the enable's driver keeps one
  load. 360 gates became 1,438 copies, 1,980 gates in all.
- The tree is built on the root net alone (``-clk_nets``), so no tree is
  built below a gate, with gate clusters of 8 within 20 um. Every gated
  register is then one gate below a gate-tree leaf, as a free register is
  one leaf below its own tree, and the builder added one delay buffer.
- The tree builder fed a gate or two straight from a branch buffer, about
  30 ps before the earliest of the others. A gate that arrives more than
  20 ps before the median gate gets a BUFx2 in front of its clock pin (two
  gates in the committed tree).
- The tree, the gates, the port buffer and the memory buffers are SLVT,
  which took 52 ps (15%) off the mean arrival of the same tree in LVT.
  The saved tree holds 7,785 SLVT cells of 131,366 (5.9%), against the
  limit of 25%.
- The port buffer is a BUFx24, and each memory buffer a BUFx16f fed from
  two levels above the nearest register leaf instead of one.

The copies are functionally the same gate, and every gate stays test
enabled through its SE pin.

4. Experiments
==============

Each experiment built the tree alone from run 15's placement and was
measured in the same session with the slow corner alone. Latency is the
range over all register and memory clock pins, and the enable slack is the
worst setup slack at a gate's ENA pin.

===  =================================================  ============  ======  =======
Run  Change                                             Latency       Skew    Enable
                                                        (ps)          (ps)    (ps)
===  =================================================  ============  ======  =======
A    Script before this run                             353.9-468.6   114.7   -168.2
B    A, gates over 32 registers split (ICGx1)           341.7-452.1   110.4   -231.6
C    B with -no_insertion_delay                         281.0-491.5   210.5   -109.8
D1   B, gate clusters of 8 within 20 um                 335.6-436.9   101.3   -204.2
D2   D1, BUFx12f leaf buffers                           328.4-449.7   121.3   -213.7
E1   D1, gates split at 16 as ICGx4, no tree below      312.8-407.8   95.0    -305.2
     them (-clk_nets)
E2   E1, split at 32 as ICGx5                           316.4-408.0   91.6    -167.6
F1   E1, groups also cut to 15 um, memory and port      incomplete            -449.8
     buffers as committed
F2   F1, register leaves of 30 within 30 um             incomplete            -468.5
G2   E1, ENA buffer per split gate, memory and port     303.1-396.0   92.9    -84.8
     buffers as committed, LVT
G1   G2 in SLVT                                         258.6-340.4   81.8    -61.7
G3   G1, delay buffer ahead of the early gate           279.5-340.4   60.9    -61.7
H    G3 with ICGx5 (committed)                          278.4-340.4   62.0    -61.3
===  =================================================  ============  ======  =======

In run E1 the enable of ``u_data_store.u_aged_gate`` drove 38 gate copies
directly (68.8 fF, a 730 ps slope), which set the worst enable slack at
-305.2 ps. With a shared ENA buffer (runs G) the worst enable slack was
-61.7 ps, at a row gate that is not split. Run E2's groups of 32 gave
clock pin slopes up to 160 ps. Cutting the groups to 15 um (run F1) made
3,114 copies, and in runs F1 and F2 the measurement found registers with
no clock arrival at all, so the extent cut was dropped without finding the
cause. The larger register leaves of run F2 made the free tree one level
deeper (7 buffers at the least, against 6). Run C built the gate tree
without the gates' own delay and left the gated registers up to 117 ps
after the free ones.

5. Open items
=============

The gated registers now reach 278 to 320 ps and the free registers 293 to
340 ps. In the tree of run G1 the latest pins were 63 free registers
between 330 and 340 ps, under 11 leaf buffers of the free tree, and the
latest memory pin at 340.4 ps, so these set the margin to the 350 ps
limit. Their cause was not traced. 653 gate enables still fail setup in
the tree alone, by up to 61.3 ps, because a gate's clock arrives 40 to
50 ps before its registers.

The halving of a gate's registers leaves its stragglers in one group. The
last copy of ``u_dispatch.u_out_gate`` drives 16 registers spread over
40 x 40 um, and as an ICGx4 (run G3) it gave 84.0 ps of clock slope at SS
and 63.6 ps at TT on three registers, over sign-off's 60 ps. As an ICGx5
(run H) the slope is 72.8 ps at SS and no register is over 60 ps at TT.

The following was not checked in this run:

- latency and skew at the fast corner of the committed tree (the tree of
  run G3 gave 187.5 to 247.9 ps at FF);
- hold against the old tree, and the hold buffers' share of the cell area;
- the tree after routing, and sign-off's own latency and skew figures;
- equivalence of the netlist with the copied gates;
- the top level, whose tree script only passes its flavour to the shared
  procedure now.
