.. ---------------------------------------------------------------------------
.. ozieri_tl_46_leaf_split.rst
.. Top with long clock leaves split, on the final partition's views
.. ---------------------------------------------------------------------------

=================================================================
ozieri_tl run 46: long clock leaves split, final partition views
=================================================================

1. Result
=========

Top run 46 took the top from placement with the flow of ``67c0a30``:
``scan_en`` held at 0 in the functional constraints and the balance nets
named apart from their buffers (``b547e53``), and long clock leaf nets
split at the tree (``67c0a30``). Synthesis, floorplan and grid were top
run 45's (their stamps were unchanged). The tree and later stages read
timing views that make wrote from run 34's final partition database, a
corner a session (mean insertion 261.2 ps, against 261.0 ps in the views
that top run 45 read from the partition's ECO-stage route database).

Placement repeated top runs 44 and 45 exactly: -7.1 ps, TNS -0.016 ns.
The new step at the tree split 11 long leaf nets with 33 buffers, and
the routed and extracted top's slowest register clock pin reads 57.9 ps
at SS, where top run 45's read 216.8 ps. The groups, however, came out
40 to 50 ps later than in top run 45 on the global routes (602.2 to 642.2
ps), over the 595 ps insertion limit on these estimates (section 2).
Global routing converged with no overflow; setup misses there by 56.4 ps
and hold by 3.0 ps. The router's four passes left 20,500, 3,543, 2,527
and 220 violations in 1 h 40 min (peak 15.9 GB). Extracted before the
ECO, setup misses by 56.7 ps (TNS -0.13 ns) and hold by 20.9 ps (TNS
-1.90 ns) with the scan controls free, and no net lost its parasitics
(no STA-1652). The ECO's repairs took setup to +0.2 ps and hold to
+5.5 ps unrouted; its reroute met DRT-1231 in its third pass and was
routing again from the start when this record was written (section 4).

=====================================  ===================  ===================
Figure                                 Top run 45           Top run 46
=====================================  ===================  ===================
Partition views, tree and later        rebuilt run 34,      run 34 final
                                       ECO-stage route
Placement setup, TNS                   -7.1 ps, -0.016 ns   -7.1 ps, -0.016 ns
Long leaf nets split, buffers          none                 11, 33
Top regions after region balance       not recorded         455.5 to 475.6 ps
Groups after the tree (means, ps)      547.6 to 584.3       580.7 to 609.3
Tree setup, hold (estimates)           -91.8, +3.5          -91.7, +2.9
Hold buffers after the tree            4.93%                5.00%
Tree stage time                        28 minutes           36 minutes
Global route                           3 extra iterations   4, then 3 extra
Groups on the global routes (ps)       512.6 to 591.4       548.7 to 618.4
Groups after balance there (ps)        562.2 to 591.9       602.2 to 642.2
Global route setup, hold               -23.3 ps, -17.1 ps   -56.4 ps, -3.0 ps
Global route TNS setup, hold           -0.12 ns, -0.075 ns  -0.11 ns, -0.006 ns
Wire after global routing              1,574,271 um         1,573,954 um
Detailed route passes                  21,328 3,637 2,465   20,500 3,543 2,527
                                       232                  220
Detailed route time, peak memory       2 h 7 min, 16.3 GB   1 h 40 min, 15.9 GB
Extracted setup (TNS), before ECO      -51.0 ps (-1.21 ns)  -56.7 ps (-0.13 ns)
Extracted hold (TNS), before ECO       -20.7 ps (-4.10 ns)  -20.9 ps (-1.90 ns)
Balance nets without parasitics        108                  0
Slowest register clock pin, SS         216.8 ps             57.9 ps
ECO repairs, unrouted (setup, hold)    stopped (STA-0451)   +0.2 ps, +5.5 ps
=====================================  ===================  ===================

Figures up to global routing rest on the partition's timing views, the
placement or global-route parasitic estimates and typical-only memory
views, so they are estimates.

2. Long clock leaves
====================

On top run 45's tree database, estimated at placement in a session of
the typical corner alone, 22 clock pins read over sign-off's clock slew
limit of 60 ps at TT: 250.9 ps at ``u_cpl_route.bank_write_valid_q``,
234.2 ps at tag bank 3's clock pin, 133.6 ps at port 0's slot bit
registers and about 119 ps at ``fab_c0_route`` and ``fab_c1_route``
registers along the north edge. Their drivers' own slew was 10 to 17 ps
(BUFx12f): the wire made the rest. The nets were leaves of the tree
builder that span 100 um and more (``clknet_4_6__leaf_clk_top_region_1``,
105 x 36 um with 8 pins; ``clknet_1_0_0_slot_bits_clk_0_0_0``, 113 x 8 um
with 9), and the leaves that memory clock pins join after the tree.

``67c0a30`` adds a step to the tree stage, after the memory pins join
their leaves and before the region balance: every clock net whose worst
sink reads over 45 ps at SS (placement estimate) is cut into groups at
most 30 um across, each driven by a BUFx8 at its centre. Run on top run
45's tree database in a scratch session, the step split 10 nets with 31
buffers, and the worst clock pin then read 40.0 ps at TT (estimate). In
this run's tree stage it split 11 nets with 33 buffers, among them the
direct nets of port 2's slot bit copies (14 sinks, two buffers each) and
of port 3's near cluster (6 sinks, three buffers). Two nets of top region
0 read 53.8 and 54.4 ps within one group of 7 and 8 sinks and were left.

The groups left this tree 25 to 33 ps later than top run 45's (580.7 to
609.3 ps against 547.6 to 584.3 ps), and the global route balance then
took them to 602.2 to 642.2 ps, 40 to 50 ps later than top run 45's,
with a spread of 40.0 ps against 29.7 ps. The region balance pads every
top region and slot gate unit to the latest unit's mean; a unit whose
leaves took a split buffer arrives one buffer later, so a likely cause is
that the latest unit rose by about a buffer and the rest followed. This
was not established: top run 45's unit arrivals were not kept. Read on
this run's tree database (placement estimate, slow corner alone, one
session), each split buffer's sinks see the edge 24 to 51 ps after the
buffer's input, and the sinks of the top's split leaves arrive at 607 to
695 ps, where the top group's register clock pins spread from 580.6 to
700.8 ps with a median of 626.2 ps: the split leaves are among the
latest. The same reading shows that the step also split
``clk_group_p3_3``, the last net of port 3's hand-built group chain,
whose sinks include port 3's partition clock pin: two buffers now stand
between that net and its loads. ``c0de05d`` leaves every net that reaches
a partition clock pin whole; it has not yet run in a tree stage. The
insertion limit of 595 ps from the top's port (Design Specification,
section 12.3) is exceeded on these estimates.

