.. ---------------------------------------------------------------------------
.. rx_port_33_bounded_gates.rst
.. Partition on the committed RTL with bounded gate groups
.. ---------------------------------------------------------------------------

=========================================================
rx_port run 33: committed RTL, bounded gate copy groups
=========================================================

1. Result
=========

Run 33 took the partition from synthesis through the ECO, fill and GDS
with the RTL and flow of ``4541522``. Its RTL is the first partition build
with the check-arming flag of the functional assertions, and its tree
bounds each clock gate copy's group to 30 um as well as to 16 registers
(``22cf6f7``). The ECO's router left no violation, and the ECO's extracted
timing misses setup by 0.7 ps and meets hold by 3.9 ps. The slowest
register clock pins at SS fell from 101.8 ps in run 32 to 65.9 ps.

Flow commits after ``4541522`` change the top alone: the placement step
option is set only for the top (``dff941e``), and the fence joins
(``2b425fe``) find no group in the partition, which has no fence. A
rebuild from them repeats the stages, since their scripts changed.

The following table compares the run with run 32.

=====================================  ===================  ===================
Figure                                 Run 32               Run 33
=====================================  ===================  ===================
Cells, flops at synthesis              117,283, 31,329      117,110, 31,329
Placement setup, TNS (ideal clocks)    -22.8 ps, -0.18 ns   -23.5 ps, -1.78 ns
Named loops at placement               +82.8, +79.2,        +65.1, +35.8,
                                       +216.8               +232.3
Gate copies after the split            1,358                1,889
Tree setup and hold (estimates)        -0.9 ps, +4.8 ps     -0.8 ps, +0.9 ps
Hold buffers and delay cells, tree     6.05%                6.03%
Global route overflow, wire            0, 1,656,788 um      0, 1,616,700 um
Global route setup, hold               -0.5 ps, -21.7 ps    -2.9 ps, -5.2 ps
Router passes 0 to 3                   51,086 to 154        50,520 to 219
Router time, peak memory               1 h 24 min, 47.3 GB  2 h 8 min, 45.2 GB
Routed, extracted setup, hold          -20.5 ps, -22.6 ps   -24.4 ps, -1.8 ps
ECO router violations                  0                    0
ECO setup, hold (extracted)            -5.3 ps, +2.7 ps     -0.7 ps, +3.9 ps
Slowest register clock pin at SS       101.8 ps             65.9 ps
Cell area, utilization                 28,641 um2, 54%      28,789 um2, 55%
=====================================  ===================  ===================

The named loops are the window pick, the pool check and the bank read,
the last an estimate.

2. Stages
=========

The router's passes on the route stage gave 50,520, 9,429, 6,668 and 219
violations. The router ran beside the top's runs 40 to 42 and the
sign-off runs of run 32, and the machine swapped about 20 GB, so its time
is not comparable with run 32's. The 219 left are 103 end-of-line
keep-out, 47 metal spacing, 27 shorts, 23 rechecks, 15 end-of-line
spacing, 3 cut spacing table and 1 cut short.

Before the ECO, setup missed by 24.4 ps at window registers
(``u_order_window.p_head_np_ahead``) and header ring entries, and hold by
1.8 ps at a scan input. The ECO resized 29 cells, added 42 hold buffers
and 11 other cells, and rerouted 188 nets. Its first detailed route
stopped with::

   [ERROR DRT-1231] Pin u_dispatch.g_hdr\[1\].hdr_q\[43\]$_DFF_P_/SE does not have access point

and the stage cleared that net's wires and routed again, as it does for
this error: 3,149, 334, 189, 16, 3, 2, 2 and 0 violations in 57 minutes.

3. Clock slew
=============

The ten slowest register clock pins at SS are now behind window place
gates and header queue gates of 16 registers each, at 64.1 to 65.9 ps::

   eco: clock slew: 65.9 ps at u_order_window.u_queue_cpl.g_place[44].place_data[50]$_DFF_P_/CLK,
        driven by u_order_window.u_queue_cpl.g_place[44].u_gate.u_icg_6/GCLK (ICGx5_ASAP7_75t_SL), 16 loads

In run 32 they stood at 92 to 102 ps behind window entry gates and the
dispatch output gate, whose groups spread up to 67 um.

4. Sign-off
===========

Sign-off ran on run 33's final database and GDS in four partial runs at
``36d8a53``. The following table gives what had ended at landing.

=====================================  ==========================================================
Check                                  Run 33
=====================================  ==========================================================
DRC                                    pass, 115 of 572 windows, 45,786 markers in 14 stock rules
LVS                                    pass
Placement, macros, grid, routing       pass
Power, fabric workload                 103.1 mW
IR drop, VDD and VSS                   0.341% and 0.323% (pass, 0.5%)
Electrical, corners, parasitics        pass
Setup at SS, func and capture          -0.7 ps at ``u_order_window.p_head[53]``, one endpoint
Output setup                           met
Hold                                   +3.9 ps (met)
=====================================  ==========================================================

The one setup miss runs from ``u_order_window.u_queue_p.second_ptr[0]`` to
``p_head[53]``. The clocks run had not ended when the session ended, so
clock slew at TT is not yet judged on run 33. The sdc,
constrained and exceptions checks were not run on run 33.
