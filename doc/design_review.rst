=======================
ozieri-tl Design Review
=======================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it step by step: area and pins against the
floorplan, timing budgets across boundaries and corners, clock and power plans,
and the design's own hazards. Each finding below was shown with a failing case,
and the design was changed where it failed. A finding stays open until the test
or run named for it has passed. Bench runs are selected with ``+test=NAME``, and
``make model`` runs the Murphi models.


1 Findings
==========

The findings of the review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Non-posted fabric credits are withheld and the partner sends 40 reads,
       then a posted write and a completion. The reads fill the window in
       arrival order, the write never enters, and posted traffic stops.
     - serious
     - Per-class arrival queues, a joint cap on non-posted and completion
       entries, entry ahead of older waiting TLPs only where the ordering
       table allows it, pass relations set from arrival order.
     - ``+test=np_block`` (40 reads then a write and a completion, which
       leave; 40 completions then a write, which leaves, and a read, which
       leaves once they are released; a read past completions one below the
       joint cap), deadlock check of the message model.
   * - DR-2
     - A picked read reaches the arbiter without a non-posted credit and holds
       the port's single beat path, so a posted write behind it is stuck.
     - serious
     - The top lends fabric credits per class. A TLP is eligible only while
       its port holds one of its class, and the pick consumes it.
     - ``+test=np_block`` (read then write at one port), assertions
       ``picked_never_refused`` and ``first_beat_on_lent_credit`` in
       ``fab_arb``, ``+test=ring`` (ends with one to three credits of a
       class, idle and disabled ports), deadlock check of the lending model.
   * - DR-3
     - A read goes out on one channel and a later posted write on the other. A
       ring stop that delivers in strict sequence order holds the write behind
       the blocked read.
     - serious
     - Separate posted and completion sequence numbers per port, and on every
       request and completion the number of the last posted TLP before it.
       The ring stop holds a TLP only until that posted TLP has gone.
     - ``+test=ring`` (one channel stalled, the ordering table checked at the
       fabric output), ``+test=random``, order and deadlock checks of the
       message model with two channels.
   * - DR-4
     - A 20-byte write leaves 12 bytes in a cell of lane k, and the next beat
       completes five cells, two of them in lane k. The flit input cannot
       stall, so a cell is lost.
     - serious
     - Carry registers in every lane (two cells, after the lane rotation
       became per class).
     - ``+test=directed`` (this case), ``+test=random`` (short TLPs at line
       rate), scoreboard on every payload byte, lane rank assertion in
       ``ds_lane_assign``.
   * - DR-5
     - Both channels finish in the same cycle, both round-robin pointers point
       past port 3, and both grant port 0.
     - minor
     - One arbitration for both channels, the second pick searched among the
       other ports.
     - Assertion ``one_port_one_channel`` in ``fab_arb``, exercised by
       ``+test=rate`` and ``+test=workload``.
   * - DR-6
     - 80-byte completions alternate with 48-byte writes while completion
       credits are withheld. Every completion starts and ends in lane 0, which
       fills after 64 completions with 192 cells free, and posted credits
       stop.
     - serious
     - Reserve rows per class held in every lane, shared rows granted only
       beyond them. The lane case of section 2 then made the rotation and the
       reserves per class and lane.
     - ``+test=lanes`` (this sequence, writes must keep draining), message
       model with lanes.
   * - DR-7
     - The top fires in cycle 0 and ``u_port3`` in cycle 1, so the first
       ``u_port3`` flop takes the bit that the last top flop just loaded, and
       every chain loses a bit at every crossing while timing passes.
     - serious
     - Groups fire in the reverse of chain order, ``u_port0`` first and the
       top last. Each crossing becomes a 7 ns setup path with 1 ns of hold
       margin.
     - Shift simulation through every chain on the final netlist, shift hold
       at FF in sign-off timing, ``+test=shift``.
   * - DR-8
     - 128 minimum TLPs arrive at 4.9 headers a cycle while the macros take 2.
       After 26 cycles 76 headers wait, about 8,000 flops, and the outline no
       longer fits.
     - serious
     - Outstanding header credits capped at 30 (12, 6, 12), header DWs staged
       in a 160-DW ring with a 25-record queue, both derived from the cap with
       only one macro writable, sustained rate shown at the 48-cycle loop.
     - ``+test=burst`` (minimum TLPs at line rate, no overflow, all
       delivered), ``+test=rate``, overflow assertions in ``hs_hdr_ring`` and
       ``hs_stage_queue``.
   * - DR-9
     - A one-cycle loop at SS has about 805 ps of logic once scan flop,
       uncertainty and OCV are counted, not 880, and an SRAM read starts at
       about 315 ps, not at a flop's clock-to-output.
     - serious
     - 800 ps for flop-to-flop loops and 590 ps after an SRAM read, with SRAM
       figures marked as estimates.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       reporting the three named loops, and sign-off timing.
   * - DR-10
     - Budgets counted from the mean arrival add to 970 ps across the
       partition boundary. With 100 ps of skew and 50 ps of clock OCV, a path
       that meets both budgets fails flat timing by about 150 ps.
     - serious
     - Budgets on one path add to at most 820 ps, internal shares derived the
       same way (490 ps behind the flit input).
     - Flat timing across the hierarchy at SS and FF in every mode
       (``make flat-timing``), port budget checks of sign-off timing at both
       levels.
   * - DR-11
     - Only 236 of 256 flit bytes are TLP bytes, so measured in TLP bytes a
       port reaches at most 92.2% of one flit every four cycles.
     - minor
     - The port rate is measured against 59 TLP bytes a cycle.
     - ``+test=rate`` (``FIGURE port_rate_pct``).


