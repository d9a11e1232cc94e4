.. ---------------------------------------------------------------------------
.. rx_port_22_hold_and_four_passes.rst
.. Input hold, tie and port buffers, four router passes
.. ---------------------------------------------------------------------------

=====================================================================
rx_port run 22: input hold, tie and port buffers, four router passes
=====================================================================

1. Result
=========

Run 22 took run 21's synthesized netlist (the build state of run 21 was
kept on the machine) from placement to GDS with the flow of ``036f103``.
It mends the input hold that run 21 left, three electrical misses, and
gives the detailed router four passes instead of two. The router's
violations fell from 11,474 to 346, and the failing hold endpoints on the
routed database from 1,319 to 85.

Hold. After the tree's hold repair, run 21's port registers still missed
hold by up to 42.9 ps at FF (RSZ-0064), and by 53.5 ps once routed: the
registers that take the flit, reset and configuration inputs are clocked
16 to 54 ps after the mean register arrival, which the port budgets count
from. The tree stage now gives every endpoint that repair leaves under its
10 ps margin delay cells (``BUFx2_ASAP7_75t_R``, one at a time, in front of
the load pin with the most setup slack) up to 25 ps of slack, which leaves
15 ps for routing. It placed 4,287 of them next to 11,548 hold buffers,
and the tree stage ended at +6.5 ps of hold.

Electrical. Synthesis left one TIEHI cell for 517 D pins (467 ps of slew at
SS), so placement now gives each load its own tie cell. Every switching
port gets a buffer at its pin, since 24 ``cfg_`` inputs met logic
directly; legalization may move them farther than by default, because the
``scan_in`` pins stand over the header store's east memory. The electrical
repair after global routing works to a 20% slew margin, since run 21's
routed slews came out above the estimate at the SE pins of the clock gate
copies (362 ps).

A trial that moved the late port registers to a clock tree of their own
was dropped before the run: only 613 of the 1,396 port registers are not
behind a clock gate, and their own tree from the clock pin came out at
309 ps, later than the mean it was to lead.

2. Figures
==========

The stages' own reports, with setup at SS and hold at FF, both corners
loaded, are estimates before extraction::

   place   worst slack max -25.4   tns max -3265.2
   cts     worst slack max -10.9   worst slack min 6.5
   grt     worst slack max -18.0   worst slack min -20.1
           tns max -832.8          tns min -571.8
   eco     worst slack max -37.8   worst slack min -16.4   (route.odb, extracted)
           tns max -3899.6         tns min -345.9
           85 hold endpoints fail with the scan controls free

=================================  ==================  ==================
Figure                             Run 21              Run 22
=================================  ==================  ==================
Placed setup (WNS)                 -25.2 ps            -25.4 ps
Hold after the tree                -42.9 ps            +6.5 ps
Global-route overflow              0                   0
Global-route wire length           1,630,200 um        1,654,334 um
Setup at global route              -24.1 ps            -18.0 ps
Hold at global route               -60.7 ps, -36.9 ns  -20.1 ps, -0.57 ns
Router passes                      2 (77 min)          4 (130 min)
Violations after each pass         58,540, 11,474      60,103, 12,314, 10,136, 346
Routed wire length, vias           1,327,874 um        1,347,966 um, 1,858,855
Router peak memory                 52.2 GB with swap   45.8 GB
Routed setup, extracted            -53.7 ps            -37.8 ps
Routed hold, extracted             -57.2 ps            -16.4 ps
Hold endpoints failing, routed     1,319               85
=================================  ==================  ==================

The fourth pass took them from 10,136 to 346 in 22 minutes, where each of
the first three had taken about 30 to 40 minutes. What it left::

   Viol/Layer          M1     M2     M3     V3     M4     M5     M6
   CutSpcTbl            0      0      0      2      0      0      0
   EOL                  0     23      3      0      2      0      0
   Metal Spacing        6     10     44      0      4      2      0
   Recheck              0     17     32      0     15      6      1
   Short                0     27     11      0      2      0      0
   eolKeepOut           0    123     10      0      6      0      0

3. Sign-off
===========

Two partial runs read run 22's final database and GDS. ``--only
slack,electrical,clocks``::

   PASS  electrical  every slew, capacitance and port-buffer item (the pending
                     row of run 21's misses is removed)
   OPEN  slack   setup/func/SS: -0.037771 ns, credit_ok_cpl to blocker[635];
                 344 of 70895 endpoints miss, by 3.793 ns in all
                 hold/func/FF: -0.016375 ns, stage_data[355] to a data bank's
                 wdata_in[35]; 82 of 70895 endpoints miss, by 0.3413 ns in all
                 hold/capture/FF: -0.035435 ns, scan_en to sts_malformed[9]/SE;
                 103 endpoints

``--only drc,lvs,routing``::

   OPEN  lvs      fail shorts: 27 shorts: VDD to _108541_ to _108555_ to net21414,
                  VSS to _084284_, _033560_ to net20529, ...
   FAIL  routing  the router's 346 violations (M2 end-of-line keep-out 123,
                  M3 spacing 43, M2 shorts 27, ...)
   PASS  drc      every judged rule (the pending row of run 21's markers is removed)
                  note: the deck ran on 125 of the die's 621 windows
                  note: 56978 markers lie in 14 rules that stock blocks break too

The hold misses left are at the data banks' write data pins, which the
memories' typical-only views time as estimates, and at the scan enable in
capture. Setup has moved into the order window's blocker matrix, 16 ps
better than run 21's worst. The clock check had not ended at landing.

4. Runtime
==========

Placement took 21 minutes, the tree stage with its delay cells 11 minutes,
the global route stage 17, pin access 8 and the router 130 minutes over
four passes, the ECO stage's extraction 5 and the final stage 6, while
the machine also ran the top's tree, a whole sign-off
run and flat timing, and swapped up to 40 GB. The router's memory peaked
at 45.8 GB.

5. Next
=======

The fourth pass took the violations down by a factor of 29, so the next
route gets more passes. The ECO stage is still off; hold at the data banks
and the capture scan enable are its first work.
