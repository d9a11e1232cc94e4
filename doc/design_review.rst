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
