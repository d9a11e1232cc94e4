===========================
ozieri-tl Integration Notes
===========================

ozieri-tl is the flit-mode receive transaction layer of four PCIe 6.0 x8 root
ports. Four flit layers abut it on the south edge, one under each partition
``u_port0`` to ``u_port3`` from west to east, and a ring stop takes its two
fabric channels to the north. The transmit side writes the tag table from the
west, where the APB, reset and test pins also enter. The block is fed with
power from bumps over its whole area. Port lists and cycle timing are in the
ozieri-tl Interface Specification, and the design itself in the ozieri-tl
Design Specification.

The design is not signed off, and it is being reworked (a partition with
``WINDOW_DEPTH`` of 16 on a smaller outline, and a new north strip and clock
structure at the top). Figures that depend on the outline or the clock tree
are therefore kept in tables, each naming the run in the Flow runs record
that gave it. Where no final database has given a figure yet, the entry is
marked open.


1 Placement and Pins
====================

1.1 Outline
-----------

The four partitions stand in one row along the south edge with channels of
at most 12 um. A row of port buffers lies between the south die edge and the
partitions, and the top's own logic and tag banks form a strip along the north
edge. The outlines measured so far are as follows.

=========================  ===============================  ===================================
Item                       Size                             Source
=========================  ===============================  ===================================
Top die                    919.0 x 366.4 um                 top run 4
Partition die              220.4 x 264.1 um                 top run 4 (partition of run 15)
Channels                   11.6 um                          run 22 and top run 18, make targets
Partition, reworked        210.816 x 252.45 um              planned, no run recorded yet
Top die, reworked          open                             no run yet
=========================  ===============================  ===================================

1.2 Top-level pins
------------------

Signal pins lie on M5 on the north and south edges and on M4 on the west
edge. The east edge has no pins. The supply pins are the M9 straps under the
bump columns (section 9).

=========================================================  ======  =====  =====================================
Pins                                                       Edge    Layer  Position
=========================================================  ======  =====  =====================================
``flit_p<k>_``, ``fc_p<k>_``                               south   M5     under ``u_port<k>``, each on the M5
                                                                          track of the partition pin it feeds
``fab_c<j>_``, ``fab_ready``                               north   M5     middle half of the edge
``clk``                                                    north   M5     centre of the edge
``tagw_``, ``apb_``, ``pclk``, ``presetn``                 west    M4     beside the north strip
``scan_in``, ``scan_out``, ``scan_phase``                  west    M4     beside the north strip
``test_mode``, ``scan_en``, ``rst_n``                      west    M4     beside the north strip
``VDD``, ``VSS``                                           area    M9     straps under the bump columns
=========================================================  ======  =====  =====================================

Because each flit pin stands on the track of its partition pin, the pin
positions of the south edge follow the partition's outline and move with the
rework. The top's abstract in the hand-off (section 10) gives every position.

1.3 Partition pins
------------------

The partition is delivered as well, for the top's own integration and for
checks at the I/O die. Its pins are placed as follows. The figures are from
the abstract of the reworked partition's floorplan and will be confirmed on
its final database.

================================================================  ======  =====  =====
Pins                                                              Edge    Layer  Count
================================================================  ======  =====  =====
``flit_valid``, ``flit_data``                                     south   M5     513
``fc_``                                                           south   M5     61
``disp_``                                                         north   M5     784
``cfg_``, ``sts_``                                                north   M5     43
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``  north   M5     35
``clk``                                                           north   M5     1
``VDD``, ``VSS``                                                  area    M6     48 shapes each
================================================================  ======  =====  =====

The abstract blocks M1 to M6 over the whole outline, so the top routes over a
partition on M7 only, and the top's M7 straps drop onto the partition's M6
supply straps.


2 Clocks
========

2.1 Clock ports
---------------

The core clock enters at ``clk`` at the north centre and runs at 1.0 GHz in
every mode, since the shift clocks and the capture pulses are made from it
inside the block. ``pclk`` runs at 100 MHz, asynchronous to ``clk``. Only the
APB registers use it, and every crossing to the core is synchronized inside
the block.

2.2 Insertion delay and skew
----------------------------

Every port budget counts from the mean clock arrival at the block's registers,
and the flit layers and the ring stop must balance their own registers to the
same mean arrival from a common clock root. The specification's limits and the
figures measured so far are given below. Each measured figure is at SS, and
those after the tree alone rest on estimated wires.

