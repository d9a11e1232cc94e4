.. ---------------------------------------------------------------------------
.. rx_port_11_paths_after_reset_tree.rst
.. Window counts, header ring and lane writes placed
.. ---------------------------------------------------------------------------

=====================================================
rx_port run 11: the paths that the reset tree exposed
=====================================================

1. Cause
========

Run 10 closed the port paths and left five groups between -51 and -27 ps.
The window caps counted the pick in the same cycle, so the counts and the
cap flags ended the pick loop (-51.1 ps). The header ring added the start
column of the second header and compared it against every column between
its registers and the header fields (``arr_class``, -50.5 ps). A lane's
write enable came from the rank count of the arriving cells, which settles
after the lane bits (row queue, -41.5 ps). The credit return fields loaded
on ``disp_ready`` (-26.9 ps).

2. Fix
======

The window counts a pick a cycle late, so a count is at most one high for a
cycle and an entry can be held back by a cycle, but never admitted past a
cap. The header ring registers both start columns and the eight fold
selects of each header with its columns. A lane writes when a cell waits
for it or any kept cell arrives for it, and the refill position of the row
queue selects between two compares made from registers. The credit return
fields follow the output beat in every cycle and are qualified by
``rel_valid`` alone. The start reachability of ``tlp_scan`` is built in
doubling blocks, which Yosys ``equiv_induct`` proved equal to the quarter
chains (and showed unequal for a version one level short).

3. Result
=========

Synthesis gave 126,313 cells with 33,908 flip-flops.

::

   worst slack max -80.0
   tns max -26991.0
   Design area 28537 um^2 50% utilization.

Every path that was changed gained, and the window loop closed. The table
gives the worst endpoint of each group in both runs.

=======================================================  ========  =========
Path                                                     Run 10    Run 11
=======================================================  ========  =========
Window pick and update (named loop)                      -51.1     +1.8
Window counts and cap flags                              -51.1     +54.9
Header ring to ``arr_class``                             -50.5     +163.8
Header ring to ``arr_id``                                -39.9     +130.7
Lane row queues                                          -41.5     -13.3
``disp_ready`` to the credit return fields               -26.9     +45.0
``u_tlp_extract.scan_reach``                             +13.7     +19.5
Pool check (named loop)                                  -3.9      +47.4
Bank read (named loop, estimate)                         +326.0    +339.9
=======================================================  ========  =========

The worst slack moved to the banks' write data. Repair started from
-204.3 ps there and stopped at -77.0 ps, where run 10 had started from
-263.2 ps and brought the same paths to -19.8 ps. The
write data select of a new cell waited for the rank chain of the arriving
cells, from ``cell_valid`` through ``ds_lane_assign``. The worst endpoints
were the following.

=====================================================  ======  =========
Endpoint group                                         Slack   Endpoints
=====================================================  ======  =========
``u_data_store`` bank ``wdata_in``, lane 2             -80.0   255
Chain table clock gate enables                         -59.9   319
``hdr_count`` (``tlp_extract`` output)                 -59.3   5
``u_order_window.p_head_cpl_ahead``                    -50.0   1
``cell_data`` (``tlp_extract`` output)                 -48.1   322
``pick_dw_len`` (window pick register)                 -45.3   7
``pick_class``                                         -43.8   2
``u_order_window.p_head_wait_cpl``                     -42.4   2
``pick_slot``                                          -42.4   7
``hdr_rank`` (``tlp_extract`` output)                  -35.1   10
=====================================================  ======  =========

``disp_ready`` now ends worst at ``dispatch_idle`` (-27.5 ps).

4. Not checked
==============

The bench ran all its tests with the same two failures of the known credit
defect. The header ring and lane changes were checked by the bench only. No
clock tree, hold or routing was run.
