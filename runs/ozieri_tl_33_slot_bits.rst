.. ---------------------------------------------------------------------------
.. ozieri_tl_33_slot_bits.rst
.. Global-route overflow after the tree, traced to the slot gates' trees
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl runs 33 to 37: overflow after the tree, by cause
=====================================================================

1. Result
=========

Top run 30's global route after the tree did not converge. A diagnostic
route of its tree database found nearly all the overflow in port 3's
stage, where hold repair had put three times the buffers of any other
stage, and traced those buffers to the trees below port 3's slot gates.
Top runs 33 to 35 rebuilt the tree from top run 30's placement with the
arbiter's bits of each slot on copies of the slot gates, then without the
wide-wire rule on the nets to the partitions' clock pins, then with a
repeater chain per port to the copies. Their machine was replaced during
top run 35's global route, so its databases are lost and it has no
global-route figures. Top run 36 repeats the change from synthesis on the
next machine (section 4).

2. Cause
========

Diagnostic global route of top run 30's tree database, two rounds with
congestion allowed (2 minutes, 2.9 GB): total overflow 8,556, of which
8,450 lies in x = 700 to 800 um, y = 250 to 280 um, port 3's stage over
its partition's dispatch pins. Hold repair had put 1,418 buffers in that
stage, against about 400 in each other, 1,071 of them on the slot
registers' D pins.

Each slot gate clocks the slot's registers in the port stage and the bits
that the arbiter reads (the slot's sop, eop, class and upper header
registers), which the floorplan leaves free near the arbiter. The tree
builder rooted the tree below port 3's gates at x = 611.7 um, between the
stage (x about 720 um) and those bits, so port 3's slot registers saw the
clock at 444.9 ps at FF against 388.1 ps for port 0's. Their data comes
from the partition's dispatch pins, whose launch is balanced to the
groups, so every late slot register needed hold buffers on its inputs,
in the stage that its wires already crowd.

3. Fix and runs 33 to 35
========================

The clock script (``slot bits by the arbiter`` in
``flow/ozieri_tl/clock.tcl``) moves each slot gate's loads outside its port
stage to a copy of the gate, placed at their centroid, with the gate's
enables. The gate in the stage keeps the stage's registers, so the tree
below it is rooted among them.

=======================================  ==============  ==============  ==============
Figure (estimates after the tree)        Run 30          Run 33          Run 35
=======================================  ==============  ==============  ==============
Regions and slots before balance (ps)    296.4 to 519.6  298.9 to 457.0  295.7 to 464.5
Regions and slots after balance (ps)                                     456.6 to 478.2
Setup, ``clk`` group (ps)                -141.8          -36.2
Hold (ps)                                -10.1           -0.9
Hold buffers, share                      3,914, 4.60%    3,334, 3.95%    3,254, 3.85%
Global route overflow (2 rounds)         8,556           143
=======================================  ==============  ==============  ==============

Top run 33 hung the eight copies on one shared repeater chain. Its
two-round global route left 143 of overflow, with 32 global-route cells of
zero capacity at each partition's clock pin (y about 259 to 261 um, x about
106, 327, 550 and 773 um), where the last net of each partition's clock
chain ran on the double-width rule beside the dispatch pins. With the rule
taken off those four nets, 78 remained and no cell had zero capacity. The
shared chain also left the copies' clock pins at 400 ps of slew, and the
tree builder cloned port 0's copies (its clone's enable pin at 813 ps).

Top run 34 kept the four nets to the partitions' clock pins on default
wires. Global routing converged after 9 extra iterations (1,685,639 um),
and the repair after it stopped at once: ``repair_design`` stops at a held
cell on a net that it buffers (RSZ-3006 at
``u_fab_arb.gen_port[1].gen_slot[0].u_gate.u_icg/ENA``). The clock gates
are held from the tree on so that setup repair makes no copies of them;
the hold is now lifted for the electrical repair alone
(``flow/route.tcl``).