2 Further Cases
===============

A second reading of the architecture gave six more cases. Each held for the
architecture as it then stood, and each is entered below in the same way.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 24 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Lane reserves
     - With one lane rotation shared by all classes, one-cell completions
       alternate with three-cell writes while completions are blocked. Every
       completion lands in lane 0, which fills while completions still hold
       legal reserve credits. The next legal completion has no row and its
       data is lost.
     - serious
     - Lane rotation per class, reserve rows per class and lane, a data credit
       granted only into the lane where its cell will land, two-cell carry
       registers.
     - ``+test=lanes`` (one-cell completions and three-cell writes), lane rank
       and row assertions in ``ds_lane_assign``, lane usage assertions in
       ``cp_lane``, message model with lanes.
   * - Joint window cap
     - With a separate cap below the depth on each of the non-posted and
       completion classes, 20 blocked reads and 12 blocked completions fill a
       window of 32 entries, the depth then planned. A posted write cannot
       enter, and the port deadlocks if the fabric needs that write first.
     - serious
     - Non-posted and completion entries together at most ``WINDOW_DEPTH`` -
       1, non-posted entries at most 12.
     - ``+test=np_block`` (20 reads and 12 completions blocked, then a
       write), message model.
   * - Reset seen by neighbours
     - The core reset is pulsed alone. In the cycles before the synchronizer
       releases it, a tag write is taken and lost, returned fabric credits
       vanish, and the ring stop expects sequence numbers the block has
       restarted.
     - serious
     - ``fc_p<k>_ready``, ``fab_ready`` and ``tagw_ready`` low in reset and
       for two cycles after. Neighbours send nothing while they are low, and
       the ring stop restarts credits and numbers from ``fab_ready``.
     - ``+test=core_reset`` and ``+test=apb_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after each ends), four-state
       simulation after reset.
   * - Shift phase at the pins
     - The shift clocks are divided inside the block, and no port shows which
       of the eight core edges is cycle 0, so the tester cannot place
       ``scan_in`` or strobe ``scan_out``.
     - serious
     - ``scan_phase`` output, high in cycle 0 of each frame. The scan ports
       are specified against it.
     - ``+test=shift`` (the bench aligns on ``scan_phase`` alone), shift
       simulation on the final netlist through the same port.
   * - APB state in capture
     - The APB registers are loaded by shift and then clocked by ``pclk`` in
       capture. ``pclk`` is asynchronous, so it overwrites loaded or captured
       bits a varying number of times, and good parts fail.
     - serious
     - In test mode the APB registers are clocked by the top group clock
       through a clock mux, and ``pclk`` is blocked.
     - Capture and shift timing with ``pclk`` reaching no register in test
       mode (not yet run on a routed level). The shift simulation
       (``make scan-shift``) shifts only and has no capture step yet, so
       this case is open.
   * - Settling after scan_en rises
     - After the capture pulse ``scan_en`` rises, and ``u_port0`` is clocked
       one or two cycles later. Flops that still see it low take functional
       data, and the captured response is lost.
     - serious
     - Every group gate stays closed for 8 cycles after either edge of the
       registered ``scan_en``.
     - Assertions ``launch_after_settle`` and ``shift_after_settle`` in
       ``tcc``, ``+test=shift`` (load, capture and unload).


3 Partition Floorplan
=====================

