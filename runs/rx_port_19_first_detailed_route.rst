.. ---------------------------------------------------------------------------
.. rx_port_19_first_detailed_route.rst
.. First detailed route of the partition
.. ---------------------------------------------------------------------------

=============================================
rx_port run 19: first detailed route, stopped
=============================================

1. Result
=========

Run 19 takes run 16's tree (RTL of ``8a6393e``, 33,880 scan flops, clock
gates copied by location, repair after the tree) through global routing
with setup repair only, the narrowed clock pin, and into detailed routing.
Its global route repeats run 18's exactly (1,633,369 um, the same repair
moves), since the stage is deterministic at a fixed thread count. The
detailed route did not finish: its first pass grew past the machine's
memory and was stopped after 1 h 40 min, so the run has no routed
database, no GDS and no routed figures.

Timing at global route is setup at SS and hold at FF, both corners loaded
in one session, with global-route parasitics::

   worst slack max -14.4
   worst slack min -55.0
   tns max -406.2
   tns min -36006.1

=================================  ==================
Figure                             Global route
=================================  ==================
Overflow                           0
Wire length                        1,633,369 um
Setup (WNS, TNS)                   -14.4 ps, -0.41 ns
Hold (WNS, TNS)                    -55.0 ps, -36.0 ns
Cell area, utilization             30,091 um2, 53%
=================================  ==================

2. Hold after global routing
============================

Hold repair no longer runs after global routing. In run 18 it had not
ended after two hours, since with global-route parasitics every buffer
reroutes its nets. The worst hold endpoints of run 19 at global route are
the flit inputs' first registers and the reset input's register::

   pin_rst_n_q$_DFF_P_/D          272.48  217.51  -54.97 (VIOLATED)
   beat_data[419]$_DFF_P_/D       369.70  316.06  -53.65 (VIOLATED)
   beat_data[423]$_DFF_P_/D       270.93  217.36  -53.57 (VIOLATED)

The inputs are constrained against the mean clock arrival with a minimum
delay of zero. Sign-off's reference register for that mean sits behind a
copied clock gate (171 ps at FF), while the first registers of the flit
and reset inputs hang on the tree of the ungated registers, behind its
delay buffer (207 ps at FF). The tree stage's hold repair put one BUFx2 on
each of these input paths and stopped there, although the same paths have
370 ps of setup slack at SS. A timing session on run 19's global-route
database with placement parasitics shows the path::

   0.0  173.4 v input external delay
   1.1  174.5 v flit_data[419] (in)
  11.7  186.3 v hold32701/Y (BUFx2_ASAP7_75t_R)
        207.2 ^ beat_data[419]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -34.5   slack (VIOLATED)

Delay cells inserted on these input nets by ``insert_buffer -load_pins``
are the planned mend, in a hold ECO on the routed database, which has not
been written yet.

3. Clock pin
============

The partition's clock pin was 48 nm wide and centred on the north die
edge, so half of it lay outside the die. The abstract's obstructions
follow the block's bounding box, clock pin included, and so covered every
north pin by 0.25 um, which stopped the top's pin access at the first of
them (DRT-0073 on ``u_port0/cfg_enable``). At 48 nm the pin also broke the
M5 width table and lay 12 nm from ``disp_data[254]`` and
``disp_data[255]``. The floorplan now places a pin one track wide, inside
the die. Run 19 was floorplanned before that change, so
``scripts/clock_pin.tcl`` gave its global-route database the same pin
before detailed routing::

   clock pin: was 110148 263810 110196 264310
   clock pin: now 110160 263560 110184 264060

4. Memory and runtime
=====================

The detailed router's first attempt was stopped by the kernel's
out-of-memory killer 50 minutes in, with 42 GB resident, while the top's
global route and a CI run shared the machine (47 GB, no swap). The second
attempt ran alone. Its memory grew in the first pass of detailed routing,
not in pin access or guide processing::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:31, memory = 16470.46 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:58, memory = 33071.27 (MB).
       Completing 60% with 24448 violations.
       elapsed time = 00:24:59, memory = 41868.30 (MB).

With a swap file added the process reached 46 GB resident and 12 GB in
swap, and the first pass had still not ended 1 h 40 min after it started,
so the run was stopped. A third attempt without the maze log
(``-output_maze``) grew in the same way, by about 3 GB a minute from the
end of pin access (16.3 GB after 5 minutes, 21.9 GB after 7), and was
stopped there, so the maze log is not the cause. The cause of the growth
is not known yet.

=========================  ==========
Step                       Time
=========================  ==========
Global route stage         55 min
Pin access (route stage)   24 min
Guides, track assignment   6 min
First pass, to 70%         25 min
=========================  ==========

Pin access is done again by the detailed router, after the 25 minutes it
took ahead of global routing.

5. Not checked
==============

No routed database exists, so DRC, LVS, extracted timing, IR drop and the
sign-off run of the partition were not reached. Hold was not repaired
after global routing, and the reason why the tree stage's repair leaves
the input paths short has not been traced.
