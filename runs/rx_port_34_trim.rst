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
