.. ---------------------------------------------------------------------------
.. rx_port_27_tree_stage.rst
.. Gate enables, memory clock buffers and lost gate sinks
.. ---------------------------------------------------------------------------

==============================================================
rx_port runs 27 and 28: gate enables and memory clock buffers
==============================================================

1. Result
=========

Run 27 took run 25's placement through the tree and global routing with
the tree stage of ``557b63f``. Global routing ended without overflow at
-12.7 ps of setup and -1.5 ps of hold, against -20.0 ps and -3.3 ps in run
25. The dispatch output gate's enable, run 25's worst path, is at -4.8 ps,
and the worst path is now ``disp_ready`` to ``dispatch_idle``, which the
tree stage does not touch. Every memory clock buffer stands over a strap
pair from the tree on, so the ECO finds none to move. Run 28 repeated the
tree stage alone on the placement with 14% growth, where the tree stage
had stopped with ODB-0440.

2. Cause and fix
================

Gate enables. ``split_clock_gates`` gave all copies of a gate one enable
buffer at the copies' centre. The dispatch output gate (``u_out_gate``) has
34 copies, 32 of them in the north strip between x = 87 and 135 um and two
farther south, one of them at (118.4, 167.3) um, where its group of 16
registers is spread over 60 um. The enable's AOI22x1 at (137.4, 242.9) um
drove about 34 um of wire to the BUFx12 at the centre, which drove 58 fF.
Run 25's worst path at global route shows where the 171 ps from the
AOI22x1's input to the gate's setup went::

   2    9.0  100.4   46.2 1092.3 ^ _186429_/Y (AOI22x1_ASAP7_75t_SL)
  34   58.2   68.3   55.7 1148.0 ^ u_dispatch.u_out_gate.u_icg_enable_buffer/Y (BUFx12_ASAP7_75t_SL)
             102.7   27.4 1175.4 ^ u_dispatch.u_out_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
                    -41.9 1155.3   library setup time

The single buffer and its 58 fF cost the most, then the AOI22x1's wire,
then the wire to the far copy. The ENA slew of 103 ps costs little, since
the enable rises on this path: for a rising enable the ICGx5's setup time
at SS moves by under 3 ps between 20 and 160 ps of ENA slew (for a falling
one it grows from 31 to 57 ps). The gates take the clock ahead of their
registers by their own delay, so the input budget leaves this path no
room for a slow distribution.

The copies of a gate are now clustered, at most 16 within 40 um, each
cluster with a BUFx6f at its centre (``buffer_gate_enables``). A gate with
several clusters gets a BUFx12f beside the enable's driver, which feeds the
cluster buffers, so the driver sees one short load. A cluster more than 40
um from the driver has its buffer halfway, where it repeats the long wire.
Trials on run 25's tree with placement parasitics decided the details,
against -6.8 ps for the single buffer: a buffer per cluster fed straight
from the driver gave -55 ps, one buffer beside the driver -16 ps (at
``g_skid[1].u_gate``), and clusters of 8 within 20 um, whose root then
drove 12 loads, -20 ps at the far copy. In run 27, 142 gates have a root
buffer, and there are 502 cluster buffers, against 344 enable buffers
before.

Memory clock buffers. ``buffer_memory_clocks`` placed each BUFx16f at its
memory's clock pin, and legalization left it at the end of a row beside
the bank, several microns of rail from the nearest M5 strap (run 25:
0.71% VDD and 0.75% VSS at ``clkbuf_memory_7``). The search that the ECO
used for its moves is now in ``flow/power.tcl``, shared by both stages.
The tree stage starts each buffer in its pin's row, clear of the macro's
halo, moves it over the nearest strap pair that is clear of halos and
fixed cells, and holds it there as FIRM.

Lost gate sink. The rebuild with 14% growth stopped in
``delay_early_gates`` with::

   [ERROR ODB-0440] Attempt to connect iterm u_order_window.u_queue_p.g_place\[15\].u_gate.u_icg_delay_0/A to a null net

The tree builder reported 1,900 sinks on its macro tree, which holds the
gates, before it built the tree (CTS-0011) and 1,899 after it (CTS-0099).
Replaying ``split_clock_gates`` on that placement put
``u_queue_p.g_place[14].u_gate.u_icg`` and ``g_place[15].u_gate.u_icg`` at
one origin, (181.164, 97.596) um, and the tree builder keeps one sink for
each pin position, so the second gate's clock pin was left without a net.
``split_clock_gates`` now moves a gate one site east until its clock pin
point is free, and ``delay_early_gates`` stops by name on a gate without a
clock net, instead of at the null net.

