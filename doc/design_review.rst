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
       ``fab_arb``.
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