After run 24 the partition floorplan was changed. The eight data banks now
stand in one column of four against each side edge, below the header macros
and at equal gaps down to the south edge. Lanes 0 and 1 are on the west
side and lanes 2 and 3 on the east, each lane's high bank above its low one.
Global placement spreads the cells to a density of 0.50 instead of 0.62, the
outline allows 12% instead of 15% for cell growth, and each data bank gets
M5 straps of its own at a 1.35 um pitch. The change was reviewed in the same
way as the architecture, against the specification and run 25, which took
the netlist with ``WINDOW_DEPTH`` at 16 through placement, the tree and
global routing on the new floorplan. The cases are entered below.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 24 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Die area at depth 32
     - The RTL still sets ``WINDOW_DEPTH`` to 32. Its cells at the
       floorplan, about 21,890 um2 once scan flops replace the plain ones,
       give with 12% growth a core of 215.838 x 258.930 um
       and a die of 217.998 x 261.090 um, which is 56,917 um2 against the
       goal of 56,800 um2. Run 25's die at depth 16 is 210.816 x 252.450 um
       (53,220 um2).
     - serious
     - ``WINDOW_DEPTH`` is set to 16 in the same landing as the floorplan,
       and sections 1.1, 15.6 and 16 give the new depth and outline.
     - The ``die_area_um2`` goal of sign-off on the routed partition.
   * - Growth allowance
     - The 12% was measured on run 24 at depth 32 with the estimated tap
       area. At depth 16 the cells grow by 14.1% from the floorplan to global
       routing, and run 25 stands at 54.56% (28,496 um2 of cells, taps and
       macros) before detailed routing and any ECO, with 0.44 points left
       below 55%. The target script accepts 54% plus or minus 2 points, so a
       final layout at 55.5% would still pass it.
     - minor
     - Growth of 14%, from run 25, which gives a core of 210.168 x 252.180 um
       and about 53.8% at global routing. The target script holds the final
       utilization within one point of 54%.
     - ``make targets`` on the final database (utilization row).
   * - Bank M5 straps
     - Twelve straps of 0.12 um over each 8.36 um bank take about 60 of its
       174 M5 tracks, against 10 to 20 on the core pitch, and M1 to M4 are
       blocked over the banks. Run 25's global route puts 1 to 19 nets on M5
       over any bank. No ``disp_``, ``cfg_``, ``sts_`` or ``flit_`` pin lies
       above a bank column, and the straps end 1.03 um (west) and 0.22 um
       (east) from the pin column. Pin access in run 25's route stage found a
       valid access point on every memory pin (2,504 planar, none missing).
       Only the 16 ``scan_in`` pins stand above a column, over the east
       header macro.
     - none
     - None needed.
     - Run 25's global route (no overflow, M5 at 25.8%), and the router's
       violations on M5 and V4 along the banks' pin edges after detailed
       routing.
   * - Grid at the memories
     - Run 21 dropped 0.72% (4.56 mV) at the lane 3 low bank. Each bank now
       has 264 M4 to M5 vias and about 37 M5 to M6 vias of each net, against
       44 to 88 and 6 to 12 with one or two core straps, so its 2.38 mA
       (1.5 mW) passes about 63 uA a via into M6. The header macros keep the
       core pitch and pass 3.97 mA (2.5 mW) through 52 vias of each net, or
       76 uA a via, which makes them the most loaded memories. No drop has
       been measured on the new grid.
     - minor
     - None in the floorplan until the drop is measured. If a header macro
       then leads, it can take straps of its own, because only the
       ``scan_in`` pins pass over one of them.
     - Sign-off's ir check on the routed partition for both workloads
       (fabric and ``rx_port_shift``), and the drop rows of
       ``make targets``. The case stays open until both have run.
   * - Bank write data
     - At placement the worst path is a write into the lane 2 low bank
       (-26.6 ps at ``wdata_in[7]``). Its last buffer stands at (52.2,
       59.9) um, about 150 um west of the bank, and the wire takes 116 ps with
       263.5 ps of slew at the pin. The write drivers of the banks at 108 um
       are on average 104 um (lane 0) and 121 um (lane 2) from their pins.
       Repair after the tree and after global routing clears these paths
       (worst -12.4 and -20.0 ps, both at the dispatch controls), and the memory
       inputs hold by 2.5 ps at global routing.
     - minor
     - None in the floorplan. Routing took up to 26 ps of hold from these pins
       in run 22, so slew and hold at every ``wdata_in`` pin are read first
       after detailed routing.
     - Sign-off's timing and electrical checks on the routed partition, hold
       at FF at the memory inputs.
   * - Bank read loop
     - The south banks now read over the whole height to ``dispatch``. The
       named loop reads +254.7 ps at placement from the lane 3 low bank at
       13 um to ``disp_data[410]`` (estimate), against +351.0 ps in run 15,
       inside the 590 ps budget. The window pick and pool check loops read
       +115.6 and +47.4 ps.
     - none
     - None needed.
     - Placed timing of the three named loops, and sign-off timing.
   * - Plan rules and density
     - The banks stand against both side edges with their pins toward the
       centre and the header macros at the north corners. ``tlp_extract``
       is centred at (97, 30) um and ``dispatch`` at (98, 214) um, every pin
       is on its edge and no cell lies in a halo. The rows hold cells at a
       mean density of 0.46 after placement and 0.51 after the tree, and
       global routing ends without overflow on 1,587,541 um of wire, against
       1,640,612 um in run 23.
     - none
     - None needed.
     - ``scripts/check_floorplan.tcl`` in CI, the global route's overflow
       check, and the router's violation count against run 22's 346.
   * - Specification and check
     - Section 10.2 still places each header macro beside the top of its
       bank column, on the grounds that a column of four banks and a header
       macro do not fit one above the other. In the new floorplan the column
       of four stands below the header macro. The floorplan check lets a bank
       stand up to 25.2 um from its side edge, which was the two-column rule,
       so a bank moved off its edge still passes.
     - minor
     - Section 10.2 describes one column of four against each side edge below
       the header macros, with the lane order. The check holds every data
       bank against its side edge, with a bad case in ``tests/cases/``, and
       run 25 gets its record and its row in the runs table.
     - ``make ci`` (the floorplan check and its bad cases).


