.. ---------------------------------------------------------------------------
.. rx_port_12_lane_write_select.rst
.. Lane write select from the lane bits placed
.. ---------------------------------------------------------------------------

===================================================
rx_port run 12: lane write select and the new floor
===================================================

1. Cause and fix
================

Run 11 ended at -80.0 ps on the banks' write data. The data of a new cell
was selected by its rank in the lane, which ``ds_lane_assign`` forms with a
chain over the five arriving cells after the lane bits. ``data_store`` now
finds the first new cell of each lane by a five-way priority over the lane
bits of the kept cells, which gives the same select without the rank chain.
The rank is still used for the row of each cell.

2. Result
=========

Synthesis gave 33,908 flip-flops, as in run 11. Repair started from
-120.2 ps at the write data (run 11: -204.3 ps) and ended at -26.2 ps.

::

   worst slack max -25.7
   tns max -2543.7
   Design area 28481 um^2 50% utilization.

The worst slack is within the 50 ps (5% of the period) that the placed
design may miss by. The named loops came out as follows.

==========================  ======  ======  ======
Loop                        Run 10  Run 11  Run 12
==========================  ======  ======  ======
Window pick and update      -51.1   +1.8    -25.7
Pool check                  -3.9    +47.4   +43.2
Bank read (estimate)        +326.0  +339.9  +343.0
==========================  ======  ======  ======

The worst endpoints were the following. The worst path of the window runs
from ``credit_ok_cpl`` through the eligibility and the age compare back to
``credit_ok_p``. ``cell_data`` is the output register of ``tlp_extract``,
reached from ``u_walk.cont_origin``.

================================================  ======
Endpoint                                          Slack
================================================  ======
``u_order_window.u_entries.credit_ok_p``          -25.7
``pick_class[1]`` (window pick register)          -22.7
``cell_data[532]``                                -22.3
``cell_data[524]``                                -21.9
``cell_data[536]``                                -21.9
``cell_data[523]``                                -21.9
``cell_data[526]``                                -21.9
``cell_data[513]``                                -21.8
``cell_data[518]``                                -21.8
``cell_data[512]``                                -21.8
================================================  ======

During repair the worst endpoint was for a while ``dispatch_idle``
(-82.9 ps), reached from ``disp_ready`` through the skid count of the next
cycle. It ended better than -20.9 ps, outside the worst twenty endpoints.

3. Not checked
==============

The bench ran all its tests with the same two failures of the known credit
defect, and ``signoff run --only bench`` passed 13 of its 15 items on the
RTL of this run. Run 11 and run 12 differ in one select, so the gain of run
12 also includes the spread between placements, which run 10 and run 11
show to be tens of picoseconds on the same paths. No clock tree, hold or
routing was run.
