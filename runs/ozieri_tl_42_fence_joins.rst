.. ---------------------------------------------------------------------------
.. ozieri_tl_42_fence_joins.rst
.. Top arbiter paths, placement step and fence joins
.. ---------------------------------------------------------------------------

=======================================================================
ozieri_tl runs 40 to 42: arbiter paths, placement step, fence joins
=======================================================================

1. Result
=========

Top runs 40 to 42 took the top from synthesis through global routing on
the RTL that takes the three long placed paths of top run 39 off the
fabric arbiter, with the views of run 32's final partition database (mean
insertion 268.3 ps). Top run 42 (``2b425fe``) places with setup -15.4 ps
and converges in global routing after 4 extra iterations, the first top
run on the mended credit RTL to do so. No top run was routed in detail.

The following table compares the runs with top run 39.

=====================================  =================  =================  =================
Figure                                 Top run 39         Top run 41         Top run 42
=====================================  =================  =================  =================
Partition views                        run 32 tree        run 32 final       run 32 final
Placement setup, TNS                   -201.6 ps, -53.7   -15.4 ps, -0.04    -15.4 ps, -0.03
Groups after balance (means)           611.0 to 651.0     554.4 to 574.3     554.4 to 574.8
Tree setup, hold (estimates)           -115.5, -10.3      -173.5, +4.3       -173.5, +3.8
Hold buffers after the tree            4.75%              4.40%              4.85%
Rows over port stage 0, cell area      not measured       56 to 72%          13 to 28%
Global route                           stopped, 32 iter.  stopped, 22 iter.  4 extra iterations
Global route setup, hold               not reached        not reached        -40.8 ps, -21.0 ps
Wire after global route                not reached        not reached        1,576,124 um
=====================================  =================  =================  =================

Figures after the tree rest on the partition's timing views and on
typical-only memory views, so they are estimates.

2. Arbiter paths
================

Three RTL changes (``a81d96e``, ``12c8c10``, ``2f93dc1``) take the paths of
top run 39 off the arbiter: ahead lending reads a registered copy of
``cfg_enable`` inside the arbiter, the spare credit flags are prepared
without ``lend_go``, which only selects between them, and the tag bank busy
flags come from a one-hot register loaded with the accepted tag write. The
bench, coverage (100% lines, 99.62% branches), mutants (28 of 30 and 18 of
20) and the protocol models pass on the new RTL. Placed setup went from
-201.6 ps to -15.4 ps, now at the ``fab_ready`` output.

3. Placement step
=================

Top run 40, the first on the new RTL, stopped in global placement::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum, and the HPWL has significantly worsened.

The arbiter fence stood at 70% overflow while the wire grew 2.7, 7.3,
8.6 and 8.4% in successive ten-iteration steps. Top run 39 grew 7.0% at
the same point and went on. The top now places with a maximum density
step of 1.03 (``dff941e``), as the message advises, and top run 41 passed
it with the arbiter fence at 11% overflow after 640 iterations.

4. Fence joins
==============

Top run 41's global route ran 22 extra iterations without converging. A
diagnostic global route of its tree (5 extra iterations, congestion
allowed) left 1,651 overflow in 937 global-route cells, all between
y = 275.9 and 280.4 um, the north edge of the port stages (263.0 to
279.5 um), most of it vertical over ports 0, 1 and 3. The rows just above
each stage held 56 to 72% cell area against 2 to 20% farther north. In the
row above port 0's stage stood 635 hold buffers (HB4xp67): the tree
stage's hold repair places them at the slot registers' pins inside the
stage, but they belong to no group, and legalization keeps every cell
outside a group out of the fence, so they were set down in a line along
its edge.

A cell outside every group that stands inside a fence's box and whose
loads all belong to that group now joins the group before each
legalization of placement, the tree and global routing (``2b425fe``,
``flow/fence.tcl``). Clock cells are left where the tree put them. In top
run 42 4,067 cells joined at placement, 3,678 at the tree and 22 at global
routing, the rows above the stages fell to 13 to 28% of cell area, the
stages rose from about 50 to 50 to 80%, and global routing converged after
4 extra iterations.

5. Paths and what is left
=========================

After the tree the worst setup paths end at the enables of the slot bit
gate copies (``slot_bits_gate_0_0_0/ENA``, -173.5 ps), whose enable reaches
the far cluster's copy over a long wire at 555 ps of slew. Global routing's
repair buffers it, and the worst path there ends at tag bank 0's address
(-40.8 ps, typical-only view). Hold after global routing misses by 21.0 ps
at port 0's slot registers from the partition's dispatch pins (TNS
-6.3 ns), which the top's flow leaves to its ECO.

Not run: detailed routing, the ECO and any sign-off check on the top. The
views come from run 32, not from the partition of the committed RTL and
flow (run 33).