4 Top North Strip
=================

In top runs 22 to 27 the north strip was laid out again along the path of a
beat. Each port's two beat slots and its read-slot multiplexer stand in a
region over that partition's dispatch pins, the channel registers, channel
multiplexers and fabric output registers take a band under the fabric pins,
which are spread over the middle half of the north edge, and the arbiter's
registers and their fan-in take a zone at the centre sized for their signal
pins. The change was reviewed against the specification and the figures of
top runs 22 to 27, and of top runs 28 to 36, which kept the strip. The cases
are entered below.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 24 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Port stages
     - Each port's 1,532 slot registers and, from top run 26, its read-slot
       multiplexer stand in a region of 91.1 x 16.5 um over its own dispatch
       pins, so the 780-bit dispatch buses end within a few microns and only
       the selected beat crosses the strip. With the channel multiplexers in
       the band (top run 27), placement RUDY over the strip is 90% at p99
       against 98% in the reference layout of top run 22, and the global route
       probe of the placed database ends without overflow after four extra
       iterations on 1,528,285 um of wire (five and 1,668,498 um in the
       reference). The bench passes with a latency of 14 cycles, a port rate of
       99.82% and a drain of 108.37%.
     - none
     - None needed.
     - The global route of every top run, ``+test=directed``, ``+test=rate``
       and ``+test=workload``.
   * - Arbiter bits left free
     - The port stages step of ``flow/ozieri_tl/floorplan.tcl`` keeps each
       slot's sop, eop, class and ten tag bits (``arbiter_bits``, 112 registers
       in all) out of the stage, on the grounds that the placer then keeps them
       by the arbiter. The ten header bits also feed the stage's read-slot
       multiplexer. In top run 36 six of each of port 0's slots stood by the
       arbiter and eight about 260 um west, near port 0's stage, so where these
       registers go is decided by the placer per port and per bit. The clock
       script has to follow them with gate copies and clusters (section 5).
     - minor
     - Fence the bits that the arbiter decides on in the arbiter's zone, or
       leave the bits that stand beside their stage on the stage's own slot
       gate and copy only the far ones. The comment then says where the bits
       go.
     - The clock stage's lines for slot bit clusters and for the builder's
       copies in the next top run.
   * - Arbitration from the dispatch pins
     - The arbiter reads each port's dispatch pins in the cycle they arrive
       (``accept`` and the third source of each port in ``fab_arb``), and its
       zone is at the centre, so the outer ports' valid, sop and class cross
       about 250 um of buffered wire to reach it (top run 28). In top run 30,
       ``u_port3/disp_valid`` at 796.4 ps reaches ``consumed[3]`` at 1,558.5
       ps, about 760 ps of wire and logic at the top, where section 12.2 gives
       the top 570 ps of the 820 ps on a ``disp_`` path. The partition's view
       gives ``disp_class[0]`` 516 ps after its clock pin (top run 28), about
       248 ps after its mean insertion of 267.8 ps, so the partition uses its
       whole 250 ps share and the flat path is about 190 ps over. After top run
       36's tree the path still misses by 53.3 ps at ``u_fab_arb.consumed[3]``.
       A denser arbiter zone, which the record of top runs 22 to 27 names as
       the next trial, is unlikely to recover that much.
     - major
     - Take the arbitration from the slot registers alone, which costs one of
       the two cycles that the latency budget leaves (14 of 16 used), once the
       rate runs show no loss. Otherwise section 12.2 derives new shares for
       these pins from the measured top path, and the partition is constrained
       to them.
     - ``make flat-timing`` on the next routed pair, with the top's share of
       these paths read from the report, ``+test=rate`` and ``+test=directed``
       (latency).
   * - Tag lookup at the west end
     - The tag banks stand in a row at the west end of the strip by the
       ``tagw_`` pins, as section 10.1 places ``cpl_route``, while the lookup
       address comes from the arbiter and the channel registers at the centre.
       The lookup into tag bank 0 was the worst placed path in top runs 23 and
       25 (-6.0 and -5.9 ps at ``addr_in[4]`` and ``addr_in[3]``) and is the
       worst after top run 36's global route (-26.5 ps at ``addr_in[6]``, an
       estimate on typical-only memory views). A tag write is registered twice
       before it takes its bank (section 7.4), so the write side can carry the
       distance instead.
     - minor
     - Move the bank row east to the west end of the channel band, with the two
       write registers between the ``tagw_`` pins and the banks, and change
       section 10.1 to match. Hold at the bank inputs is read again after the
       move.
     - Setup at global route of the next top run, sign-off timing at both
       corners.
   * - Fabric pins and band
     - The 1,747 fabric pins stand at a pitch of 0.252 um from x 220.2 to 660.7
       um, each bit's pin pair over its multiplexer in a band 12.7 um tall, and
       each port's beat fans out along the band to all of its bits (port 0's
       beat runs about 450 um to the east end). The clock pin sits in the
       middle of this row with 1 um kept clear on each side, and its riser runs
       down through the band and the arbiter's zone. The global routes of top
       runs 27 and 36 end without overflow. No top run has been routed in
       detail since top run 18, whose router left most of its 4,897 violations
       in the arbiter's zone, so pin access at this pitch and the band's use of
       M4 are not yet known.
     - minor
     - None in the floorplan until the next detailed route. Its violations are
       then read by area (band, arbiter zone, stages), with the count of
       ``fab_`` pins without an access point.
     - The detailed route and sign-off's DRC of the next routed top run.
   * - Register copies in ``fab_arb``
     - ``consumed_q``, an inverted copy of each port's read pointer in its
       stage and an inverted copy of the grant that steers the channel
       multiplexers (``select_n_q``, in the arbiter's zone from top run 30)
       were added to the RTL after the freeze for this strip. ``consumed_q`` is
       checked against ``grant_q`` by the assertion ``consumed_is_granted``,
       and the bench passes with the figures above.
     - none
     - None needed.
     - Assertion ``consumed_is_granted``, the bench, sign-off's equivalence
       check.
   * - Specification and comments
     - Section 10.1 still describes the strip as ``fab_arb`` in the middle
       under the fabric pins, and says that the five group clocks reach the
       partitions' pins with equal length. It does not mention the port stages,
       the channel band, the spread fabric pins, the arbiter's zone, the APB
       zone or the banks' orientation (pins east). The inner partitions' clock
       pins lie about 110 um from the group gates and the outer ones 325 to 339
       um, and the groups are equalized by buffers at the gates.
       ``flow/ozieri_tl/outline.tcl`` still sizes the strip's height on the
       premise that every north-edge pin runs to the middle, which the stages
       have changed.
     - minor
     - Section 10.1 gives the strip's zones in a table (zone, members, rule,
       size), the order of the fabric pins, and the rule that the group clocks
       are equalized by balance and not by length. The outline comment says
       what the height is now sized for.
     - Reading of section 10.1 against ``flow/ozieri_tl/floorplan.tcl``.