Top run 35 gave each port's pair of copies a repeater chain of its own
(port 0: 179 um in 2 repeaters, port 1: 62 um in 1, port 2: 25 um in 1,
port 3: 95 um in 1), balanced with the slot gates, 76 balance buffers in
all. The groups reached 568.4 ps (top), 553.1, 549.0, 554.3 and 557.9 ps
(partitions 0 to 3), and the builder still cloned port 0's copies (6 pins
without a tree).

4. Top run 36
=============

Top run 36 took the top from synthesis through global routing on the
next machine with the change of runs 33 to 35 and the hold lifted in the
electrical repair. The partition was being rebuilt at the same time (run
30), so the top read views of run 30's placement for its floorplan and
placement (the abstract) and of run 30's tree for its own tree and global
route (mean insertion 326.3 ps, against 267.8 ps in run 25's routed
views). Its figures rest on those views and are estimates; a top balanced
to views of a tree is known to come out about 40 ps late against the
routed partition's views.

=======================================  ==================
Figure                                   Top run 36
=======================================  ==================
Placement setup (views of a placement)   -56.8 ps, TNS -0.72 ns
Slot copies' chains                      port 0: 191 um in 2, port 1: 60 um
                                         in 1, port 2: 34 um in 1, port 3:
                                         86 um in 1 repeaters
Regions and slots before balance         281.5 to 461.6 ps
Regions and slots after balance          452.0 to 477.7 ps, 79 buffers
Groups after balance                     top 633.4, partitions 610.2 to
                                         618.2 ps (the tree's views)
Hold buffers after the tree              3,367, 4.01%
After the tree: setup, hold              -53.3 ps (``u_fab_arb.consumed[3]``),
                                         -37.8 ps
Global route                             converged after 9 extra iterations,
                                         1,689,027 um, no overflow
After global route: setup                -26.5 ps, TNS -0.11 ns (tag bank 0
                                         ``addr_in[6]``)
After global route: hold                 -16.0 ps, TNS -0.95 ns (port 3 slot 1
                                         ``data_q[495]``, from the
                                         partition's dispatch pins)
Hold buffers after global route          3,366, 4.00%
=======================================  ==================

This is the first top run since top run 18 whose global route after the
tree converges, and its setup at global route (-26.5 ps) is the best that
a top run has had after its tree. The builder still clones port 0's two
copies (``clonenet_1_slot_bits_clk_0_0`` and ``_0_1``, 6 pins each
without a tree). The hold misses that remain are slot registers' inputs
from the partitions' dispatch pins, whose launch times come from the
tree's views; they are judged again on the routed partition's views.

5. Top run 37, a trial: clusters of slot bits
=============================================

The builder's clones in top run 36 come from port 0's bits lying in two
places: six of each slot by the arbiter (x about 408 um) and the rest
spread near port 0's stage, so the copy stood between them at x = 146 um
and the builder moved the far six to a clone. Top run 37 repeated top run
36's tree (same placement and views) with each port's bits cut into
clusters of at most a given width by repeated halving at the median,
each cluster with a copy of each slot's gate and a chain of its own. The
change was tried in a separate working tree and is not in the
repository.

At 40 um, the halving cut port 3's 28 bits into 7 clusters of 1 to 7
bits, and the run was stopped. At 120 um (the repeater spacing), ports 1
and 2 kept one cluster, port 3 got 3 and port 0 got 5 (two of them the
arbiter's bits, cut at the median), and the builder made no clones. The
chains' spread before balance widened (243.2 to 477.2 ps, against 281.5
to 461.6 ps in top run 36), and balance took 133 buffers (79 in top run
36) to reach 467.7 to 493.3 ps (452.0 to 477.7 ps). The groups came out
as in top run 36 (top 630.8 ps, partitions 610.2 to 618.2 ps), and hold
repair after the tree placed 3,364 buffers (4.00%, top run 36: 3,367). Its
global route had not ended when the session did.

Halving at the median cuts a tight cluster when the bits are spread
unevenly, so the next version groups the bits by the gaps between them
(a new cluster where the next bit lies more than a repeater spacing
away), which gives port 0 two clusters, as the clone showed.