=====================================  ==========  ============================  ==============================
Figure                                 Limit       Last measured                 Run
=====================================  ==========  ============================  ==============================
Insertion from ``clk``, any register   595 ps      746.2 ps (flat, routed)       run 22 with top run 18
Skew across the hierarchy              100 ps      178.5 ps (flat, routed)       run 22 with top run 18
Insertion inside a partition           350 ps      356.8 ps (routed)             run 22
Skew inside a partition                80 ps       74.3 ps (routed)              run 22
Group arrival at the registers         595 ps      622.9 to 634.9 ps (estimate)  top run 21, after the tree
Port registers from their mean         50 ps       82.9 ps at ``fab_c0_route``   top run 18, sign-off
=====================================  ==========  ============================  ==============================

The 50 ps at the port registers is the sign-off command's own limit. The mean
arrival that the neighbours balance to is written at the head of each
timing model of the hand-off, at SS and FF, from the final database (section
10). Until that database exists the neighbours can plan with the 595 ps limit.
Note that at FF the partitions' registers have come later than the top's,
because more of their clock path is wire, and the flit inputs then missed
hold by up to 45.5 ps (top run 20). The flit layer must not count on the SS
balance at the fast corner.


3 Port Budgets
==============

The budgets below are the top's, as the constraints of each mode set them and
as sign-off judges them. Each is a window counted from the mean arrival of
the clock named. An input must change no sooner than the first figure after
the edge and must be stable by the second. An output leaves the second figure
for the neighbour's wire and setup before the next edge, and the neighbour's
hold must be met with the first. Every input is driven in the constraints by
a ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF, 15 fF at the fabric
outputs.

====================================  =========  ==============  ==============  =============================
Ports                                 Direction  func, capture   shift           Clock in shift
====================================  =========  ==============  ==============  =============================
``flit_p<k>_``                        in         0 to 400 ps     0 to 400 ps     ``sclk_p<k>``
``fc_p<k>_``                          out        0 to 400 ps     0 to 400 ps     ``sclk_p<k>``
``fab_c<j>_``, ``fab_ready``          in, out    0 to 550 ps     0 to 550 ps     ``sclk_top``
``tagw_valid``, ``_tag``, ``_data``   in         0 to 450 ps     0 to 450 ps     ``sclk_top``
``tagw_ready``                        out        0 to 450 ps     0 to 450 ps     ``sclk_top``
``apb_``                              in, out    0 to 4 ns       0 to 4 ns       ``pclk``
``scan_in``                           in         0 to 500 ps     0 to 2 ns       ``sclk_top``
``scan_out``                          out        0 to 500 ps     0 to 2 ns       ``sclk_p0``
``scan_phase``                        out        0 to 500 ps     0 to 500 ps     ``clk``
``scan_en``                           in         100 to 500 ps   100 to 500 ps   ``clk``
====================================  =========  ==============  ==============  =============================

Outside shift every budget counts from ``clk``, and ``apb_`` from ``pclk``.
``rst_n`` and ``presetn`` are asynchronous. They are bounded to one core
period up to their synchronizers in function and to one shift period in test
mode, where they reach the flops directly. ``test_mode`` is static, and
``scan_en`` is ignored in function, where its window does not apply. In shift
and capture it is sampled by a register on ``clk`` inside the block.

The hand-off writes the flit layer's and the ring stop's rows of this table,
with the measured clock arrival, to a file of its own (section 10), and fails
when a budget of the specification is missing from the constraints of one of
its modes.


4 Flit Layer
============

4.1 Beats and credits
---------------------

The flit layer sends a beat by asserting ``flit_p<k>_valid`` and never waits,
because the block takes every beat. It sends only whole flits of four beats in
order, and only TLPs that its credits cover. Its credit check uses the six
limits ``fc_p<k>_ph``, ``_nph``, ``_cplh``, ``_pd``, ``_npd`` and ``_cpld`` as
PCIe credit-limit counters, per class, against its own consumed-credit
counters. A header credit covers one TLP and a data credit 16 bytes of
payload. A NOP needs no credit.

The block's credit caps are sized for a link partner that uses a new limit
within 48 cycles of its change at ``fc_p<k>_``, counted to the first beat that
uses it. The workload rate holds for a loop of up to 56 cycles, and a slower
partner loses port rate but nothing else. The partner must not use a new limit
sooner than 6 cycles after its change, counted the same way, because the header
staging of each partition is sized for that loop (ozieri-tl Design
Specification, section 15.2). With a shorter loop, TLPs within their credits
can overflow the staging and be lost. A TLP that exceeds its credits is a
protocol error, which the block flags in its status, and the port must then be
reset.


