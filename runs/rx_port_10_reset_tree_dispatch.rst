.. ---------------------------------------------------------------------------
.. rx_port_10_reset_tree_dispatch.rst
.. Reset tree, dispatch issue and read rows placed
.. ---------------------------------------------------------------------------

===============================================
rx_port run 10: reset tree and registered issue
===============================================

1. Cause
========

Run 9 failed by -328.7 ps on three paths that start at a port or at the
dispatch slot multiplexer. ``rst_n``, with 520 ps left inside the
partition, reached every synchronously reset flop through a chain of about
24 buffers. ``disp_ready``, with 370 ps left, entered the dispatch issue
decision and so reached the banks' read enables, the held-row maps and the
cell counters. The row of a first beat came from the picked-TLP slots
through ``tlp_rd`` and then through the 128-way chain lookup into
``cur_row`` (-148.9 ps).

2. Fix
======

``rst_n`` is registered next to its pin and once more for each of the
eight units, and each unit takes its reset from its own copy. The copies
are kept apart with a keep attribute, and synthesis kept all of them.
``fc_ready`` and ``disp_valid`` are gated by the first stage, so both still
fall one edge after the partition ``rst_n``. ``credit_pool`` raises
``fc_ready`` one edge after its own release, so the ready output still
rises at edge 6 of the release table.

``dispatch`` issues a beat only when the output register and two skid
entries can hold it even if the top takes nothing. The issue, the read
enables and the row state then depend on registers only, and
``disp_ready`` reaches the output and skid loads alone. The row of the next
read in each lane is a register. Between TLPs it follows the oldest picked
TLP, or the pick itself when that is written in the same cycle.

3. Result
=========

Synthesis gave 126,155 cells with 33,888 flip-flops. The run took 61
minutes from synthesis to the report on a shared machine.

::

   worst slack max -51.1
   tns max -9149.7
   Design area 28550 um^2 50% utilization.

The table compares the paths that run 9 reported.

=======================================================  ========  =========
Path                                                     Run 9     Run 10
=======================================================  ========  =========
``rst_n`` to the unit flops                              -328.7    +449.9
``disp_ready``, worst endpoint                           -327.6    -26.9
Row of the next read (``rd_row``)                        -148.9    -19.6
Window pick and update                                   -42.2     -51.1
``u_tlp_extract.scan_reach``                             -53.0     +13.7
Pool check                                               +47.6     -3.9
Bank read (estimate)                                     +354.7    +326.0
=======================================================  ========  =========

The ``rst_n`` figure is the path to the first stage, and the worst
``disp_ready`` path now ends at the credit return fields (``rel_cells``).
The row registers are no longer reached through the slot multiplexer and
the chain lookup in series. Their worst path runs from the output valid
flop through the issue decision to the row select.
The worst endpoints were the following.

===================================================  ======
Endpoint                                             Slack
===================================================  ======
``u_order_window.u_entries.count_np_cpl[0]``         -51.1
``arr_class[0]`` (from the header ring)              -50.5
``u_data_store.g_lane[1].u_lane.queue[1]``           -41.5
``arr_id[11]`` and 15 more bits of ``arr_id``        -39.9
``u_data_store.g_lane[1].u_lane.queue[5]``           -38.1
Chain table clock gate enables, lane 1               -36.5
``u_order_window.space_np``                          -36.0
``cell_data`` (``tlp_extract`` output)               -33.9
``u_order_window.u_entries.blocker[788]``            -33.9
``u_order_window.space_cpl``                         -29.8
===================================================  ======

4. Not checked
==============

The bench ran all its tests, with the same two failures of the known
credit defect (malformed and apb_reset). No clock tree, hold or routing
was run, so all slacks use ideal clocks and placement wire estimates.
