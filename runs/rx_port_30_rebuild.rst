.. ---------------------------------------------------------------------------
.. rx_port_30_rebuild.rst
.. The tree-stage flow rebuilt from synthesis and routed
.. ---------------------------------------------------------------------------

=====================================================
rx_port run 30: rebuilt from synthesis and routed
=====================================================

1. Result
=========

Run 30 rebuilt the partition from synthesis on a new machine with the
flow of ``1363904`` (the tree stage of run 27 and the ECO's useful-skew
step of ``rx_port_29_route_repeat.rst``). Synthesis, the tree, global
routing and detailed routing each gave run 29's figures exactly, so the
flow repeats from synthesis to the routed database at its pinned thread
counts. The ECO stage was running when the session ended (section 3).

=====================================  ==========================
Figure                                 Run 30
=====================================  ==========================
Cells at synthesis                     115,714 (as run 25)
Placement setup (ideal clocks)         -26.6 ps, TNS -0.71 ns
Hold buffers, delay cells after tree   13,359, 1,436 (6.37%)
Global route setup, TNS, hold          -12.7 ps, -76.5 ps, -1.5 ps
Router violations after passes 1-4     50,592, 9,095, 6,532, 171
Router time, peak memory               3 h 5 min, 47.8 GB
Routed, extracted: setup, TNS          -22.2 ps, -0.51 ns
Routed, extracted: hold, TNS           -5.1 ps, -8.5 ps
Pins over the slew limit (routed)      25
=====================================  ==========================

The router's 171 violations fall in run 29's classes and counts: 82
end-of-line keep-out, 33 metal spacing, 32 shorts, 11 rechecks, 11
end-of-line spacing, one cut spacing table and one cut short.

2. Router time
==============

The router took 3 h 5 min, against 76 minutes for the same passes in run
29. Its first pass holds about 47 GB, the machine's memory, and the top's
tree and global route (top run 36) and a CI run went on beside it, so
up to 8 GB of it stood in swap. The passes and their counts did not
change. A partition route needs the machine to itself.

3. Extracted routed database and ECO
====================================

The ECO stage's extraction of the routed database reads -22.2 ps of setup
at SS (``u_hdr_store.u_ring.entry[3834]``, the header ring's entries, and
the write data of lane 3's high bank), TNS -0.51 ns, and -5.1 ps of hold at
FF with the scan controls free. Run 25's route read -16.4 ps and -3.9 ps.
The worst endpoints are registers of the header ring, not the dispatch
gate enable of run 26's sign-off, so they are candidates for the ECO's
useful-skew step where their launched paths have room.