3. Global routing
=================

Both global routes converged with no overflow, after 4 and 3 extra
iterations. After repair, setup misses by 56.4 ps at ``chan_hdr[312]``,
launched at port 3's slot registers (clock at 675.5 ps) and captured at
the header register (537.5 ps), a skew of 138 ps; then ``chan_hdr[348]``
and ``[92]`` by 19.6 and 18.6 ps from ``u_fab_arb.read_slot_n_q[3]``, and
five more endpoints by 0.4 to 8.9 ps. Hold misses by 3.0 ps at tag bank
3's write data (``wd_in[29]``), TNS -0.006 ns, where top run 45 missed by
17.1 ps.

4. Detailed routing and the ECO
===============================

The route stage started on the global route database at -56.4 ps, since
the misses lie at a few fabric header registers behind port 3's late
slot registers, which the ECO repairs on extracted wires (top run 45's
trial took -51.0 ps to +0.2 ps unrouted). The router's four passes left
20,500, 3,543, 2,527 and 220 violations in 1 h 40 min on 8 threads (peak
15.9 GB): 117 rect-only, 46 end-of-line keep-out, 27 metal spacing, 14
shorts, 8 end-of-line spacing, 7 rechecks and 1 cut short, 172 of them
between x = 200 and 500 um in the north strip, around the arbiter.

The ECO stage extracted the routed top and read, before any edit, setup
-56.7 ps (TNS -0.13 ns) and 566 hold endpoints failing with the scan
controls free (hold repair's own count: 2,269 endpoints under its margin,
worst -20.9 ps at ``u_cpl_route.write_tag_q[0]``, TNS -1.90 ns). The ten
slowest register clock pins at SS read 51.5 to 57.9 ps, all on two leaves
of top region 0 that the new step had left whole (``clkbuf_leaf_19`` and
``clkbuf_leaf_22``, 8 and 7 loads); top run 45's trial read 216.8 ps at
``u_cpl_route.bank_write_valid_q``. Setup repair (flavour swaps and
sizing, 64 cells) took setup to +0.2 ps and hold repair to +5.5 ps,
unrouted; the stage added 1,585 cells (115.5 um2), sized 69, and sent
3,143 nets, with 84 nets at the route stage's violations, back to the
router. Its first pass left 8,768 violations after 28 minutes, at 18.9
GB, and its second 1,044. The third stopped at 40% with DRT-1231 (no
access point at ``u_fab_arb.gen_port[2].gen_slot[1].hdr_q[70]``'s scan
input); the stage took that net's wires off (``net46196``) and started
the router again from pin access, as the partition's ECO had done in run
34. That second try was in its first pass when this record was written,
so the top has no final database and no sign-off run.

The picture of the routed top (``runs/ozieri_tl_46_routed.png``) was
drawn from the route stage's database with ``flow/ozieri_tl/picture.tcl``
(``DATABASE=build/ozieri_tl/route.odb ROUTED=1 MICRONS_PER_PIXEL=2``).

5. Not run
==========

The top's trim, fill, GDS and sign-off runs, and ``make targets`` and flat
timing on this run, did not run: the ECO's reroute had not ended. The
groups' lateness (section 2) was not diagnosed further: the region
balance's unit arrivals are printed only as their range.

