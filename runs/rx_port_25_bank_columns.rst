.. ---------------------------------------------------------------------------
.. rx_port_25_bank_columns.rst
.. One bank column a side, even placement, window depth 16
.. ---------------------------------------------------------------------------

==========================================================================
rx_port run 25: one bank column a side, even placement, window depth 16
==========================================================================

1. Result
=========

Run 25 took the partition from synthesis to GDS with ``WINDOW_DEPTH`` at 16
and the floorplan of ``0b5a312``. Its router left 194 violations after its
four passes, against 346 in run 22, and took 87 minutes, against 130. The
routed database was read with extracted parasitics at -16.4 ps of setup and
-3.9 ps of hold. The ECO stage was started on it and stopped in its
router's first pass for time, so the final database is the route stage's,
without ECO. Its RTL is that of ``a5010a5``, whose only change to the
partition is the sizing parameter (``rx_port_25_window_depth.rst``).

2. Cause and fix
================

Density. Run 24's placed density map left the south-west and south-east
corners nearly empty while the centre and the north half were dense. All
ten macros stood in the upper half, the eight banks in two columns a side
with an 8 um channel between the columns. The placer spread the cells to a
density of 0.62, well above the free rows' mean of about 0.45, so nothing
drew cells into the corners.

The banks now stand in one column against each side edge, four banks a
column at equal gaps from the header macros down to the south edge, lanes
0 and 1 on the west side and lanes 2 and 3 on the east, each lane's high
bank above its low one. Global placement spreads the cells to 0.50. The
placed density map (``rx_port_place.png``) is even over the outline, and
the congestion map after global routing (``rx_port_congestion.png``,
drawn by ``make runs/rx_port_congestion.png``) shows two warmer areas, the
west centre and the north centre, and no bin over capacity::

   heatmap: 163098 bins, median 71.4%, max 100.0%, over 80% 43583,
            over 90% 10687, over 100% 0

Grid at the banks. An 8.36 um wide bank met only one or two M5 straps of
each net on the core pitch, and one strap straddled the east banks' edge,
where pdngen placed no via (142 PDN-0110 warnings). The banks now carry M5
straps of their own at 1.35 um, six of each net over every bank, with 300
vias onto each bank's M4 supply bars.

Outline. The outline is derived at 54% from the depth-16 netlist with 12%
growth: core 208.656 x 250.290 um, die 210.816 x 252.450 um (53,221 um2,
against the goal of 56,800 um2).

3. Figures
==========

The stages' own reports (setup at SS, hold at FF, estimates before the
routed extraction)::

   place   worst slack max -26.6   tns max -705.7
   cts     worst slack max -12.4   worst slack min 5.5
   grt     worst slack max -20.0   worst slack min -3.3   overflow 0
   route   worst slack max -16.4   worst slack min -3.9   (extracted)
           tns max -540.6          tns min -7.3

The table compares the same stages with run 24 (depth 32, old floorplan)
and run 22 (depth 32, routed).

==============================  ==============  ==============  ==============
Figure                          Run 22          Run 24          Run 25
==============================  ==============  ==============  ==============
Cells at synthesis              126,222         126,222         115,714
Flops                           33,880          33,880          31,354
Die (um2)                       58,208          58,208          53,221
Placed setup (ps)                               -25.4           -26.6
Hold buffers and delay cells                    8,741 + 1,666   7,278 + 1,454
Global route wire (um)                          1,640,612       1,587,541
Global route setup, hold (ps)                   -27.9, -13.9    -20.0, -3.3
Router passes, time             4, 130 min                      4, 87 min
Router violations left          346                             194
Routed setup, hold (ps)         -37.8, -16.4                    -16.4, -3.9
Utilization (final)             53%                             54.56%
==============================  ==============  ==============  ==============

The router's first pass took 24.6 minutes and left 50,638 violations, the
second 9,206, the third 6,698 and the fourth 194. What is left::

   75 Lef58EolKeepOut M2     27 Metal Spacing M3 (all at supply shapes)
   19 Short M2               16 Recheck M3, 13 Recheck M2
   14 Lef58SpacingEndOfLine M2, 6 Short M3, and 11 others

They are spread over the centre of the block, most of them between x 60 and
120 um and y 60 and 120 um. 38 of them touch VDD or VSS, the M3 spacing
markers at the grid's M2-M5 via stacks among them.

The worst routed setup path is ``disp_ready`` to the enable of the dispatch
output clock gate (``u_dispatch.u_out_gate.u_icg/ENA``). The enable buffer
drives the 34 copies of that gate (58 fF), and the gates take the clock about
85 ps ahead of the registers' mean, which the 630 ps input budget leaves no
room for. The ECO's cell changes (vt_swap, sizeup) did not mend it
(-16.4 ps before, -17.1 ps estimated after).

4. Router memory
================

The router's memory rose to 16.7 GB within the first tenth of its first
pass and to 31.9 GB by the second tenth, while it still reported no
violation, and peaked at 46.7 GB. Pin access (2.8 GB) and track assignment
(6.2 GB) are small. The growth therefore comes with the routed workers of
the first pass and not with the markers. Run 20's probe found it
independent of the allocator and nearly of the thread count. Its cause in
the router is not known. The runtime fell from 130 to 87 minutes with the
evener placement, and the first pass from about 40 to 25 minutes.

5. Sign-off
===========

``signoff run signoff/rx_port.toml`` with the layout and timing groups
(lock left out, since the run was made from a worktree) and
``rx_port_shift --only power,ir`` read the final database:

==================  =====================================================
Check               Result
==================  =====================================================
size, structure     pass (115,714 cells at synthesis)
antenna             pass (the kit has no antenna rules)
placement, grid     pass
power, parasitics   pass
corners             pass
lvs                 19 shorts, VDD to signal among them
drc                 6 markers: M4.S.1 (4), M4.AUX.3 (2), near x = 71.8 um
electrical          31 pins over 320 ps of slew at SS, worst 351.7 ps
slack               setup -14.4 ps (109 endpoints), hold -3.9 ps (2)
ir, fabric          VDD 0.71%, VSS 0.75% at ``clkbuf_memory_7``
ir, shift           0.147% at 33.92 mW
==================  =====================================================

The fabric workload's worst drop sits at the lane 3 low bank's memory clock
buffer (BUFx16f at 198.6, 44.6 um), beside the bank and not on it. Run 21's
worst was beside the same bank. The banks' own straps therefore did not
touch the cause, which is the current of that buffer in its row. The
routing, macros, clocks, sdc, constrained, exceptions and goals checks had
not ended when the session did.

6. Not done
===========

* The ECO did not complete, so hold buffers of the ECO and its router's
  passes are not in this layout.
* A rebuild of the floorplan at 14% growth from the same netlist stopped
  in the tree stage with ODB-0440 in ``delay_early_gates`` (a gate's clock
  pin on no net). It was not diagnosed.