5 Top Clock Distribution
========================

In top runs 26 to 36 the top's clock distribution was rebuilt from the clock
pin down. A buffer at the pin drives a riser to a trunk buffer among the group
gates, the hand-built nets run on wires of twice the width and spacing except
the nets to the partition clock pins, and the partition groups, the top
group's regions, each port's slot gates and the APB clock mux's top group leg
each get a repeater chain of their own. The slot bits that stand outside a
port stage hang on copies of the slot gates, joined into clusters by their
gaps (``gap_clusters``) with a chain per cluster.
The change was reviewed against the specification and the records of top runs
26 to 37, and the cases are entered below.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 24 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Insertion from the clock port
     - Section 12.3 gives the top at most 245 ps up to a partition clock pin,
       so that a partition at its own 350 ps limit still meets 595 ps. The
       outer pins were reached at 286 to 289 ps in top run 26. In top run 36
       the groups were balanced at 610.2 to 618.2 ps on a partition mean of
       326.3 ps, which puts the pins at about 284 to 292 ps. The group balance
       step holds the top's registers within 10 ps of the latest partition plus
       20 ps (638.2 ps), and they stand at 633.4 ps. The records and the table
       of targets against measured results compare such means with 595 ps
       (549.0 to 578.1 ps in top run 30, on the routed partition's 267.8 ps).
       The limit as ``scripts/targets.tcl`` and ``scripts/flat_timing.tcl``
       measure it is the latest arrival at any sink, which lies above the mean
       by the trees below. The last such figure is 746.2 ps (top run 18). With
       the pins near 290 ps the structure meets 595 ps only while the
       partition's latest sink stays about 45 ps under its limit.
     - major
     - The clock stage prints each partition pin's arrival and the latest
       arrival at the top's registers, and fails when they pass 245 ps and 595
       ps. About 45 ps must come out of the path to the outer pins (fewer,
       stronger repeater stages on the upper layers), and the top's registers
       must no longer wait for the partitions' offset (see the next case). The
       table of targets against measured results and section 2.2 of the
       Integration Notes quote latest arrivals.
     - ``make flat-timing`` and ``make targets`` (insertion from the top port)
       on the next routed pair.
   * - Skew across the hierarchy
     - Section 12.3 leaves the top 20 ps of the 100 ps and balances the top's
       registers to the partitions' registers within that 20 ps. The script
       sets the partitions 20 ps ahead of the top's registers
       (``partition_lead_ps``) within 10 ps (``balance_tolerance_ps``), clocks
       the controller and the core reset synchronizer 50 ps ahead of the groups
       (``trunk_lead_ps``), and leaves the top's regions and slot units between
       452.0 and 477.7 ps after balance (top run 36). In top run 36 the
       partitions' registers stand 15.2 to 23.2 ps ahead of the top's. Each
       offset is spent from the same 20 ps, and section 12.3 does not mention
       the partitions' offset at all. No flat spread has been measured since
       top run 18 (178.5 ps).
     - major
     - Either the offsets go (partitions balanced to the top's registers, the
       controller within 20 ps, units balanced to each other within the
       tolerance), or section 12.3 shares the 100 ps out again with every
       offset named and a smaller figure left to the partition, which the
       partition then has to meet. Every offset that stays is given in section
       12.3 with its reason.
     - ``make flat-timing`` and ``make targets`` (skew across the hierarchy) on
       the next routed pair.
   * - Wide wires
     - The clock stage balances groups, regions and slot units on placement
       estimates with every clock wire at M5's default width (``set_wire_rc
       -clock -layer M5``), while the riser, trunk and chains are routed at
       twice the width and spacing. The record of top runs 26 and 27 notes that
       the estimate does not see the wide rule, and its delay has not been read
       on routed wires. In top run 32 the global router also took the rule off
       11 hand-built nets (GRT-0273), and the record of top run 36 does not say
       whether any net lost it there. The partition chains carry the most wide
       wire, so after routing they can come earlier than balanced, which adds
       to the offset of the case above.
     - minor
     - The route stage reads each group's pin arrival and each unit's mean
       again with global-route parasitics, reports the change against the tree
       stage and lists every net named in GRT-0273. A chain net that loses the
       rule is routed again with it.
     - The route stage of the next top run, flat timing after detailed routing.
   * - Balance buffers on a partition chain
     - The group balance step puts its buffers at a partition's gate and moves
       the gate's loads to a new net (``clock_balance_u_port<k>_0``) after the
       wide-wire step has run. The chain's first stage, up to 120 um, then runs
       on default wires from a BUFx4. The partition groups that top runs 26, 27
       and 30 print took no balance buffer, but ``u_port2`` took six in top run
       20, and a change of the partition's views can bring them back.
     - minor
     - Apply the wide rule after the group balance to every net that drives a
       chain's first repeater, or give the partition chains a buffer at the
       gate as the top's chains have and put the balance buffers ahead of it.
     - The clock stage's count of nets on wide wires against the nets that
       carry chain stages.
   * - Partition clock pins on default wires
     - The last net of each partition chain, from a repeater 2 um above the pin
       to the pin and to the reset register's delay chain, stays on default
       wires. On the wide rule it left 32 global-route cells without capacity
       at each pin and 143 of overflow after top run 33's tree, against 78
       without it and none at the pins. Top run 36's global route converged
       with these nets on default wires.
     - none
     - None needed.
     - Clock slew at the partitions' clock pins in sign-off's clocks check.
   * - Region and unit balance
     - The region balance keeps its target at the latest unit before balance
       and adds a BUFx4 to every unit more than 10 ps below it, so units
       overshoot the target. Top run 36 went from 281.5 to 461.6 ps before
       balance to 452.0 to 477.7 ps after it with 79 buffers, a spread of 25.7
       ps, and the trial of top run 37 needed 133 buffers. The group balance
       and the controller's delay chain loop without a bound, while the reset
       registers' chains stop at 24 buffers and the region balance at 16
       passes.
     - minor
     - Balance the units to within the tolerance of each other, with the target
       taken again after each pass. Both open loops get a bound and stop the
       stage with an error when they reach it.
     - The clock stage's lines for units and groups after balance.
   * - Slot gates on chains by port
     - Each port's two slot gates get a chain from the top group gate and are
       balanced as a unit. Before, the builder rooted port 3's slot trees
       between the stage and the arbiter's bits, its slot registers saw the
       clock 57 ps after port 0's at FF, hold repair put 1,418 buffers in its
       stage, and global routing after the tree did not converge (8,556 of
       overflow in two rounds, top run 30). With the chains and the copies
       below, top run 36's global route converges after 9 extra iterations
       without overflow, with 3,366 hold buffers (4.00%).
     - none
     - None needed.
     - The global route after the tree in every top run.
   * - Slot bit copies
     - Each copy takes its slot gate's master in SLVT and every input net of
       the gate except the clock (ENA and SE), so it opens on the same
       condition as the gate in every mode. SE carries ``test_mode``, so the
       copies are open in shift and capture, and their registers stay in the
       top group on ``sclk_top``. Note that the enable (the port's ``accept``
       with its write pointer, from ``disp_valid``) is now one net from the
       stage to copies up to about 260 um away, without the buffer per cluster
       of copies that section 12.3 gives the partition's gates, and no record
       gives the copies' ENA slack. The top's equivalence and RTL checks were
       made on a placed database, before any copy existed.
     - none
     - None needed.
     - ENA slack of every ``slot_bits_gate_*`` at global route, sign-off's
       equivalence and RTL checks on a top database after the tree, ``make
       scan-shift``.
   * - Clusters by gap
     - ``gap_clusters`` joins bits by single linkage within
       ``slot_bits_gap``, one repeater spacing (120 um), as the record of top
       runs 33 to 37 plans. A first version used half the spacing. A gap
       bounds the distance between neighbours, not the width, so a line of
       bits less than 120 um apart forms one cluster of any width, its copy
       again stands between the ends, and the builder can clone it as in top
       run 36. The clock stage then only prints the clone, whose pins have no
       tree. A single stray bit, on the other hand, gets a gate copy, a chain
       from the top gate and its own balance buffers. The new net names and
       both name patterns in the script agree, and no other file uses them.
     - minor
     - Record clusters, clones, balance buffers and the global route of the
       first top run with the change against top runs 36 and 37. A copy that
       the builder leaves without a tree stops the clock stage, and a cluster
       wider than ``repeater_spacing`` is split.
     - The clock stage's cluster and clone lines and the global route of that
       run.
   * - Partition offset and slot hold
     - The partitions are clocked 20 ps ahead to gain hold at the flit inputs
       at FF (-38.3 ps in top run 29) and setup on the arbitration paths. The
       same offset takes 20 ps of hold from every path from a partition's
       dispatch pins into the slot registers, about 6,100 endpoints a few
       microns from their pins. Top run 36 misses hold by 16.0 ps at exactly
       those inputs (port 3, slot 1, ``data_q[495]``). These are the stages
       where, in top run 30, port 3's late tree drew 1,071 hold buffers onto
       slot register D pins and each other stage took about 400.
     - minor
     - Clock the slot gates and their copies 20 ps ahead with the partitions,
       since they capture only from the partitions, and keep the offset for the
       flit inputs. Section 12.3 states the offset and its reason.
     - Hold at FF at the slot registers' D pins after global routing.
   * - APB clock mux in test mode
     - In shift and capture the APB registers take the top group clock through
       the mux's leg, which has a chain of its own (``clkbuf_top_apb``) but is
       not one of the balanced units. Hold repair after the tree runs on the
       functional constraints with ``test_mode`` held low, where the APB
       registers run on ``pclk`` and hold is cut between ``pclk`` and ``clk``,
       so the scan paths between APB registers and their core neighbours in the
       top segments are neither balanced nor repaired. In top run 30 the APB
       registers saw the top group clock at 558.6 to 609.7 ps in capture
       against the group's 578.1 ps, and no record of top runs 28 to 36 gives
       shift timing. The last figure, the flat timing of top run 18, misses
       shift hold at FF by 146.0 ps, with the worst hold paths at the APB
       registers. If the mux's B1 pin is not on the top group net, the step is
       skipped without a message.
     - major
     - Make the mux leg a unit of the region balance, measured with
       ``test_mode`` high, and repair hold on the APB registers' scan paths in
       a session with the shift constraints at FF. The skip stops the stage
       with an error.
     - Shift timing at FF after the tree and after global routing of the next
       top run, ``make flat-timing`` in shift, ``make scan-shift``.
   * - Staggered shift clocks
     - The five shift clocks are still generated on the group gates' outputs,
       and the balance buffers stand after those pins, so the pins on which the
       shift constraints create them are unchanged. The gates open in core
       cycles 0 to 4 as before, and no copy, chain or region joins two groups.
       With the partitions 20 ps ahead, the crossing from the top segment into
       ``u_port3`` gains 20 ps of its 1 ns hold margin.
     - none
     - None needed.
     - Shift hold at FF at each crossing in sign-off timing, ``make
       scan-shift`` through every chain on the final netlist.
   * - Hold buffer share
     - Top run 36 ends at 3,366 hold buffers, 4.00% of the top's cell area,
       within the specification's 8%. The tree stage's cap
       (``hold_buffer_percent``, 15) counts instances, not area, and
       ``report_hold_share`` in ``flow/hold.tcl`` prints "(under 8%)" beside
       any share.
     - minor
     - The line compares the share with 8% and the stage fails above it.
     - ``make targets`` (hold buffer area) on the final database.
   * - Port skew and clock slew
     - Sign-off's clocks check was last read on top run 18, with port skew of
       82.9 ps against 50 ps at ``fab_c0_route[14]`` and clock slew of 218 ps
       against 60 ps at TT at APB register clock pins. The fabric output
       registers now stand along the 440 um band in several regions of at most
       120 um, whose mean arrivals ended up to 25.7 ps apart in top run 36, and
       the partitions' port registers stand 20 ps off the top's mean by design.
       Neither figure has been read on the new structure.
     - minor
     - Read both on the next routed top run. If port skew misses at the fabric
       pins again, the band's output registers are balanced as one unit.
     - Sign-off's clocks check on the next routed top.
   * - Specification and comments
     - Section 12.3 describes the five gates, chains at most 130 um apart and
       the controller's delay chain. It does not describe the buffers at the
       pin and among the gates, the five-finger gates, the wide rule and its
       exception at the partition pins, the regions, the slot chains, the slot
       bit copies and their clusters, the APB leg, the reset registers' delay
       chains or the partitions' offset. Section 8.1 names
       ``ICGx1_ASAP7_75t_R`` for every functional gate, while the tree stage
       makes the slot gates and their copies SLVT. In
       ``flow/ozieri_tl/setup.tcl`` the comment on ``tree_hold_target`` says
       that the top repairs no hold after the tree, while ``tree_repair`` holds
       setup and hold.
     - minor
     - Section 12.3 gives the top's clock path from pin to register in a table,
       with each stage's rule and figure, and the offsets with their reasons.
       Section 8.1 names the flavour that the tree stage uses. The stale
       comment is corrected.
     - Reading of sections 8.1 and 12.3 against ``flow/ozieri_tl/clock.tcl``.