5 Ring Stop
===========

5.1 Ordering contract
---------------------

The two fabric channels run independently, so TLPs of one port can reach the
ring stop out of their sending order. The ring stop restores the order that the
PCIe ordering rules require from the numbers that every TLP carries
(``fab_c<j>_port``, ``_pseq``, ``_cseq``, ``_plast``). For every source port it
must keep the following rules.

#. Posted TLPs are delivered in ``pseq`` order.
#. Completions are delivered in ``cseq`` order.
#. A non-posted TLP or a completion is held only until the posted TLP whose
   ``pseq`` equals its ``plast`` has been delivered. It may be delivered before
   the posted TLPs up to the one that ``plast`` names only where the ordering
   table of the ozieri-tl Design Specification (section 4.1) lets it pass each
   of them.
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

5.2 Fabric credits
------------------

One fabric credit covers one TLP of its class on its channel, header and
payload. The ring stop returns a credit with a one-cycle pulse on
``fab_c<j>_crd_p``, ``_crd_np`` or ``_crd_cpl``, and it may pulse in every
cycle. The block counts up to 255 credits per channel and class and needs no
minimum. One credit of a class on either channel is enough for every TLP of
that class to be sent in turn, whichever ports are enabled or idle, and fewer
credits only lower the rate. The block sends a TLP only on a channel that holds
a credit of its class, so the fabric outputs have no back-pressure. The ring
stop must take every beat.


6 Transmit Side
===============

The transmit side writes the tag table entry of a request before the request
goes out on the link, so the entry is in place before any completion for it can
arrive. It writes through ``tagw_valid``, ``tagw_tag`` and ``tagw_data``, one
write a cycle at most, and never while ``tagw_ready`` is low. A write is never
refused otherwise. Writes to one tag bank in consecutive cycles hold back the
completions of that bank and the TLPs behind them (ozieri-tl Design
Specification, section 7.1).


7 Resets and Ready Outputs
==========================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a synchronizer in its own
domain, and either can be asserted alone. ``rst_n`` must stay low for at least
2 ``clk`` cycles. Every interface has a ready output, and no port accepts a
transfer while the logic behind it is in reset. The behaviour at each
interface under each reset alone is given below. Edges count the rising
``clk`` edges after ``rst_n`` rises, from edge 1.

=============  =================  ============================================  ================================
Interface      Ready output       ``rst_n`` alone                               ``presetn`` alone
=============  =================  ============================================  ================================
Flit layer     ``fc_p<k>_ready``  Falls within 2 cycles and rises at edge 6.    Stays high. The ports take up
                                  The limits return to 0. The flit layer        the reset configuration (every
                                  clears its consumed-credit counters while     port enabled, header cap 30) a
                                  ready is low, and its first beat after the    few ``pclk`` cycles later.
                                  rise is beat 0 of a flit.                     Stored TLPs and credits stay.
Ring stop      ``fab_ready``      Low in reset and rises at edge 4. Credits     Stays high, no effect.
                                  that the ring stop holds for the block are
                                  void, and it grants its whole buffer space
                                  again and restarts its expected numbers for
                                  every port.
Transmit side  ``tagw_ready``     Low in reset and rises at edge 4. The tag     Stays high, no effect.
                                  table is not cleared, so the transmit side
                                  rewrites the entry of every tag still
                                  outstanding.
APB            ``apb_pready``     The APB registers keep working. Status reads  Low in reset and rises at the
                                  its reset value, and configuration written    third ``pclk`` edge after
                                  meanwhile reaches the core after the          ``presetn`` rises. A transfer
                                  release.                                      started meanwhile completes
                                                                                after the release.
=============  =================  ============================================  ================================

A beat or a tag write presented in the cycle before its ready output rises is
ignored, and one presented in the first cycle with it high is taken. The ring
stop sends no credit while ``fab_ready`` is low, and a credit pulse while the
core is in reset is lost.


8 Test
======

8.1 Setup
---------

