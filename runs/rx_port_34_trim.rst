.. ---------------------------------------------------------------------------
.. rx_port_34_trim.rst
.. Partition: flavour trim on run 33's ECO database
.. ---------------------------------------------------------------------------

==========================================================
rx_port run 34: flavour trim on run 33's ECO database
==========================================================

1. Result
=========

Run 34 is run 33 with the trim stage (``e5f60b8``, ``flow/trim.tcl``)
between the ECO and fill. The stage reads the ECO's database and its
extracted SPEF, and swaps the cells on the worst path of every endpoint
under 3 ps of setup slack at SS to a faster flavour (RVT to LVT, LVT to
SLVT), slowest cell first. A cell's flavours share its footprint and pin
shapes, which the stage compares before each swap, so no wire changes and
the extracted parasitics still hold. A swap is kept only while the hold
slack through the cell stays above the ECO's 6 ps margin, or its earlier
value if that was lower.

Eleven endpoints were under 3 ps. Twelve cells were swapped: ten RVT
cells to LVT (five output buffers of ``disp_data`` and five gates) and
two LVT buffers to SLVT. Worst setup went from -0.7 ps to
+3.3 ps at SS, and worst hold stayed at +3.9 ps with the scan controls
free. Fill, the hand-off files and the GDS were then written again from
the trimmed database.

=====================================  ===================  ===================
Figure                                 Run 33 (ECO)         Run 34 (trim)
=====================================  ===================  ===================
Setup at SS, extracted (flow)          -0.7 ps              +3.3 ps
Hold, scan controls free (flow)        +3.9 ps              +3.9 ps
Endpoints under 3 ps                   11                   0
Cells changed                                               12 flavour swaps
=====================================  ===================  ===================

Every stage before the trim is run 33's. Flow commits after run 33 change
the scripts of placement, the tree and global routing; the partition's
placement, tree and global routing were run again with them in a folder of
their own (``a1c1565``), and each gave run 33's cells, masters, places,
orientations and nets exactly, and its timing reports byte for byte. The
later stages were not run again. The trim ran with the script of
``e5f60b8``; ``ff178fe`` only reads the design's hold before its setup in
the stage's last report.

2. What the stage read
======================

Straight after the last swap, the stage read the design's worst setup slack
as -406.1 ps; after the scan controls' round trip, which times the design
again, it read +3.3 ps, and a new session on the written database read
+3.3 ps and +3.9 ps as well. The per-endpoint slacks on which the swaps were
decided matched the new session. The stage now reads hold first
(``ff178fe``).

The swaps, in the order made::

   place25690   BUFx5_ASAP7_75t_L    -> BUFx5_ASAP7_75t_SL
   output30641  BUFx2_ASAP7_75t_R    -> BUFx2_ASAP7_75t_L
   _111041_     AND3x1_ASAP7_75t_R   -> AND3x1_ASAP7_75t_L
   _161854_     OA211x2_ASAP7_75t_R  -> OA211x2_ASAP7_75t_L
   _161834_     OA21x2_ASAP7_75t_R   -> OA21x2_ASAP7_75t_L
   _161850_     OA211x2_ASAP7_75t_R  -> OA211x2_ASAP7_75t_L
   output30642  BUFx2_ASAP7_75t_R    -> BUFx2_ASAP7_75t_L
   output30653  BUFx2_ASAP7_75t_R    -> BUFx2_ASAP7_75t_L
   output30669  BUFx2_ASAP7_75t_R    -> BUFx2_ASAP7_75t_L
   _179051_     OA222x2_ASAP7_75t_R  -> OA222x2_ASAP7_75t_L
   place26373   BUFx5_ASAP7_75t_L    -> BUFx5_ASAP7_75t_SL
   output30631  BUFx2_ASAP7_75t_R    -> BUFx2_ASAP7_75t_L

The partition's views were written again from the trimmed database. The
abstract is unchanged; the timing views differ at the ``disp_data``
outputs whose buffers were swapped, and the mean insertion is still
261.2 ps.

3. Built again on a new machine
===============================

Run 34's databases went with their machine. The partition was built again
from the committed files of ``c67a831`` and ``72d1291``, whose partition
inputs are run 34's, with the same thread counts. Every stage gave run
34's figures again:

=====================================  ======================================
Stage                                  Figure on the rebuilt database
=====================================  ======================================
Global route                           setup -2.9 ps, hold -5.2 ps
Detailed route, four passes            50,520, 9,429, 6,668, 219 violations
ECO before, after (extracted)          setup -24.4 ps, -0.7 ps; hold +3.9 ps
ECO router                             DRT-1231 on one net in the first try,
                                       whose wires were then taken off; the
                                       second try's eight passes: 3,149, 334,
                                       189, 16, 3, 2, 2, 0 violations in
                                       1 h 15 min, peak 47.6 GB
Trim                                   the same 12 swaps in the same order;
                                       setup +3.3 ps, hold +3.9 ps
Final (fill, SPEF)                     setup +3.3 ps, hold +3.9 ps
=====================================  ======================================

The detailed route needed more than the machine's 48 GB of memory (it was
stopped by the out-of-memory killer once, at 49 GB) and ran with a swap
file; the ECO's router peaked at 47.6 GB beside the top's tree stage and
used the swap file too.

4. Sign-off run on the rebuilt database
=======================================

``signoff run signoff/rx_port.toml -j 7 --record`` started on the final
database at 10:24 and, 3 h 17 min later, had passed every group that had
ended: lock, size, design (14 items), structure, bench (15), coverage,
equiv, placement, grid, LVS, gatesim (24), DRC (3 items; 115 of 572
windows drawn, 45,786 markers in 14 stock rules not judged), mutants,
RTL, macros (11), crossings, power, electrical (19), parasitics, slack
(54 of 54) and corners (14). Routing, IR drop, clocks, sdc, constrained,
exceptions, levels and record had not ended; the timing audit of the
shift mode at SS was still running on one thread.
