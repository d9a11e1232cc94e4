.. ---------------------------------------------------------------------------
.. rx_port_20_detailed_route_threads.rst
.. Rebuild from synthesis and detailed routing on fewer threads
.. ---------------------------------------------------------------------------

================================================================
rx_port run 20: rebuild and detailed routing on four threads
================================================================

1. Result
=========

Run 20 rebuilt the partition from synthesis on a new machine with the
committed flow of ``67d1576`` (RTL of ``8a6393e``), since no earlier
database was left. It reached global routing without overflow and with
slack close to run 19's, and its detailed route ran on four threads within
the machine's memory. Its first pass ended after two hours with 58,212
violations, most of them end-of-line keep-outs on M2, and the second pass
was running when the work landed, so there is still no routed database.

The stages' own reports, with setup at SS and hold at FF, both corners
loaded, are estimates before extraction::

   place   worst slack max -25.2   tns max -1297.6
   cts     worst slack max -11.6   worst slack min -42.9
   grt     worst slack max -22.7   worst slack min -54.1
           tns max -1003.4         tns min -34329.8

=================================  ==================  ==================
Figure                             Run 19              Run 20
=================================  ==================  ==================
Placed setup (WNS, TNS)            run 15: -11.7 ps    -25.2 ps, -1.30 ns
Global-route overflow              0                   0
Wire length                        1,633,369 um        1,639,753 um
Setup at global route              -14.4 ps, -0.41 ns  -22.7 ps, -1.00 ns
Hold at global route               -55.0 ps, -36.0 ns  -54.1 ps, -34.3 ns
Cell area, utilization             30,091 um2, 53%     30,107 um2, 53%
Detailed route                     stopped, memory     first pass ended
Violations after the first pass    not reached         58,212
First-pass wire length, vias       not reached         1,333,537 um, 1,863,543
Router peak memory                 58 GB with swap     47.5 GB
=================================  ==================  ==================

The netlist is the same as run 15's (126,222 cells), but placement came
out 13.5 ps worse than run 15's. The worst setup endpoints at global route
are the dispatch unit's clock gate enables behind ``disp_ready``
(-22.7 ps at ``u_dispatch.u_out_gate.u_icg_18/ENA``) and the window's
blocker registers (-10 ps). The worst hold endpoints are again the flit
and reset input registers (``pin_rst_n_q`` at -54.1 ps, ``beat_data`` at
about -48 ps), which the new ECO stage is meant to mend.

2. Memory of the detailed router
================================

Two probes took run 20's tree through pin access and global routing
without repair and then into the detailed router on four threads, one
with the C library's allocator and one with jemalloc. Both grew at the
same rate (13.9 and 14.4 GB after nine minutes), so the growth is held
data, not allocator fragmentation. The probe with the C library's
allocator stopped growing at 34.8 GB and held there for eight minutes
before it was stopped::

   12:34:53 VmRSS: 14584 MB
   12:44:53 VmRSS: 28006 MB
   12:49:53 VmRSS: 34770 MB
   12:54:53 VmRSS: 34775 MB

Run 19's router on eight threads had reached 46 GB with 12 GB in swap.
The route stage now runs pin access alone on eight threads, writes the
access points, and starts the router on four threads with
``-no_pin_access``, so the access points are found only once. In run 20
pin access took 27 minutes and track assignment under 2, and the first
pass went on at about 10% every 7 to 10 minutes::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:07:11, memory = 15312.45 (MB).
       Completing 30% with 12982 violations.
       elapsed time = 00:25:01, memory = 36382.25 (MB).
       Completing 50% with 12982 violations.
       elapsed time = 00:48:16, memory = 40434.41 (MB).
       Completing 100% with 41724 violations.
       elapsed time = 01:59:11, memory = 47469.30 (MB).
   [INFO DRT-0199]   Number of violations = 58212.

Memory was still rising at the end of the first pass, to 47.5 GB (resident
and swap together, while a CI run shared the machine), which is near run
19's figure at the same point on eight threads. Since the growth hardly
depends on the thread count (15.3 GB at 10% on four threads, 16.5 GB on
eight in run 19), more threads with the swap file now on the machine are
the next trial, on an otherwise idle machine.

The violations of the first pass by kind and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    819      0    227      0     20      0
   EOL                  0   2962      0    687      0    348      0     11      0      0
   Metal Spacing      225   1383      0   3272      0    605      0     45      0      0
   Recheck             50   8586      0   6076      0   1525      0    237      0     14
   Short                0   3896    163   1869     63    932     33    106      3     31
   eolKeepOut           0  20016      0   2319      0   1632      0     57      0      0

3. Runtime
==========

The stage times below are from a machine shared with the top's runs and
the probes.

=========================  ==========
Step                       Time
=========================  ==========
Synthesis                  5 min
Floorplan and power grid   9 min
Placement with repair      36 min
Tree with repair           27 min
Global route stage         70 min
Pin access (route stage)   27 min
First pass of the router   119 min
=========================  ==========

4. Not checked
==============

The second pass reached 10% in 9 minutes, about the first pass's pace,
and was at that point when the work landed, so how far the violations
fall and how long the remaining passes take are not known. At four threads
the route does not fit in one session beside the stages before it. No routed
database exists, so the ECO stage, DRC, LVS, extracted timing,
IR drop and the sign-off run of the partition were not reached. Why the
router holds this much memory is not known. Whether eight threads would
have stayed within memory with the swap now on the machine was not tried.
