.. ---------------------------------------------------------------------------
.. ozieri_tl_44_placed_views.rst
.. Top placed on the views of the placed partition; slot bit copies without trees
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl run 44: placement on the placed partition's views
=====================================================================

1. Result
=========

Top run 44 took the top from synthesis through placement with the RTL of
``2f93dc1`` and the flow of ``c67a831``, on a new machine whose build folder started empty. The
partition was built again from the same committed files at the same time,
and its final database did not exist yet, so the top read views written
from the partition's own stages: the abstract from the partition's power
grid database (floorplan and grid), and the slow timing view from its
placed database (placement). The placed partition's clocks are ideal, as
the top's are at placement.

The top placed at -7.1 ps of setup, TNS -0.016 ns, at SS with ideal
clocks, against -92.2 ps and -5.28 ns in top run 43, whose placement read
the views of run 34's final database.

=====================================  ===================  ===================
Figure                                 Top run 43           Top run 44
=====================================  ===================  ===================
Views at placement                     run 34, final        partition placed
``disp_valid`` arc in the slow view    496.0 ps from pin    180.5 to 472.4 ps
Placement setup, TNS                   -92.2 ps, -5.28 ns   -7.1 ps, -0.016 ns
Worst endpoint                         ``u_fab_arb``        ``chan_hdr[453]``
Cells at synthesis                     32,480               32,480
Design area after placement                                 225,175 um2, 71%
=====================================  ===================  ===================

The ``disp_valid`` figures of top run 44 are the rise table of the view's
clock-to-output arc, over its load index; top run 43's is the
arc on its worst path after global routing.

2. Why the views matter at placement
====================================

The routed partition's views carry its insertion delay, 261.2 ps in run
34, in every arc from its clock pin. Placement times the top with ideal
clocks, so its registers see the edge at 0 ps while each partition output
is read 261 ps late: top run 43 placed at -92.2 ps from
``u_port3/disp_valid``. After the tree the top's registers are clocked
about 585 ps after the port and the partitions' pins 20 ps ahead of them
less their insertion, so those same arcs are then right. At placement,
the placed partition's view, whose clocks are ideal too, gives both sides
of a boundary path the same edge.

The flow now reads that view at placement (``906b3c8``): make writes the
slow view of the placed partition to ``build/rx_port/views_place``, the
top's placement stage reads it through ``BLOCK_VIEWS``, and its stamp
hashes it. Top run 44 was placed before that commit, from the same view
file written by hand in place of the final views, which the tree and later
stages still read; its floorplan and power grid read views of the
partition's grid database, which those stages do not time.

3. Worst paths
==============

The worst setup path runs from the arbiter's read slot register to the
fabric header registers, ``u_fab_arb.read_slot_n_q[3]`` to
``chan_hdr[453]`` (953.1 ps against 946.0 ps required), through a fanout
buffer of 32 loads at 211 ps of slew and two 104 ps wire buffers. Two
more header bits miss by 6.1 and 3.0 ps. No partition pin is among the
worst twenty endpoints.

4. Slot bit copies
==================

The placed bits that the arbiter reads form clusters of 6, 8 and 14
registers (``clock.tcl`` log of the tree stage): port 3's far cluster of
6 registers spans 3.3 x 1.1 um, 279 um from its slot gate. ``906b3c8``
gives a copy with at most 16 registers within 80 um a four-finger gate
that drives them without a tree. Six copies took that form on this
placement; the four copies of port 0's and port 1's clusters, which span
up to 257 um, keep the one-finger gate and their trees.

The tree stage was run twice on this placement, in a folder of its own,
with the views of the placed partition, to check the script. The first
try was stopped after the tree builder had started; the second ran for
78 minutes (a backtrace 45 minutes in showed a parasitic estimate called
from the stage's script; its log is written in blocks, so it does not show
how far the stage had come), and was stopped when the partition's detailed route, started beside it, had used
the machine's memory and 6 GB of swap. Neither wrote a database, so the
copies' clock arrival and enable slack are not measured yet.

5. Not run
==========

The tree stage on the final partition's views, global routing and
detailed routing of top run 44 were not run: the partition's detailed
route, which the final views need, ran out of memory once (stopped by the
out-of-memory killer at 49 GB in its first pass) and was started again
with a 32 GB swap file.
