.. ---------------------------------------------------------------------------
.. ozieri_tl_47_driver_copies.rst
.. Top placed again on a new machine; long clock leaves split by driver copies
.. ---------------------------------------------------------------------------

=================================================================
ozieri_tl run 47: new machine, long leaves split by driver copies
=================================================================

1. Result
=========

The session started on a new machine with an empty build folder, so top
run 46's databases were gone and its ECO could not be taken up again.
make built the partition again from the committed files (section 2), and
the top from synthesis to placement on the views of the placed partition,
first with the flow of ``d3d2654`` and then, after the router's threads
changed in ``66255b9``, again with that flow: both placements read -7.1 ps
of setup, TNS -0.016 ns, at ``chan_hdr[453]``, as top runs 44 to 46.

Top run 47 is that placement (flow of ``66255b9``), followed by the tree
and global routing on the views that make wrote from the rebuilt
partition's final database, a corner a session (mean insertion 261.2 ps,
as run 34's), detailed routing on twelve threads (``66255b9``) and the
ECO. The router's four passes left 288 violations in 40 minutes, against
1 h 40 min on eight threads in top run 46. Extracted before the ECO,
setup misses by 53.9 ps and hold by 11.9 ps. The ECO's edits took setup
to +0.5 ps unrouted; its reroute met DRT-1231 in its third pass, as top
run 46's had, started again, and had not ended when the session stopped
(section 4), so top run 47 has no final database.

=====================================  ===================  ===================
Figure                                 Top run 46           Top run 47
=====================================  ===================  ===================
Placement setup, TNS                   -7.1 ps, -0.016 ns   -7.1 ps, -0.016 ns
Long leaf nets split                   11, 33 buffers       10, 21 driver copies
Groups after the tree (means, ps)      580.7 to 609.3       547.8 to 565.9
Tree setup (estimate)                  -91.7 ps             -90.0 ps
Hold buffers after the tree            5.00%                4.38%
Tree stage time                        36 minutes           11 minutes
Global route                           4, then 3 extra      overflow 0 after
                                       iterations           extra iterations,
                                                            twice
Groups on the global routes (ps)       548.7 to 618.4       513.9 to 573.3
Groups after balance there (ps)        602.2 to 642.2       563.3 to 596.4
Global route setup, hold               -56.4 ps, -3.0 ps    -25.4 ps, -0.3 ps
Global route TNS setup, hold           -0.11 ns, -0.006 ns  -0.067 ns, -0.0006 ns
Wire after global routing              1,573,954 um         1,569,842 um
Global route stage time                33 minutes           9 minutes
Detailed route passes                  20,500 3,543 2,527   20,974 3,755 2,475
                                       220                  288
Detailed route time, peak memory       1 h 40 min, 15.9 GB  40 min, 17.1 GB
                                       (8 threads)          (12 threads)
Extracted setup (TNS), before ECO      -56.7 ps (-0.13 ns)  -53.9 ps (-1.06 ns)
Extracted hold (TNS), before ECO       -20.9 ps (-1.90 ns)  -11.9 ps (-0.043 ns)
ECO setup repair, unrouted             +0.2 ps              +0.5 ps
ECO cells added, nets routed again     1,585, 3,143         399, 904
ECO router passes before DRT-1231      8,768 1,044          5,078 757
=====================================  ===================  ===================

Figures up to global routing rest on the partition's timing views, the
placement or global-route parasitic estimates and typical-only memory
views, so they are estimates. The tree's setup miss lies, as in top run
46, at the enable of port 3's far slot bit gate copy
(``slot_bits_gate_3_1_0/ENA``); global routing's repair takes it off the
worst list. After global routing setup misses by 25.4 ps at
``chan_data[870]``, 17.0 ps at ``chan_data[891]`` and under 6 ps at six
more fabric channel registers, and hold by 0.3 ps at two slot registers
of port 1 (``u_fab_arb.gen_port[1]``).

The groups come out 39 to 46 ps earlier than in top run 46 on the global
routes. The top group, at 596.4 ps after the balance, is 12.3 ps past its
target of 584.1 ps, since the one balance buffer it took adds 21.9 ps;
these are group means, and the insertion limit of 595 ps (Design
Specification, section 12.3) applies to the latest sink, which the flow
does not report.

Before the final views existed, two tree stages ran on a copy of the
placed top in a scratch folder, on timing views written from the
partition's tree database, with the mean insertion that those views
record (331.2 ps, a placement estimate) replaced by run 34's 261.2 ps, so
that the groups were balanced to the routed partition's figure (section
3). Their slacks rest on the tree database's views and are not figures of
the design.

2. Partition
============

The partition's stages gave run 33 and 34's figures again: 117,110 cells at
synthesis, placement -23.5 ps (TNS -1.78 ns), hold buffers 6.03% after the
tree, and 50,520, 9,429, 6,668 and 219 violations after the router's four
passes (1 h 13 min, peak 47.7 GB with a 32 GB swap file). Extracted before
its ECO the route reads setup -24.4 ps and hold -1.8 ps; the ECO's edits
took setup to +0.4 ps unrouted with 53 cells added and 29 resized, and
sent 188 nets and the 143 nets at the route stage's violations back to the
router.

3. Tree trials
==============

