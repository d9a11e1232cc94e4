.. ---------------------------------------------------------------------------
.. rx_port_32_credit_fixes.rst
.. Partition rebuilt on the mended credit RTL
.. ---------------------------------------------------------------------------

=================================================
rx_port run 32: rebuild on the mended credit RTL
=================================================

1. Result
=========

Run 32 took the partition from synthesis through the ECO on a new machine,
with the RTL and flow of ``475e43a``. The RTL carries the partition's part of
the credit fixes: the window's counts of waiting TLPs for the top's lending
(``disp_need_p``, ``_np``, ``_cpl``), the fixed class header caps and the credit
return path with fewer register stages. The constraints give ``disp_ready`` an
input delay of 480 ps (was 630), and the floorplan keeps signal pins 1 um
clear of the clock pin. The ECO's router left no violation, and the ECO's own
extracted timing misses setup by 5.3 ps at one data bank input and meets hold.
Sign-off was not run on this database.

The following table compares the run with runs 30 and 31, the last rebuild
and its ECO.

=====================================  ===================  ===================
Figure                                 Runs 30 and 31       Run 32
=====================================  ===================  ===================
Cells, flops at synthesis              115,714, 31,354      117,283, 31,329
Placement setup (ideal clocks)         -26.6 ps, -0.71 ns   -22.8 ps, -0.18 ns
Named loops at placement               not recorded         +82.8, +79.2, +216.8
Tree setup and hold (estimates)        not recorded         -0.9 ps, +4.8 ps
Hold buffers and delay cells, tree     6.37%                6.05%
Global route overflow, wire            0, not recorded      0, 1,656,788 um
Global route setup, hold               -12.7 ps, -1.5 ps    -0.5 ps, -21.7 ps
Router passes 0 to 3                   50,592 to 171        51,086 to 154
Router time, peak memory               3 h 5 min, 47.8 GB   1 h 24 min, 47.3 GB
Routed, extracted setup, hold          -22.2 ps, -5.1 ps    -20.5 ps, -22.6 ps
ECO router violations                  2                    0
ECO setup, TNS (extracted)             -6.1 ps, -0.04 ns    -5.3 ps, -7.4 ps
ECO hold at FF, scan controls free     +5.9 ps              +2.7 ps, 0 endpoints
ECO pins over the slew limit           0                    0
=====================================  ===================  ===================

The named loops are the window pick, the pool check and the bank read, the
last an estimate. The pool check rose from +40.8 ps in run 15 to +79.2 ps,
although the pool now grants from this cycle's arrivals.

2. Stages
=========

Global placement, the tree and global routing ran as in run 30. The worst
paths at global route are header ring entries (-0.5 ps), and the
``disp_ready`` paths of run 31 no longer appear with the new budget. Hold at
global route misses by 21.7 ps at scan inputs, which the ECO mends. The
router's passes gave the following counts::

   pass 0   51,086 violations   26 min 35 s   peak 46.1 GB
   pass 1    9,499              28 min 59 s   peak 47.3 GB
   pass 2    7,031              19 min 02 s
   pass 3      154               9 min 24 s

The 154 are 73 end-of-line keep-out, 25 metal spacing, 24 rechecks, 20
shorts, 10 end-of-line spacing and 2 cut spacing table. The ECO added 182
cells (5 slew buffers on one net of 65 loads, hold buffers), resized 39, and
its router passes left 2,857, 274, 148, 13, 1, 1 and 0 violations in 59
minutes. The top's flow of top run 39 ran beside the route and ECO stages.

3. Clock slew
=============

The ECO stage now lists the ten slowest register clock pins at SS. On the
routed database they are all behind ICGx5 gate copies with 14 to 16
registers::

   eco: clock slew: 101.8 ps at u_order_window.u_entries.cells[76]$_DFF_P_/CLK,
        driven by u_order_window.u_entries.g_entry[15].u_gate.u_icg_3/GCLK (ICGx5_ASAP7_75t_SL), 14 loads
   eco: clock slew: 93.0 ps at u_dispatch.out_beat[0]$_DFF_P_/CLK,
        driven by u_dispatch.u_out_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL), 16 loads

Sign-off holds clock slew to 60 ps at TT, and run 31 missed it at 47 output
register pins behind the dispatch output gate. On a placement of the
previous RTL, the gate groups that ``split_clock_gates`` cut by count alone
spread up to 67 um, the widest of them at the window entry gates. The tree
stage now also bounds each group to 30 um (``22cf6f7``). That change came
after run 32's tree, so run 32 does not show its effect, and it has not yet
been routed. A trial of it on the previous RTL gave 1,919 gate copies against
1,358 and a hold share of 6.00% after the tree.

4. Sign-off
===========

Sign-off ran on run 32's final database and GDS in three partial runs
(``--only drc,lvs``; ``--only placement,macros,grid,routing,antenna,power,ir``;
``--only slack,electrical,corners,parasitics,sdc,constrained,exceptions``)
at ``4541522``. The following table gives their results.

=====================================  ==========================================================
Check                                  Run 32
=====================================  ==========================================================
DRC                                    pass, 115 of 572 windows, 46,319 markers in 14 stock rules
LVS                                    pass, 0 shorts, 0 of 138,419 nets open
Placement, macros, grid, routing       pass
Power, fabric workload                 102.1 mW
IR drop, VDD and VSS                   0.345% and 0.362% (pass, 0.5%)
Electrical, corners, parasitics        pass
SDC, constrained, exceptions           pass
Setup, func and capture at SS          -5.3 ps, 7 data bank inputs (``wdata_in``)
Output setup, func and capture at SS   -7.7 ps, 5 ``disp_data`` outputs
Hold                                   +0.6 ps (met)
=====================================  ==========================================================

The worst output path leaves ``disp_data[291]``, whose clock comes through the
dispatch output gate at 88 ps of slew with 16 loads, the gate that the
bounded groups of ``22cf6f7`` split further. The bank inputs miss through
the lane select of ``u_data_store`` at the typical-only macro view. The
clocks check was not run. The RTL at ``d49c31e`` and later
adds the check-arming flag of the functional assertions in the partition,
which synthesis removes, but the synthesized netlist is then mapped
differently (115,671 against 115,714 cells on the earlier RTL), so a
rebuild of the committed RTL does not repeat run 32 exactly.
