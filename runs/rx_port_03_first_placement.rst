.. ---------------------------------------------------------------------------
.. rx_port_03_first_placement.rst
.. First placed timing of the partition
.. ---------------------------------------------------------------------------

===============================================
rx_port run 3: first placed timing of the ports
===============================================

1. Result
=========

The run 1 netlist was placed with the mapper's buffers removed, stitched
into 16 scan chains of 2,219 and 2,220 flops, repaired and legalized. Timing
is at SS in functional mode with 30 ps of setup uncertainty, 5% derates on
cells and wires and 10% on the memories, and ideal clocks. The floorplan
check passed at 48.9% placed utilization (target 54%, reserve 5.2 points).

::

   worst slack max -362.9
   tns max -614756.2

repair_timing took the worst slack from -919 ps to -365 ps and left 4,933
violating endpoints::

       0* | ... | -919.231 |   -33414.2 | -1014918.6 |   5873 | u_hdr_store.g_slots\[1\].u_slots.bitmap\[41\]$_SDFF_PN1_/D
    final | ... | -364.916 |   -30785.2 |  -619501.4 |   4933 | data_used\[8\]$_SDFF_PN0_/D

2. Failing paths
================

The worst paths fall into four groups, which the table lists with the worst
slack of each.

=========================================================  =====  ======
Paths                                                      Cells  Slack
=========================================================  =====  ======
disp_ready (630 ps budget) to the status counters, the     24     -363
slot lists and the banks' read enables
rst_n (480 ps budget) to the slot list bitmaps, through a   26     -353
chain of 24 buffers
u_tlp_extract.u_walk.cont_rest to u_emit.open_hdr, merged  23     -245
Window pick and update: u_entries.credit_ok_cpl to         22     -83
u_entries.count_np
Pool check: u_credit_pool.data_taken to ask_lane           21     +0.2
Bank read: u_bank_high.u_macro to disp_data through the    4      +354
lane rotation
=========================================================  =====  ======

The outputs sts_overflow (-96 ps), sts_idle and scan_out[15] (-21 ps) miss
their 750 ps budget. sts_overflow leaves its register through an inverter,
since SDFH has only QN, and 240 ps of wire and buffers to its pin, because
the partition is now 1.7 times the planned size each way.

3. Decisions
============

The disp_ready grant is used combinationally through the dispatch issue
logic into the read enables of all eight banks and into the release
counters. The 370 ps that the partition keeps behind it cannot hold that
logic, so the dispatch must register disp_ready (or the taken beat) before
it reaches the counters and read enables. The synchronous reset needs a
register stage per unit so that the rst_n tree starts inside the partition.
The extract walk and the window loop need one pipeline stage or fewer
levels each. These go to the RTL owners; the flow keeps the budgets.
