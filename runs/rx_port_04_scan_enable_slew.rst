.. ---------------------------------------------------------------------------
.. rx_port_04_scan_enable_slew.rst
.. Unbuffered scan enable reached the write enables
.. ---------------------------------------------------------------------------

==================================================
rx_port run 4: unbuffered scan enable at the banks
==================================================

1. Failure
==========

The RTL of the first commit, which holds the banks' write enables low while
scan_en is high, placed with a worst slack of -8.2 ns at the banks'
``wen_in`` pins. The path is short, but the gate that merges scan_en shows an
output slew of 76 ns::

     1    1.5 76371.0   28.1  239.8 v _231269_/Y (AOI21x1_ASAP7_75t_SL)
     1   17.2 2839.3 8482.9 8722.6 v place31315/Y (BUFx2_ASAP7_75t_SL)
   ...
                             -8194.7   slack (VIOLATED)

repair_timing spent its passes on these eight pins and ended worse than it
began::

       0* | ... | -5593.886 |  -129605.6 |  -775194.5 |   2125 | u_data_store.g_lane\[0\].u_lane.u_bank_high.u_macro/wen_in
    final | ... | -7706.439 |  -178261.3 |  -395894.4 |   1915 | u_data_store.g_lane\[0\].u_lane.u_bank_hig...

2. Cause and fix
================

After stitching, scan_en drove 35,685 pins on one net. The resizer leaves a
net under case analysis alone, and the functional constraints hold scan_en
at 0, so repair_design built no tree for it. OpenSTA still carried the
net's slew into the gate that scan_en shares with the write enable. The
level's repair script now frees test_mode and scan_en while repair_design
runs, then reads the functional constraints again before repair_timing.

The table compares the run with the next one, whose netlist came from a
later RTL with 84 more flops.

=====================================  ===========  ===========
Figure                                 Run 4        Run 5
=====================================  ===========  ===========
Worst slack after repair_design (ps)   -5,593.9     -705.5
Worst slack, placed (ps)               -8,194.7     -409.2
Total negative slack, placed (ns)      -398.5       -337.5
Endpoints failing after repair         1,915        4,339
=====================================  ===========  ===========

The same holds for test_mode, which drives the 214 clock gates' test
enables, and for the clock tree stage, whose repair frees both pins too.
