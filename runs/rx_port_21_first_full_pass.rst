.. ---------------------------------------------------------------------------
.. rx_port_21_first_full_pass.rst
.. First routed partition, GDS and sign-off run
.. ---------------------------------------------------------------------------

==============================================================
rx_port run 21: first routed partition and sign-off run
==============================================================

1. Result
=========

Run 21 rebuilt the partition from synthesis on a new machine with the flow
of ``70db582`` (RTL of ``8a6393e``) and took it, for the first time, through
detailed routing, fill and GDS to a whole ``signoff run``. The detailed
router ran two passes on eight threads in 77 minutes and left 11,474
violations, so the layout is not clean. This pass was meant to give every
check a first figure, and the route was cut to fit one session.

Three changes made this possible. Pin access runs once, in the route
stage, instead of ahead of global routing as well, which takes the global
route stage from 70 to 26 minutes. The router runs on eight threads, since
its memory hardly depends on the thread count (run 20). The route stage
stops after ``detailed_route_passes`` passes, two for this pass, and the
ECO stage is off, since its own detailed route on a layout with this many
violations would take about as long as the route stage.

The stages' own reports, with setup at SS and hold at FF, both corners
loaded, are estimates before extraction::

   place   worst slack max -25.2   tns max -1297.6
   grt     worst slack max -24.1   worst slack min -60.7
           tns max -609.6          tns min -36932.5
   eco     worst slack max -53.7   worst slack min -57.2   (route.odb, extracted)
           tns max -2343.5         tns min -32766.7
           1319 hold endpoints fail with the scan controls free

=================================  ==================  ==================
Figure                             Run 20              Run 21
=================================  ==================  ==================
Placed setup (WNS, TNS)            -25.2 ps, -1.30 ns  -25.2 ps, -1.30 ns
Global-route overflow              0                   0
Global-route wire length           1,639,753 um        1,630,200 um
Setup at global route              -22.7 ps, -1.00 ns  -24.1 ps, -0.61 ns
Hold at global route               -54.1 ps, -34.3 ns  -60.7 ps, -36.9 ns
Detailed route                     stopped in pass 2   two passes
Violations after pass 1            58,212              58,540
Violations after pass 2            not reached         11,474
Routed wire length, vias           not reached         1,327,874 um, 1,828,333
Router peak memory                 47.5 GB             52.2 GB with swap
Cell area, utilization (final)     not reached         30,104 um2, 53%
=================================  ==================  ==================

The violations after the second pass, by kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   Corner Spacing       0      1      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    287      0     83      0      6
   EOL                  0    851      0    193      0    116      0     10      0
   Metal Spacing      158    219      0   1645      0    124      0      9      0
   Recheck             13    777      0    510      0     55      0      0      0
   Short                0    493     10    354      2    150      0      8      0
   eolKeepOut           0   4155      0    661      0    545      0     39      0

2. Runtime
==========

The machine was shared with the top's runs from global routing on.

=========================  ==========
Step                       Time
=========================  ==========
Synthesis                  3 min
Floorplan and power grid   3 min
Placement with repair      20 min
Tree with repair           16 min
Global route stage         26 min
Pin access (route stage)   12 min
Router, pass 1             34 min
Router, pass 2             43 min
ECO stage (extraction)     5 min
Final stage                9 min
GDS                        5 min
=========================  ==========

3. Flow faults found
====================

The final stage had never run on the partition. Its fill stopped at once::

   [ERROR DPL-0050] No fillers found for RVTN.

The placer fills a gap only with fillers of its neighbours' implant, so the
stage now offers the fillers of every flavour. Its routed timing report
then read the port budgets against ideal clocks (-333.8 ps at
``disp_hdr[132]``), since ``::clock_tree_built`` was not set before the
SDC was read. That is fixed for the next run, and the figures of section 4
are sign-off's. The ECO stage copied ``route.odb`` with its date, so make
took ``eco.odb`` for stale and started the ECO and the final stage again.
The copy is now dated when it is made.

4. Sign-off
===========

``signoff run signoff/rx_port.toml`` ran on run 21's final database and
GDS. These are its verdicts, with the run's own lines for the misses::

   PASS  lock, structure, design, bench, coverage, equiv, mutants, rtl,
         crossings, grid, power, placement, macros, parasitics, corners
   OPEN  size    fail cells: 1.1494e+05 cells (at most 78000), buffers and ties aside
   FAIL  lvs     fail shorts: 481 shorts: disp_data[227] to disp_data[255], ...
   FAIL  drc     M4.AUX.3 53, M4.S.1 56, M4.S.2 94, M5.S.2 4, V4.S.1-2-3 21
                 note: the deck ran on 125 of the die's 621 windows
   FAIL  gatesim 0 of 24 items passed (fab_arb assertions, see below)
   FAIL  electrical  slew/func/SS: 57 pins over; worst u_tlp_extract.scan_pay_start[69]/D
                 0.4671 ns (at most 0.32); port_buffers: 24 ports meet logic with no buffer
   OPEN  slack   setup/func/SS: -0.053693 ns, second_ptr[0] to u_order_window.p_head[5]
                 hold/func/FF: -0.053508 ns, rst_n to pin_rst_n_q; 1317 of 70895 endpoints miss
                 hold/capture/SS: -0.06396 ns, scan_en to sts_malformed[9]/SE
   FAIL  ir      drop/VDD: 0.72333 % (at most 0.5), 4.56 mV at
                 u_data_store.g_lane[3].u_lane.u_bank_low.u_macro (198.742, 194.064)

The shorts and the DRC markers are what the two router passes left. The
setup and hold misses are close to the global route's, and the ECO stage
that is to mend them did not run. The drop peaks at a data bank in the
partition's south-east corner, against the 0.5% share of the partition.

Every gate-level run failed on one of two assertions of the arbiter,
which the partition's bench holds as RTL. From a random start the core
reset synchronizer can read released at the first clock edge while the
arbiter's state is still random, and in the shift test the partitions'
scan data reaches the arbiter's inputs. The bench now turns the design's
assertions on after four APB cycles of reset and off before test mode
(``ca6c6b7``). A run of design, bench and gatesim with that bench passes
design and bench, and 23 of the 24 gatesim items. The shift test on the
final netlist still fails::

   BENCH FAIL [cycle 960] u_port0 outputs changed on an edge where its group must not fire

Cycle 960 lies in the test's last phase, with rst_n low in test mode,
where no group may fire. On the synthesized netlist the partition's
registers hold functional values there, so a stray pulse would not show
on its outputs. The cause was not found. The shift workload of the power
and drop checks is this test, so the partition has no shift-mode power or
drop figure.

The run's timing audit and its last checks (routing, clocks, sdc,
constrained, exceptions, levels, goals, record) were still running when
this record was written.

5. Not checked
==============

The ECO stage was not run, so hold is as the tree stage's repair left it.
How many passes the router needs to finish clean, and how long they take,
is not known. The DRC deck ran on 125 of 621 windows, as sign-off draws
them. The partition's timing views for the top were written from this
run's tree stage, not from its final database.