``test_mode`` is a static pin. It is set before the first shift and held for the
whole session, and it changes only while ``clk`` and ``pclk`` are stopped,
because the APB clock select is not a glitch-free switch. ``test_mode`` rises
while ``clk`` is stopped and ``rst_n`` is low, and ``rst_n`` rises once ``clk``
runs. In test mode ``rst_n`` and ``presetn`` reach the flops directly from the
pins and must be high during shift and capture, and ``rst_n`` low closes every
group clock. ``pclk`` is blocked inside the block in test mode and may run or
stop. The block's functional assertions are off in test mode and stay off until
the first functional reset after it.

The block has 16 chains. Chain i runs from ``scan_in[i]`` through the top's own
segment and then ``u_port3``, ``u_port2``, ``u_port1`` and ``u_port0`` to
``scan_out[i]``.

8.2 Shift
---------

With ``test_mode`` and ``scan_en`` high the block shifts at 125 MHz in frames
of eight ``clk`` edges. Each of the five groups fires on one edge of the frame,
in the reverse of chain order, so that no two groups switch on the same edge.
The frame is as follows.

======  ==============================================================
Edge    Event
======  ==============================================================
0       ``u_port0`` shifts, ``scan_phase`` rises, ``scan_out`` changes
1       ``u_port1`` shifts, ``scan_phase`` falls
2       ``u_port2`` shifts
3       ``u_port3`` shifts
4       the top group and the APB registers shift, ``scan_in`` sampled
5 to 7  none
======  ==============================================================

The tester finds edge 0 from ``scan_phase`` and not by counting edges from
``scan_en``. It changes ``scan_in`` at most 2 ns after an edge 4 and holds it
until the next, and it strobes ``scan_out`` at edge 0, where it has been valid
since 6 ns after the previous edge 0.

8.3 Capture
-----------

Capture is launch-off-capture at 1.0 GHz, with both pulses made inside the
block. ``scan_en`` is registered, and the edges below count from the first
``clk`` edge that samples its change, as edge 0.

======================================  ================================================
Change of ``scan_en``, sampled at edge  Group pulses, counted from that edge
======================================  ================================================
fall                                    a launch pulse to every group at edge 9 and a
                                        capture pulse at edge 10, then none until
                                        ``scan_en`` rises, which edge 11 or a later one
                                        may sample first
rise                                    none before edge 9, which is edge 0 of the first
                                        shift frame
======================================  ================================================

So that every frame is whole, the tester lowers ``scan_en`` so that frame edge
4, 5, 6 or 7 samples it first.

The length of each chain on the final netlists is open.


9 Power
=======

9.1 Bumps and grid
------------------

The top's M8 and M9 mesh is fed from bumps on a 50 um pitch, VDD and VSS in
alternate columns. The I/O die must place a bump of the right supply at every
position of the following pattern, on the block's own origin. A missing bump
raises the drop above the figures signed off, and no supply enters through
any other layer or edge.

=======================  ==========================================================
Item                     Value
=======================  ==========================================================
Pitch                    50 um in both directions, from (25, 25) um
VDD columns              x = 25 + 100 i um
VSS columns              x = 75 + 100 i um
Pad                      16 um, a bump wherever its whole pad lies inside the die
Strap                    one M9 strap, 1.6 um wide, under every column
Feed points              three on the strap under each pad, 6 um apart
=======================  ==========================================================

The number of bumps follows from the die. The bump list of the sign-off
configuration and the die it fits are as follows.

=========================  ==========================  ================================
Die                        Bumps                       Source
=========================  ==========================  ================================
919.0 x 366.4 um           63 VDD and 63 VSS, 18       top run 4 die, top run 18 bumps
                           columns of 7
Reworked die               open                        no run yet
=========================  ==========================  ================================

9.2 IR drop
-----------

The limit is 3% static drop per rail at 1.25 times the power of each of two
workloads: fabric traffic with both channels saturated from all four ports,
and scan shift with half the flops toggling. Static drop follows the current,
so the limit is 2.4% at the workload power. The drops of the two levels add,
and the 2.4% is shared out as 0.5% inside a partition and 1.9% at the top,
which is 0.625% and 2.375% at 1.25 times the power. For every rail and
workload, the partition's drop plus the top's drop at the workload power,
times 1.25, must stay within 3%.

The last measured figures are given below. The partition's shift run
recorded its worst rail only. The hand-off writes one report for
each level and workload from the sign-off command's own power and drop run on
the final database (section 10), with the power, the worst drop on each rail
and its place, the figures at 1.25 times the power and, at the top, the sum of
both levels on each rail.

