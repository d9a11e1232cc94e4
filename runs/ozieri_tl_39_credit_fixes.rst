.. ---------------------------------------------------------------------------
.. ozieri_tl_39_credit_fixes.rst
.. Top rebuilt on the mended credit and test RTL
.. ---------------------------------------------------------------------------

=================================================
ozieri_tl top run 39: rebuild on the mended RTL
=================================================

1. Result
=========

Top run 39 took the top from synthesis through its tree and into global
routing with the RTL and flow of ``28568d9``, on views of run 32's tree
(partition insertion 325.4 ps). The RTL carries the fabric credit lending
against the partitions' ``disp_need_*`` reports (ahead lending of one credit a
class, before ``806bc6f`` raised it to two), the test controller without the
shift pulse after ``scan_en`` falls, the still status snapshot, and the
check-arming flag. Global placement first stopped in its rebuffering pass::

   [CRITICAL RSZ-2008] buffering pin u_fab_arb.read_slot_n_q\[3\]$_SDFF_PN1_/QN: wire step options empty

The floorplan now marks the four read slot select nets do-not-touch, and
the repair after global placement releases them (``5ae39ce``). With that the
placement passed, but its timing is far worse than top run 38's.

The following table compares the run with top run 38, which read the views
of run 31's final partition.

=====================================  =====================  =====================
Figure                                 Top run 38             Top run 39
=====================================  =====================  =====================
Top cells at synthesis                 not recorded           32,432 (28,055 without buffers and ties)
Die                                    880.902 x 358.020 um   884.088 x 359.640 um
Placement setup (ideal clocks)         -19.4 ps, -0.17 ns     -201.6 ps, -53.7 ns
Groups after balance (means)           555.1 to 577.2 ps      611.0 to 651.0 ps
Setup and hold after the tree          -93.8 ps, -11.9 ps     -115.5 ps, -10.3 ps
Hold buffers after the tree            3.74% (after grt)      4.75%
Global route                           0 after 9 iterations   not converged, stopped after 32 extra iterations
=====================================  =====================  =====================

2. Placement paths
==================

The two worst placed paths end in the fabric arbiter. The lending path
starts at the core-domain ``cfg_enable`` register beside the APB zone,
crosses about 330 ps of buffered wire to the arbiter, and runs through the
new lending conditions (waiting count against lent count, the ahead rule and
the spare credit adder) into ``spare_ok_q``::

   cfg_enable[0]$_SDFFE_PN0P_/QN            126.3
   wire39781/Y (BUFx16f)                    329.1
   _45902_/Y (XNOR2x2)                      983.4
   u_fab_arb.spare_ok_q[1]$_SDFF_PN0_/D    1147.9   slack -201.6

The second runs from ``u_cpl_route.write_tag_q[0]`` through the tag bank busy
test of the arbitration into ``u_fab_arb.consumed[3]`` (-168.6 ps), the path
that the design review (section 5, arbitration from the dispatch pins) lists
as over the top's share. A register copy of ``cfg_enable`` inside the arbiter
would take the wire off the lending path. Neither change is made yet.

3. Tree
=======

The groups were balanced to 611.0 to 651.0 ps, above the 595 ps limit, on
the views of the partition's tree, whose insertion (325.4 ps) is 54 ps above
that of run 31's final database (271.1 ps). The partition clock pins are
reached at 168.7 to 189.5 ps at FF. The worst setup path after the tree ends
at channel band registers (``chan_data[927]``, -115.5 ps), and hold misses by
10.3 ps at port 3's flit inputs.

4. Not run
==========

Global routing had not converged after 32 extra iterations, and it was
stopped there to free the machine for run 32's DRC and LVS. No detailed route, ECO or sign-off ran. Top
run 39 does not carry ``806bc6f`` (ahead lending of two credits), which
changes only the arbiter's lending condition.
