.. ---------------------------------------------------------------------------
.. rx_port_31_eco_passes.rst
.. ECO on run 30's routed database with more router passes
.. ---------------------------------------------------------------------------

=====================================================
rx_port run 31: ECO with more router passes
=====================================================

1. Result
=========

Run 31 ran the ECO stage of ``1b7a07a`` on run 30's routed database, then
the final stage and the GDS. The ECO's router may now run up to four times
the route stage's passes. It cleared 169 of the route stage's 171
violations, and sign-off's routing, DRC and LVS checks pass for the first
time on the partition. Setup misses by 2.6 ps at six gate enables and by
1.6 ps at one output, and every other timing item passes.

=====================================  ===============  ===============
Figure                                 Run 30 route     Run 31 ECO
=====================================  ===============  ===============
Router violations                      171              2 (router), 0 (sign-off)
Setup at SS, extracted in the stage    -22.2 ps         -6.1 ps
Setup TNS                              -0.51 ns         -0.04 ns
Hold at FF, scan controls free         -5.1 ps          +5.9 ps
Pins over the slew limit               25               0
Sign-off setup, func and capture, SS   not run          -2.6 ps (6 endpoints)
Sign-off output setup, SS              not run          -1.6 ps (1 endpoint)
Sign-off routing, DRC, LVS             not run          pass, pass, pass
Fabric workload drop, VDD and VSS      not run          0.334%, 0.360%
Cells placed, utilization              not run          136,097, 54.69%
=====================================  ===============  ===============

The sign-off figures come from three partial runs on the final database
(``--only placement,macros,grid,routing,antenna,power,ir``, ``--only
drc,lvs`` and ``--only corners,parasitics,slack,clocks,electrical``).
Placement, macros, grid, power, IR drop, parasitics, corners and the
electrical check pass, and the clocks check misses on clock slew at TT
(section 6). DRC ran on 115 of the die's 572 windows, as the
command draws them, and its unjudged markers lie in the 15 rules that
stock blocks break too.

2. Router passes
================

The route stage stops after four passes. In run 30 they left 171
violations, and in run 26 the ECO's own four passes left 29. The ECO now
allows 16, and the router's log shows the later passes working only on the
few boxes left::

   pass 0    2,555 violations   36 min 55 s   peak 47.7 GB
   pass 1      279              29 min 00 s
   pass 2      167               1 min 58 s
   pass 3       17               1 min 25 s
   pass 4+       2              2 to 22 s each

The first two passes rework the whole die, because the router has no
incremental mode and re-routes every box from the guides. The pass after
the fourth takes seconds. The router ended with two M5 spacing
violations between the ``clk`` net and the pins of ``disp_data[254]`` and
``disp_data[255]`` at the north edge (x 105.3 um), next to the partition
clock pin. Sign-off's routing check found no violation in the final
database, so these two are the router's own markers at the clock pin's
neighbours. The pin placement leaves signal pins on the tracks next to
the clock pin, which the top already avoids by keeping 1 um clear on each
side of its clock pin.

The ECO took about 1 h 50 min from its extraction to the final timing, 1 h 10
min of it in the router, with the machine to itself for the router's
first pass.

3. Remaining setup
==================

Sign-off's worst setup path in func and capture at SS runs from
``disp_ready`` (input delay 630 ps after the reference register's clock)
through five gates to the enable buffer of the sixteen copies of
``u_dispatch.g_skid[1].u_hdr_gate``::

   0.9384 v disp_ready (in)
   0.9575 v input27893/Y (BUFx12f_ASAP7_75t_SL)
   0.9837 v _171088_/Y (OR2x2_ASAP7_75t_SL)
   1.0048 v place24000/Y (BUFx2_ASAP7_75t_SL)
   1.0311 v _184395_/Y (AO21x2_ASAP7_75t_SL)
   1.0837 v _184412_/Y (OR3x2_ASAP7_75t_SL)
   1.1154 ^ _184413_/Y (INVx4_ASAP7_75t_SL)
   1.1499 ^ u_dispatch.g_skid[1].u_hdr_gate.u_icg_enable_buffer/Y (BUFx12f_ASAP7_75t_SL)
   1.1546 ^ u_dispatch.g_skid[1].u_hdr_gate.u_icg_3/ENA (ICGx5_ASAP7_75t_SL)

The OR3x2 drives 11.2 fF at 60 ps of slew, and a placement buffer
(BUFx2) stands in the path. The ECO's setup repair only swaps threshold
flavours and sizes cells up, so it neither removes the buffer nor sizes
the OR3 against the inverter's load. The output miss is one register's
path to ``disp_data[69]``, 1.6 ps. Both stay open; a repair needs the ECO
and its router again (about 1 h 50 min with the machine to itself).

4. Router memory
================

A trial of the route stage with glibc limited to two allocation arenas
(``MALLOC_ARENA_MAX=2``) ran beside the top's placement and the sign-off
runs. Its pin access had not ended after 70 minutes (17 minutes in run
30), and it was stopped before the router's first pass, so whether the
arenas hold the router's 47 GB is still not decided.

5. Not run
==========

The whole sign-off run with ``--record`` was not made on this database.

6. Clocks check
===============

The clocks check ended after the rest (12,081 s). Its insertion and skew
items pass, and the clock slew at TT misses at the output registers::

   fail slew/func/TT: 72.35 ps (at most 60), disp_data[64]$_DFF_P_/CLK; 47 of 31354 pins over

The same 47 pins miss in shift and capture. They have not been traced to
their leaf buffers yet, and the item stands in ``signoff/pending``.