=====================================  ===================  ===================
Figure                                 ``c0de05d``          ``66255b9``
=====================================  ===================  ===================
Long leaf nets split                   10                   10
Split by                               31 BUFx8 buffers     21 driver copies
Top units before the region balance    250.6 to 463.9 ps    234.8 to 464.2 ps
Top units after the region balance     455.5 to 475.6 ps    455.4 to 475.6 ps
Group top before the group balance     465.9 ps             465.9 ps
Partition groups before the balance    442.0 to 555.4 ps    442.0 to 555.4 ps
Groups after the balance               547.9 to 565.9 ps    547.9 to 565.9 ps
=====================================  ===================  ===================

With ``c0de05d`` the step leaves port 3's group chain whole
(``clk_group_p3_3`` reads 134.2 ps at SS and is left), and the groups
after the balance come out 33 to 43 ps earlier than in top run 46's tree
stage (580.7 to 609.3 ps), about where top run 45's were (547.6 to
584.3 ps). Port 3's partition group is the latest before the balance, at
its pin's arrival plus 261.2 ps, and sets the target that the top group
and the other partitions are padded to.

``66255b9`` splits a long leaf by copies of its driver in place of a
buffer behind it: the driver moves to the centre of the first group of
sinks, and each other group gets a copy with the same input nets at its
centre. Ten nets were split by 21 copies (BUFx12f and BUFx8 leaf buffers,
and the ICGx4 slot bit gate copies of ports 2 and 3). The groups came out
the same, and the earliest top unit 16 ps earlier. Read on that stage's
database at TT in a session of the typical corner alone, on the placement
estimate with clock wires at M5's resistance as the flow's tree sets
them, the slowest clock pins are 40.0 ps at
``u_cpl_route.write_tag_q[3]`` and 38.5 ps at ``fab_c0_route`` registers.

On the same database at SS (same estimate), the register clock pins of
the top's core clock spread from about 540 to 620 ps around a mean of
584.2 ps, and the ``fab_c0_route`` and ``fab_c1_route`` registers, which
drive fabric outputs, are the latest port registers at up to 37.9 ps
after the mean. Read with the platform's default clock wire resistance
the same pins spread from 580 to 740 ps around 639.6 ps. These are
placement estimates of a tree stage with views that are not the design's,
and are kept here as a reading, not as a figure of the design.

The chain to port 3's partition pin on that database (SS, same
estimate): the trunk buffer's output at 86.5 ps, 83 um below the port
buffer; the port group gate's output at 121.8 ps (44.3 ps of slew, as the
gate drives the chain's first wire, 128 um, itself); the three repeaters
at 200.2, 246.8 and 303.9 ps; the partition pin at 315.4 ps. The top's
share of the insertion up to a partition pin is 245 ps
(Design Specification, section 12.3), so the outer partitions' chains
exceed it on this estimate.

4. Detailed routing and the ECO
================================

The route stage ran pin access and the router's four passes on twelve
threads: 20,974, 3,755, 2,475 and 288 violations (passes of 12, 17, 7 and
4 minutes, peak 17.1 GB). The 288 are 147 rect-only (99 on M4, 45 on
M5), 54 end-of-line keep-out, 33 metal spacing, 23 shorts, 16 rechecks,
12 end-of-line spacing and 3 cut spacing.

The ECO stage extracted the routed top and read, before any edit, setup
-53.9 ps at ``chan_data[434]`` (TNS -1.06 ns; ``chan_hdr[0]`` to ``[7]``
at about -40 ps), hold -11.9 ps at the scan input of
``u_fab_arb.gen_port[0].gen_slot[0].class_q[0]`` (TNS -0.043 ns; 9 hold
endpoints failing with the scan controls free) and 11 pins over their
slew limit with the scan controls free, five of them on drivers that have
no larger size. Setup repair (35 flavour swaps and a skew buffer ahead of
``u_fab_arb.consumed[2]``'s clock pin) took setup to +0.5 ps unrouted;
hold repair found 456 endpoints under its 10 ps margin and inserted 19
buffers. The stage added 399 cells (29.1 um2), resized 36, and sent 904
nets, with the 107 nets at the route stage's violations, back to the
router. Its first two passes left 5,078 and 757 violations (12 and 14
minutes); the third stopped with DRT-1231 (no access point at
``u_fab_arb.gen_port[0].gen_slot[0].data_q[311]``'s data input, net
``disp_data[311]``), as top run 46's had at a slot register of port 2.
The stage took that net's wires off and started the router again: 5,074
and 756 violations after its first two passes, no DRT-1231 after them,
and 51 violations after 14 of its 16 passes, the last two at 51, when
the session stopped. The stage had not written its database.

The picture of the routed top (``runs/ozieri_tl_47_routed.png``) was
drawn from the route stage's database with ``flow/ozieri_tl/picture.tcl``
(``DATABASE=build/ozieri_tl/route.odb ROUTED=1 MICRONS_PER_PIXEL=2``).

5. Not run
==========

The ECO's end, the trim, fill, GDS and sign-off of top run 47 did not
run. The trials' slack (setup -171.5 ps at a slot bit gate copy's enable
after the tree's repair) rests on views whose arcs carry 331.2 ps of
partition insertion where the balance used 261.2 ps, and is not read as a
figure of the design.