6 Credit Changes
================

Three later changes to the credits were reviewed in the same way as the
architecture: fabric credits lent against the waiting TLPs that each port
reports on ``disp_need_*``, fixed class header caps from ``cfg_hdr_cap``, and
the credit return path with fewer register stages. They were reviewed against
the specification and the RTL that implements them, and the faults found are
entered below.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 24 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Ahead credit after a pick
     - Port 0 holds its ahead credit for non-posted TLPs, and plenty of fabric
       credits are spare. A read A is picked with that credit. The top counts
       the credit as held until A's first beat reaches ``fab_arb``, four edges
       after the pick, and lends the next ahead credit only after that, so it
       reaches the window seven cycles after the pick. A read B in the next
       flit enters the window after A has left it. The window is empty, but
       the port holds no credit, and the first rule lends none because the top
       sees one TLP waiting and one credit held. B is picked three cycles late.
       In a testbench run A takes 12 cycles and B 15, and a second read in the
       same beat as A takes 19 against 12. The same holds for every class and
       port. This contradicts section 7.2 of the Design Specification, which
       says that a TLP entering an empty window is picked at once, and it
       leaves one cycle of the 16-cycle target on the bench's measure.
     - minor
     - The second rule of section 7.2 of the Design Specification lends an
       enabled port up to two credits of a class ahead of its traffic, but
       only while at least two are spare, so the last spare credit stays for
       ports that wait. The second read is picked with the port's second
       credit. Section 13 gives the latencies measured, 13 and 16 cycles for a
       second read in the same flit and 12 for one in the next. The lending
       model checks that a credit of each class is always spare, returning or
       held for a TLP, and finds no deadlock.
     - ``+test=directed`` (two reads at port 0 in one flit and in the next,
       the first early and late in its flit, each within 16 cycles),
       ``+test=ring`` (scarce fabric credits with idle and disabled ports),
       and the lending model of ``make model``.
   * - Loops in the flow-control figures
     - Section 15.1 of the Design Specification counts up to four further
       beats until the record of a 272-byte TLP is complete. Beats carry 16,
       16, 16 and 11 TLP DW, so four beats carry 59 DW and a 68-DW write with
       fewer than 9 DW in its first beat spans six beats. A write that starts
       at DW 8 of beat 0 ends in beat 1 of the next flit, five beats later.
       Its loop is 61 cycles, not 60, and the longest posted partner loop is
       72 cycles, not 73. The same 57-cycle header loop is applied to reads and
       completions, which span at most two and four beats, so their loops are
       at most 54 and 57 cycles and their longest partner loops 79 and 76
       cycles, not 76 and 75. At the mean start position a 272-byte write
       spans 4.54 further beats, so the posted stream runs at about 91.4% of
       the link rate. The measured 92.2% and the 56-cycle statement stand.
     - minor
     - Section 15.1 derives the loop of each class from the beats that its
       TLPs can span (61, 54 and 57 cycles) and corrects the table (longest
       partner loops 72, 79 and 76 cycles) and the data credits needed (137
       posted and 64 completion). Section 14 gives the posted stream at about
       91.4% from the mean loop of 60.5 cycles. The measured figures are
       unchanged.
     - Design Specification, sections 14 and 15.1. The measured 92.2% comes
       from ``+test=rate`` with ``+posted_stream``.
   * - Shortest partner loop
     - The staging bound of section 15.2 of the Design Specification holds
       because a new burst cannot follow sooner than the 48-cycle loop, but
       section 4.1 of the Integration Notes asks only for a partner that uses a
       limit within 48 cycles and gives no lower bound. One macro holds 64
       stored TLPs that wait for withheld fabric credits, so one header is
       written a cycle. A burst of 30 short TLPs leaves about 25 records
       waiting. Header grants resume one a cycle, and a partner with a loop of
       a few cycles returns each as an 8-DW header, so the queue stays near 25
       records while every 3-DW header that leaves is replaced by an 8-DW one.
       After about 18 such cycles the waiting header DWs exceed the 160 DW of
       the ring, and ``hs_hdr_ring`` loses headers whose credits were used
       legally.
     - minor
     - Section 15.2 of the Design Specification derives the bound with the
       records that freed credits bring back while a burst waits. The record
       queue holds for a partner loop of at least 1 cycle and the ring for at
       least 6 cycles (160 DW, against 168 DW at 5 cycles). Section 4.1 of the
       Integration Notes states the 6 cycles as a rule for the link partner.
     - Design Specification, section 15.2, and Integration Notes, section 4.1.
       No bench run uses a partner loop below 48 cycles.
