===========================
ozieri-tl Integration Notes
===========================

ozieri-tl sits between four flit layers, which abut it on the south edge, and a
ring stop on the fabric to the north. The transmit side writes the tag table
from the west, where the APB and test pins also enter. This note gives the
rules that those neighbours, the clock and power networks and the tester must
keep. Port lists and cycle timing are in the ozieri-tl Interface Specification.


1 Ring Stop
===========

1.1 Ordering contract
---------------------

The two fabric channels run independently, so TLPs of one port can reach the
ring stop out of their sending order. The ring stop restores the order that the
PCIe ordering rules require from the numbers that every TLP carries
(``fab_c<j>_port``, ``_pseq``, ``_cseq``, ``_plast``). For every source port it
must keep the following rules.

#. Posted TLPs are delivered in ``pseq`` order.
#. Completions are delivered in ``cseq`` order.
#. A non-posted TLP or a completion is held only until the posted TLP whose
   ``pseq`` equals its ``plast`` has been delivered. With RO or IDO set, and
   where the ordering table of the ozieri-tl Design Specification (section 4.1)
   lets the TLP pass that posted TLP, it may be delivered sooner.
#. A posted TLP is never held for a non-posted TLP or a completion.

Non-posted TLPs need no order among themselves. The block numbers posted TLPs
and completions from 0 after reset, and ``plast`` is 255 on a TLP sent before
the first posted TLP, so the ring stop starts each port with posted TLP 255
taken as delivered. Numbers wrap modulo 256. The ring stop must grant few enough
credits that fewer than 128 posted TLPs and fewer than 128 completions of one
port are between the block's output and delivery at any time.

Rule 4 is what keeps posted traffic moving. A ring stop that delivered in one
sequence across classes would hold a posted write behind a read whose target is
full, which the ordering rules forbid and which can deadlock two ports that read
from each other.

1.2 Fabric credits and restart
------------------------------

One fabric credit covers one TLP of its class on its channel, header and
payload. The ring stop returns a credit with a one-cycle pulse on
``fab_c<j>_crd_p``, ``_crd_np`` or ``_crd_cpl``, and it may pulse in every
cycle. The block counts up to 255 credits per channel and class. It lends
credits to the ports and sends a TLP only on a channel that holds a credit of
its class, so the fabric outputs have no back-pressure. The ring stop must take
every beat.

``fab_ready`` is low while the core is in reset and for two cycles after. While
it is low the ring stop returns no credits, and whatever it holds for the block
is void. When ``fab_ready`` rises, the block holds no fabric credits and its
sequence numbers restart as in section 1.1, so the ring stop grants its whole
buffer space again and restarts its expected numbers for every port.


2 Flit Layer
============

2.1 Abutment
------------

Each flit layer abuts the south edge under its partition. The ``flit_p<k>_``
and ``fc_p<k>_`` pins of port k lie on the south edge within the width of
``u_port<k>``, behind a thin row of port buffers. Each direction has a 400 ps
budget counted from the mean clock arrival, and the flit layer's registers must
be balanced to the block's insertion delay (section 4).

2.2 Beats and credits
---------------------

The flit layer sends a beat by asserting ``flit_p<k>_valid`` and never waits,
because the block takes every beat. It sends only whole flits of four beats in
order, and only TLPs that its credits cover. Its credit check uses the six limits
``fc_p<k>_ph``, ``_nph``, ``_cplh``, ``_pd``, ``_npd`` and ``_cpld`` as PCIe
credit-limit counters, per class, against its own consumed-credit counters. A
header credit covers one TLP and a data credit 16 bytes of payload. A NOP needs
no credit.

The block's credit caps are sized for a link partner that uses a new limit
within 48 cycles of its change at ``fc_p<k>_``, counted to the first beat that
uses it. The workload rate holds for a loop of up to about 77 cycles, and a
slower partner loses port rate but nothing else.

``fc_p<k>_ready`` is low while the core is in reset and for two cycles after.
While it is low the flit layer sends nothing and resets its consumed-credit
counters. When it rises, the limits start from 0, and the next beat sent is
beat 0 of a flit. A TLP that exceeds its credits is a protocol error, which the
block flags in its status, and the port must then be reset.


3 Transmit Side
===============

The transmit side writes the tag table entry of a request before the request
goes out on the link, so the entry is in place before any completion for it can
arrive. It writes through ``tagw_valid``, ``tagw_tag`` and ``tagw_data``, one
write a cycle at most, and never while ``tagw_ready`` is low. A write is never
refused otherwise. The tag table is not cleared by a reset, so after a core
reset the transmit side rewrites the entries of every tag still outstanding.


4 Clocks
========

The core clock enters at ``clk`` at the north centre of the die. The insertion
delay from that port to any register is at most 595 ps, of which at most 350 ps
lie inside a partition. Skew is at most 100 ps across the hierarchy and 80 ps
inside a partition. The flit layers and the ring stop must balance their
registers to the same mean insertion delay from a common clock root, because the
port budgets count from the mean clock arrival at both ends.

``pclk`` runs at 100 MHz, asynchronous to ``clk``. Only the APB registers use
it, and every crossing to the core is synchronized inside the block.


5 Scan and Tester Rules
=======================

5.1 Setup
---------

``test_mode`` is a static pin. It is set before the first shift and held for the
whole session, and it changes only while ``clk`` and ``pclk`` are stopped,
because the APB clock select is not a glitch-free switch. ``rst_n`` and
``presetn`` reach the flops directly from the pins in test mode and must be high
during shift and capture. The tester drives ``clk`` at 1.0 GHz in every mode,
since the shift clocks and the capture pulses are derived from it inside the
block. ``pclk`` is blocked inside the block in test mode and may run or stop.

5.2 Shift and capture
---------------------

With ``test_mode`` and ``scan_en`` high the block shifts 16 chains at 125 MHz,
generated from ``clk`` in five groups that fire on different edges, one edge in
every eight each, in the order ``u_port0``, ``u_port1``, ``u_port2``,
``u_port3``, top. The groups never share an edge, which keeps the supply droop
of the tester low. ``scan_phase`` marks the edge on which ``u_port0`` shifts,
and the tester places ``scan_in`` and strobes ``scan_out`` against it. A
pattern must therefore start by waiting for ``scan_phase`` and not by counting
edges from ``scan_en``.

Capture is launch-off-capture at 1.0 GHz, with both pulses generated inside the
block after ``scan_en`` falls. The block waits 8 cycles after every edge of
``scan_en`` before any group fires, and ``scan_en`` must stay low until the
capture pulse has passed. The edges of both sequences are given in the ozieri-tl
Interface Specification, section 3.9.


6 Power
=======

The block's M8 and M9 mesh is fed from bumps on a 50 um pitch, VDD and VSS
alternating, each bump landing on M9 directly above. The IR-drop analysis feeds
each rail at those bump positions only, so the chip must place a bump of the
right supply at every grid position over the block, on the same grid origin. A
missing bump raises the drop above the figure signed off. No supply enters
through any other layer or edge.
