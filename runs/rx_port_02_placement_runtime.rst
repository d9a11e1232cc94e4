.. ---------------------------------------------------------------------------
.. rx_port_02_placement_runtime.rst
.. Timing-driven placement stalled on mapper buffers
.. ---------------------------------------------------------------------------

==================================================
rx_port run 2: placement stalled on mapper buffers
==================================================

1. Failure
==========

The first timing-driven global placement of the run 1 netlist was stopped
after 40 minutes of CPU time. In its first timing-driven iteration the
resizer's buffer pass advanced by 13,200 pins in about five minutes out of
132,469::

   [INFO RSZ-0038] Inserted 3115 buffers in 1592 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
   -------------------------------------------------------
           0 |     +0.0% |       0 |        0 |    132469
       13200 |     +0.3% |     403 |     1047 |    119269
       26400 |     +1.1% |    1382 |     4292 |    106069

2. Cause and fix
================

The netlist carried 13,710 buffers from ABC's own buffering, which the
placer's repair passes remove and insert again from the placed wires. The flow now calls ``remove_buffers`` before global placement. It
removed all 13,710 of them, and the whole placement stage then took 35.7
minutes, of which the timing-driven global placement took about 20.

==========================  =============  ==============
Figure                      Run 2          Run 3
==========================  =============  ==============
Buffers entering placement  13,710         0
Buffer pass, first round    not finished   about 8 min
Placement stage             stopped        35.7 min
==========================  =============  ==============
