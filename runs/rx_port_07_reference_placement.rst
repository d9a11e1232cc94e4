.. ---------------------------------------------------------------------------
.. rx_port_07_reference_placement.rst
.. Placed timing and the three named loops
.. ---------------------------------------------------------------------------

================================================
rx_port run 7: reference placement and its loops
================================================

1. Result
=========

The netlist had 142,230 cells with 35,766 flip-flops, 214 clock gates and
ten memories. The outline came out 226.746 by 272.160 um of core in a die of
228.906 by 274.320 um. Placement removed 14,599 mapper buffers, stitched 16
chains of 2,235 and 2,236 flops, repaired and legalized, in 52 minutes on a
loaded machine. The floorplan check passed at 49.71% placed utilization and
55.82% projected after the tree, and the early sign-off run passed its sdc,
constrained and exceptions checks in all three modes.

::

   worst slack max -327.6
   tns max -372840.7
   Design area 30678 um^2 50% utilization.

2. Named loops
==============

The three loops that the plan names were reported by their registers. The
table gives the worst path of each at SS with ideal clocks. The bank read
rests on the memories' typical view with a 10% derate, so its slack is an
estimate.

============================  ==================================================  ======
Loop                          Worst path                                          Slack
============================  ==================================================  ======
Window pick and update        u_order_window.u_entries.blocker[800] to            -49.7
                              u_entries.count_np_cpl[2]
Pool check                    u_credit_pool.u_intake.drop_counted_class[0] to     +9.8
                              u_credit_pool.data_freed[49]
512-bit bank read and mux     u_bank_low.u_macro (lane 2) rdata_out[3] to         +352.3
                              disp_data[387]
============================  ==================================================  ======

3. Other failing paths
======================

The worst paths outside the loops come from the ports and from the
dispatch's row chain. The table gives the worst of each group.

==================================================================  ======
Path                                                                Slack
==================================================================  ======
disp_ready (630 ps budget) to data_used[7]                          -327.6
rst_n (480 ps budget) to u_tlp_extract.u_walk.cont_rest[7]          -312.2
disp_ready to the banks' ren_in (u_data_store.g_lane[1])            -201.3
u_dispatch.tlp_rd[0] to u_dispatch.cur_row[14], 22 cells            -148.9
disp_hdr[81] output (750 ps budget)                                 -7.5
==================================================================  ======

The table gives the worst register-to-register path into each unit.

==============  ======  ===========================================================
Unit            Slack   Endpoint
==============  ======  ===========================================================
flit_rx         +724.8  u_flit_rx.ready_q
tlp_extract     -53.0   u_tlp_extract.scan_reach[31]
data_store      -6.4    u_data_store.g_lane[1].u_lane.carry[271]
hdr_store       -15.8   u_hdr_store.u_queue.g_bank[0].g_row[3].u_data_gate.u_icg/ENA
credit_pool     +9.8    u_credit_pool.data_freed[49]
order_window    -49.7   u_order_window.u_entries.count_np_cpl[2]
dispatch        -148.9  u_dispatch.cur_row[14]
port_csr        +139.8  u_port_csr.malformed_seen[2]
==============  ======  ===========================================================

4. Not checked
==============

No clock tree, hold, routing or extraction was run on this placement, so
the slacks above use ideal clocks and placement wire estimates only.
