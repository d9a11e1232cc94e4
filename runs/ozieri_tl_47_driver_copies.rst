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

Top run 47 is that placement (flow of ``66255b9``). Its tree and later
stages read the views of the partition's final database, which did not
exist yet when placement ended; they are the next stages to run.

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

4. Not run
==========

No tree, routing or later stage of top run 47 ran on the final views in
this session. The trials' slack (setup -171.5 ps at a slot bit gate
copy's enable after the tree's repair) rests on views whose arcs carry
331.2 ps of partition insertion where the balance used 261.2 ps, and is
not read as a figure of the design.