3. Figures
==========

The stages' own reports, setup at SS and hold at FF with both corners
loaded, are estimates::

   run 25  cts   worst slack max -12.4   worst slack min 5.5   tns max -105.0
           grt   worst slack max -20.0   worst slack min -3.3   tns max -265.0
   run 27  cts   worst slack max -12.8   worst slack min 5.6   tns max -58.3
           grt   worst slack max -12.7   worst slack min -1.5   tns max -76.5

The following table compares runs 25 and 27. The gate enable rows at the
tree were read from the saved databases with placement parasitics and the
constraints read after them, the rows at global route from the stage's
report.

======================================  ==============  ==============
Figure                                  Run 25          Run 27
======================================  ==============  ==============
Gate enables failing setup (tree)       16 of 1,900     0 of 1,900
``u_out_gate`` worst ENA (tree)         -6.8 ps         +0.5 ps
``u_out_hdr_gate`` worst ENA (tree)     -4.2 ps         +5.0 ps
``dispatch_idle`` (tree)                -11.9 ps        -12.5 ps
``u_out_gate`` worst ENA (grt)          -20.0 ps        -4.8 ps
``u_out_hdr_gate`` worst ENA (grt)      -12.3 ps        above +0.2 ps
``g_skid[1].u_hdr_gate`` ENA (grt)      -8.0 ps         -7.4 ps
``dispatch_idle`` (grt)                 -16.5 ps        -12.7 ps
Worst setup, TNS (grt)                  -20.0, -265.0   -12.7, -76.5
Worst hold (grt, FF)                    -3.3 ps         -1.5 ps
Enable buffers                          344             644
Hold buffers, delay cells (tree)        13,352, 1,454   13,359, 1,436
Memory clock buffers over no pair       6 of 10         0 of 10
Global route wire                       1,587,541 um    1,588,494 um
======================================  ==============  ==============

The tree itself is unchanged: setup skew 134.4 ps against 135.1 ps, and
latencies from 161.5 to 346.3 ps in the stage's report, as in run 25. The
memory clock buffers were counted with the ECO's own rule, on the tree
and on the global route database.

Run 27's tree builder kept all 1,900 sinks of its macro tree, and no
gate was moved to separate clock pins.

4. Run 28
=========

Run 28 ran the tree stage of ``557b63f`` on the placement with 14% growth
(core 210.168 x 252.180 um) that had stopped with ODB-0440. One gate was
moved a site, the tree builder kept its 1,900 macro tree sinks, and the
stage ended::

   clock: 344 clock gates split into 1358 copies, 1 site moves to separate clock pins
   clock: median gate arrival 314.7 ps, 3 delay buffers ahead of early gates
   clock: 10 memory clock buffers, 10 of them held over a strap pair
   worst slack max -0.8   worst slack min 5.0   tns max -0.8

It was not taken through global routing. The stop in ``delay_early_gates``
was checked once on a bad input: with the clock pin of
``u_queue_p.g_place[15].u_gate.u_icg`` disconnected on run 27's saved tree,
the proc stopped with::

   clock: 1 clock gates have no clock net after the tree: {u_order_window.u_queue_p.g_place\[15\].u_gate.u_icg}

5. Open
=======

* ``dispatch_idle`` is the worst path (-12.7 ps). It runs from
  ``disp_ready`` through 11 cells and a 15.5 fF wire, and its register is
  on the free register tree, which takes the clock at 263.0 ps (early)
  against the 311.9 ps (late) of the register that the input delay counts
  from. Its own launch paths have over 600 ps of slack. The tree stage's
  enable and memory changes do not reach it.
* ``g_skid[1].u_hdr_gate`` (-7.4 ps) is one cluster with its buffer at the
  centre. Its enable logic (OR3x2 into 10.5 fF, INVx4 into 7.9 fF) drives
  the wire to it, which the cluster rule leaves to the driver.
* ``u_out_gate.u_icg`` (-4.8 ps) is the copy whose 16 registers lie in
  three places up to 60 um apart, since ``split_sinks`` makes groups of
  equal size. Its enable still crosses about 95 um.
* Static IR drop was not measured: it needs the routed layout, and no
  detailed route was run. The memory clock buffers' new places rest on
  run 25's drop map.
* Global route in an analysis session of its own on run 27's database
  gave -8.3 ps and -296.4 ps of TNS, not the stage's -12.7 and -76.5, so
  only the stage's report is used above.
