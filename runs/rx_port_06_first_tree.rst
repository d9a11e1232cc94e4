.. ---------------------------------------------------------------------------
.. rx_port_06_first_tree.rst
.. First clock tree trial on the placed partition
.. ---------------------------------------------------------------------------

==========================================
rx_port run 6: first clock tree, tree only
==========================================

1. Result
=========

The level's clock script (``flow/rx_port/clock.tcl``) was tried on the run 4
placement, with no repair after the tree, to see the insertion delay that
the floorplan gives. The tree misses both clock targets by a wide margin::

   [INFO CTS-0011]  Clock net "clk" for macros has 214 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 14996 sinks.
   [INFO CTS-0101]  Average sink wire length 273.11 um
   clock: 18 memory clock pins joined to register leaf nets
    387.85  651.35 latency
            263.50 skew

The table compares the tree with the specification's limits.

=========================  ==========  =============
Figure                     Limit       Run 6
=========================  ==========  =============
Insertion delay, largest   350 ps      651 ps
Skew inside the partition  80 ps       264 ps
Clock gates                            214
Registers behind gates                 about 20,700
=========================  ==========  =============

2. Diagnosis
============

The tree builder treats the 214 clock gates as macro sinks and gives them a
tree of their own from the clock pin at the middle of the north edge, with
273 um of average wire to each gate, and then builds each gated net below
its gate apart from the 14,996 free registers. The gated registers therefore
arrive one gate tree later than the free ones. The partition is 1.7 times
the planned size each way, which lengthens every branch.

3. Next steps
=============

The clock stage is not yet part of the flow that CI runs. It needs a trunk
of its own from the north-edge pin to the middle of the core, the gates
balanced against the free registers (clustered gates, or gates placed near
their registers and their nets built with the free tree), and the
memories' clock pins placed on their lane's leaf nets, as the script does
now. A smaller partition, as the first run's record asks for, shortens every
branch.