=========  ========  ============  ===============  ===============  ===============================
Level      Workload  Power         VDD              VSS              Run
=========  ========  ============  ===============  ===============  ===============================
rx_port    fabric    not recorded  0.72%            0.72%            run 21, sign-off
rx_port    shift     35.84 mW      0.156% (worst)   0.156% (worst)   run 22, power and drop only
ozieri_tl  fabric    not recorded  3.14%            41.2%            top run 18, sign-off
ozieri_tl  shift     not recorded  0.98%            8.07%            top run 18, power and drop only
=========  ========  ============  ===============  ===============  ===============================

With these figures the fabric workload's VDD drop sums to 0.72% + 3.14% =
3.86% at the workload power, or 4.83% at 1.25 times, against 3%. The top's
VSS figures come from its first row above the partitions, which reached the
grid only between them in top run 18 and has been joined to the straps since
top run 19, not yet analysed. Both levels' drops are open items.

Each partition counts at the top with the power of its own run. The top's
report checks that this is the partition's run of the same workload, because
sign-off could otherwise count the partitions at their fabric power in the
top's shift run.

10 Hand-off Views
=================

``make handoff`` writes every view below from the final database of its
level, ``build/rx_port/final.odb`` or ``build/ozieri_tl/final.odb``, into
``build/handoff/rx_port/`` and ``build/handoff/ozieri_tl/``. It never starts
the flow, and it stops when a final database or GDS is missing.

=================  ==========================================  ================================================
View               Files                                       Written from
=================  ==========================================  ================================================
GDS                ``LEVEL.gds``                               the flow's GDS of the final database, with the
                                                               fillers of every flavour; the top's holds the
                                                               partition's layout
Abstract           ``LEVEL.lef``                               the final database, every used layer blocked,
                                                               as the top's flow reads the partition's
Timing models      ``LEVEL_SS.lib``, ``_FF.lib``, and          the final database and its SPEF of the corner,
                   ``rx_port_TT.lib``                          one corner a session, with propagated clocks and
                                                               no driving cell, load or derate; the clock
                                                               arrival at the registers heads each model
Netlists           ``LEVEL_built.v``, ``_pg.v``, ``_sim.v``    the final database: as built with scan, filler
                                                               and tap cells, the same with supply pins, and
                                                               without cells that have no signal pin
Parasitics         ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF``    one extraction with the kit's rules, which serve
                                                               all three corners of sign-off alike
Constraints        ``LEVEL_func.sdc``, ``_shift``,             the mode constraints as the flow and sign-off
                   ``_capture``                                read them
Budgets            ``ozieri_tl_budgets.txt``                   the specification's limits and the top's mode
                                                               constraints, with the measured clock arrival
IR reports         ``LEVEL_ir_traffic.txt``, ``_ir_shift``     ``signoff run --only power,ir`` on the final
                                                               database, one run a workload
=================  ==========================================  ================================================

Every view has a record beside it (``VIEW.source``), and every text view the
same lines at its top, with the SHA-256 of each file that it was written from
and of the view itself. ``make handoff`` ends with a check that fails when a
view is missing, empty, changed since it was written, or written from another
database than the current final one of its level. The views are not kept in
the repository.

No hand-off has been written from a final database yet, so the run that the
views come from is open.

The constraints place each port delay at the register nearest the mean clock
arrival, through the ``at_mean_arrival`` procedure of the sign-off command's
``sdc.tcl``. A timer without that file can take the mean arrival from the
head of the timing model of the same corner instead.


11 Known Limits and Open Items
==============================

The design is not signed off, and ``signoff/pending`` lists every miss with
its figure. For integration the following also hold.

* The kit's memory views are typical only, so every timing figure that rests
  on an SRAM, in the models too, is an estimate.
* The kit has no metal fill and its DRC deck no density rule, so the GDS holds
  filler cells only.
* The kit has one extraction rule file, so the three SPEF files are equal
  apart from their names.
* The top's timing model is of the functional mode, with ``test_mode`` and
  ``scan_en`` low.
* Insertion and skew across the hierarchy, the port skew at the fabric pins
  and both levels' IR drop miss their limits in the last runs (sections 2.2
  and 9.2).
* The rework changes the partition outline, the south pin positions, the die,
  the bump count and the clock figures. Each table above names its run, and
  each figure will be taken again from the hand-off of the final databases.
* Chain lengths and the power of the fabric workload at both levels are not
  yet recorded.
