.. ---------------------------------------------------------------------------
.. ozieri_tl_23_north_strip.rst
.. North strip planned from the dispatch data flow
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl runs 22 to 27: north strip planned from the data flow
=====================================================================

1. Result
=========

Top runs 22 to 27 took the top from synthesis to placement on views of the
reworked partition (``WINDOW_DEPTH`` 16, 210.816 x 252.45 um die), with
the flow of ``c9959a8`` in run 22 as the reference and the new north strip
from run 23 on. The die is 880.902 x 358.020 um (315,383 um2, against the
goal of 330,300 um2) in every run. Figures are the placement stage's own,
setup at SS with ideal clocks, and RUDY, the placer's estimate of routing
demand over routing supply, read over the north strip (y above 262 um) in
bins of 0.57 um. The global-route probes route the placed database with
the flow's layer adjustments and no repair.

Top run 18's router left 4,897 violations, most of them in the 42 x
10.8 um zone that held the arbiter's 1,825 control cells at 14 signal pins
per um2, where the four dispatch buses of about 780 bits each met the
slot registers, the eight-slot multiplexer and the channel registers. Run
22 repeats that layout on the new partition: its RUDY map is highest over
the whole centre of the strip (x 350 to 530 um) from the partitions' edge
up to the fabric pins, and the arbiter's credit logic is again the worst
path (-25.4 ps, from ``u_cpl_route.write_valid_q``).

2. Changes
==========

The north strip is now laid out along the path of a beat
(``flow/ozieri_tl/floorplan.tcl``).

- Port stages. Each port's two beat slots (1,532 registers) and, from run
  26, the multiplexer that picks its read slot stand in a region over that
  port's dispatch pins, 91.1 um wide and 16.5 um tall. The slot bits that
  the arbiter reads stay free.
- Channel band. The channel registers and the fabric output registers
  (3,346 registers) take a band under the fabric pins, 9.4 um tall, and
  from run 27 also the channel multiplexers (the cone of each channel
  register's D pin back to the port beats, 3,788 cells), in 12.7 um.
- Fabric pins. From run 24 the 1,747 fabric pins stand at an even pitch of
  0.252 um over the middle half of the north edge (x 220.2 to 660.7 um),
  bit by bit, with the same bit of both channels side by side. The pin
  placer had closed them up within x 358 to 526 um in run 23.
- Arbiter zone. The zone is sized for its signal pins at 4 per um2, under
  half of the partition's own average (10.5 per um2 over its cell area),
  and stands midway up the strip, 75.0 x 21.6 um, out of the buses' path
  along the partitions' edge.

Two RTL changes in ``fab_arb`` followed the paths. In run 24 every
arbitration path started at ``grant_q``, which also steers the channel
fields and the sequence numbers: its buffer tree (a BUFx2 with 32 loads
and 231 ps of slew) took 146 ps of the worst path to ``credit_one_q``. The
beat that leaves each buffer (``consumed``) is now a register of its own,
equal to ``grant_q[0] | grant_q[1]`` in every cycle, which an assertion
checks. In runs 23 to 25 synthesis mapped the eight-slot multiplexer into
cells that mixed slots of two ports (3,000 OA222 and OA22 cells), and the
placer drew them along the partitions' north edge between the stages,
where RUDY rose to a mean of 90% against 45% in run 22. From run 26 each
port's read slot is chosen in its stage by an inverted copy of
``rd_ptr_q``, the beat nets are kept through synthesis, and the channel
multiplexer takes the four port beats under an inverted copy of
``grant_q``. The bench passes all 16 items with the same figures (latency
14 cycles, port rate 99.82%, drain 108.37%).

3. Figures
==========

The table gives each run's placement figures.

===  ========================  ==========  ======================================  ============  ======================
Run  Change                    WNS (ps)    Worst endpoint                          RUDY >100%    Global-route probe
===  ========================  ==========  ======================================  ============  ======================
22   reference (``c9959a8``)   -25.4       ``u_fab_arb.credit_take_q[1][0]``       2,400         0 overflow after 5
                                                                                                 extra iterations
23   stages, band, zone        -6.0        tag bank 0 ``addr_in[4]``               18,881        not ended after 9
                                                                                                 extra iterations
24   fabric pins spread        -19.5       ``u_fab_arb.credit_one_q[1][2]``        19,216        not ended after 11
                                                                                                 extra iterations
25   ``consumed_q``            -5.9        tag bank 0 ``addr_in[3]``               19,292        not run
26   port beats in the stages  -18.0       ``chan_data[905]``                      8,789         see the global route
27   multiplexers in the band  -58.9       ``u_fab_arb.credit_one_q[1][0]``        2,208         0 overflow after 4
                                                                                                 extra iterations
===  ========================  ==========  ======================================  ============  ======================

RUDY over the north strip, in percent of supply:

========================  =======  =======  =======  ==========================
Run                       p50      p90      p99      Mean along the edge
========================  =======  =======  =======  ==========================
22                        14       61       98       45
23                        13       83       220      91
24                        12       84       191      90
25                        12       84       194      90
26                        12       68       133      53
27                        20       48       90       31
========================  =======  =======  =======  ==========================

The edge column is the mean over the first 14 um above the partitions.
In run 26 the placer still set most channel multiplexers down by the
stages, since each takes three or four port beats from there and one
register under the band: 838 nets ran along the partitions' edge past
the centre (x 420 to 460 um, y under 282 um), 742 of them placement
buffers between the stages of ports 1 and 2 and those multiplexers. With
the multiplexers in the band (run 27) each port's beat runs up to its
bit's multiplexer, and the strip's routing demand falls below the
reference's at every percentile from p90 on, though the median rises with
the longer beat wires.

Run 27's global-route probe ended in about two minutes without overflow,
after four extra iterations, with 1,528,285 um of wire, against five
iterations and 1,668,498 um in run 22::

   M4    2727984    690905    25.33%    0 /  0 /  0
   M6    1948300    273057    14.02%    0 /  0 /  0
   Total 14349525   2484253   17.31%    0 /  0 /  0

Run 27's worst path lies inside the arbiter's zone (``credit_in_q`` to
``credit_one_q``, 20 stages, eight of them placement buffers): at 4 pins
per um2 the zone spreads the cone over 1,620 um2, and timing-driven
placement put in buffers that run 26's placement of the same zone did
not. A denser zone (6 pins per um2, still under the partition's average)
is the next trial.
The arbiter's control paths left the 20 worst endpoints in run 25, whose
worst paths are the tag lookup from the arbiter to the tag banks at the
west end and the channel multiplexer's longest bits (port 0's beat to the
east end of the band, about 450 um).

4. Not done
===========

The global-route probes of runs 23 and 24 were stopped, the first for
run 24 and the second by its time limit. Run 26's global route with
repair was stopped in its twelfth extra iteration after 24 minutes, since
run 27's layout had replaced it. Run 25's tree was stopped: its
views were those of the placed partition, whose clock pin loads 5,764 fF
with no tree, so every partition group was reached at about 2.4 ns and the
top was balanced to it with 112 buffers. No top run was routed in detail.
