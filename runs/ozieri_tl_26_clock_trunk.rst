.. ---------------------------------------------------------------------------
.. ozieri_tl_26_clock_trunk.rst
.. Wide clock trunk, slot gate chains and hold share
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl runs 26 and 27: wide clock trunk, slot gate chains, hold share
=====================================================================

1. Result
=========

Top run 26 took the north strip of ``ecd152f`` (port beats in the port
stages, without the channel multiplexers in the band) through the tree and
global routing, on views of the partition's tree (mean insertion 326.3 ps,
clock pin 2.7 fF). Top run 22 took the flow of ``c9959a8`` through the tree
on the same views and serves as the reference. Both trees' figures are the
clock stage's own, with placement parasitics, setup at SS and hold at FF
with both corners loaded, so they are estimates.

The top's share of the insertion is 245 ps to the partition clock pins
(595 ps from the clock port, of which 350 ps inside the partition). With
the partition's 326.3 ps the groups may meet at no later than 595 ps only
if the outer partitions' pins, 325 to 339 um from the group gates, are
reached within 269 ps. In run 22 they were reached at about 300 ps
through the port buffer, the trunk buffer, the group gate and six
repeaters 65 um apart.

2. Changes
==========

The clock script (``flow/ozieri_tl/clock.tcl``) changes in three places.

- Wide trunk. The riser, the trunk, the group gates' outputs and every
  repeater chain, 64 nets, take a non-default rule of twice the width and
  spacing on M4 to M7, with half the resistance. The repeaters stand
  120 um apart instead of 65 um, so each outer partition's chain has three
  repeaters instead of six.
- Slot gates by port. The arbiter's slot gates now stand in the port
  stages along the whole strip, so the single buffer that drove all eight
  from the strip's centre gave way to a repeater chain from the top group
  gate to each port's pair, balanced like a region.
- Shared chain builder. The partition chains, region chains and slot
  chains are built by one procedure.

The tree and global-route stages now report the hold-repair share of the
top's own cell area (``report_hold_share``).

3. Figures
==========

The clock stage printed::

   run 22  clock: group u_port0 arrives at 629.2 ps before balance
           clock: group u_port3 arrives at 623.8 ps before balance
           clock: top regions and slot gates from 516.4 to 536.1 ps with 84 balance buffers
   run 26  clock: group u_port0 arrives at 612.6 ps before balance
           clock: group u_port3 arrives at 615.7 ps before balance
           clock: top regions and slot gates from 578.7 to 627.6 ps with 100 balance buffers
           clock: group top arrives at 609.2 ps with 1 balance buffers (pins 349.5 ps at FF)
           clock: group u_port0 arrives at 612.6 ps with 0 balance buffers (pins 183.7 ps at FF)
           hold: 3855 buffers (393.4 um2) and 0 delay cells (0.0 um2) in 8537.5 um2 of cells, 4.61% (under 8%)

The table compares the two trees.

=================================  ====================  ====================
Figure (after the tree)            Top run 22            Top run 26
=================================  ====================  ====================
Group arrivals (SS)                620.2 to 636.2 ps     609.2 to 615.7 ps
Outer partitions' pins (SS)        about 300 ps          286 to 289 ps
Balance buffers: regions, groups   84, 15                100, 11
Hold buffers, share of cell area   6,912, 8.56%          3,855, 4.61%
Setup, ``clk`` group               -54.3 ps              -92.3 ps
                                   (``hit_q[1][6]``)     (``scan_out[0]``),
                                                         -78.9 ps arbiter
Setup, path-delay group            -167.2 ps             -150.8 ps
Hold (flit inputs, not repaired)   -19.7 ps              -47.9 ps
Hold TNS                           -6.40 ns              -31.53 ns
=================================  ====================  ====================

The estimate counts every clock wire at M5's default width, so it does not
see the wide trunk: the gain at SS, 14 ps at the outer pins, is the
repeaters' alone. The longer stages also left more of each partition
group's delay in the wire, which does not scale between the corners like
the buffers. At FF the partitions' flit registers now see the clock about
60 ps after the top's mean arrival (``u_port3/flit_data[52]``, pin at
242.6 ps, the view's hold requirement 162.8 ps after it, against the
reference register's 336.5 ps), against 20 ps in run 22, and the flit
inputs, which hold repair leaves alone, miss hold by up to 47.9 ps.

The worst arbitration path after the tree starts at ``u_port3``'s dispatch
pins: the group chain to ``u_port3`` and the top region of the arbiter
share only the trunk, and 5% derates on their 500 ps of unshared clock
path take about 50 ps.

Global routing of run 26 (8 threads) was stopped in its twelfth extra
iteration to remove overflow, after 24 minutes, where run 22's probe on
the reference placement had needed five. Run 26's placement still set
most channel multiplexers down along the partitions' edge; run 27 moves
them into the band, and its probe routes without overflow after four
(north strip record). So this run has no global-route figures.

Top run 27 built the same tree on its own placement (channel
multiplexers in the band), with the clock gates and the APB clock mux held
after the tree (``ae199e0``)::

   clock: group top arrives at 619.4 ps with 1 balance buffers (pins 351.7 ps at FF)
   clock: group u_port3 arrives at 619.6 ps with 0 balance buffers (pins 188.2 ps at FF)
   hold: 3731 buffers (380.4 um2) and 0 delay cells (0.0 um2) in 8615.4 um2 of cells, 4.42% (under 8%)
   worst slack max -153.3   (u_apb_csr.scratch_q[28]/SI, path-delay group)
   clk group       -135.1   (u_fab_arb.select_n_q[0][7]/D), -124.0 at credit_one_q[1][2]
   worst slack min -60.6    (u_port3/flit_data[52])

Its worst ``clk`` path ends at the inverted copy of ``grant_q`` that
steers the channel multiplexers. That register stays free of the arbiter's
zone, so the placer set it by its 780 loads in the band, at the end of
the arbitration path. It belongs in the arbiter's zone, with its buffer
tree on the multiplexers' side, which has slack.

4. Not done
===========

The wide trunk's delay has not been measured on routed, extracted wires,
so whether the outer partitions reach their pins within 269 ps is open.
The balance of the regions still takes 100 buffers, since the far regions
are reached about 220 ps after the near ones. The flit inputs' hold at FF
needs the groups balanced at both corners: either the same share of wire
in the top's regions as in the partition chains, or the partitions
balanced a few picoseconds early at SS. Run 27 was not taken to global
routing. No top run was routed in detail, so the clock slew and port skew
of sign-off were not read.
