.. ---------------------------------------------------------------------------
.. rx_port_01_first_synthesis.rst
.. First full synthesis of the partition
.. ---------------------------------------------------------------------------

==========================================
rx_port run 1: first synthesis and outline
==========================================

1. Result
=========

The first synthesis of the complete partition RTL (flat, ASAP7 SS, ABC mapped
for delay at 1 ns, LVT flops, RVT and SLVT logic) gave 5.5 times the planned
cell count and 4.3 times the planned standard-cell area. The outline, sized
by the flow from the measured area at 54% utilization and an aspect ratio of
1.2, came out 1.7 times as wide and tall as the plan's.

The synthesis report closes with these lines::

       144088 2.66E+04 cells
        35517 1.04E+04   DFFHQNx1_ASAP7_75t_L
          214   56.162   ICGx1_ASAP7_75t_R
   Chip area for module '\rx_port': 26635.042080
     of which used for sequential elements: 10356.757200 (38.88%)

The floorplan step then printed::

   scan: 35517 flops swapped for scan flops
   outline: cells 24059.9 um2, macros 5359.4 um2, taps 325.6 um2
   outline: core 226.908 x 272.160 um, die 229.068 x 274.320 um

The following table compares the run with the plan.

=============================  ===========  ==============  ===========
Figure                         Plan         Run 1           Ratio
=============================  ===========  ==============  ===========
Cells (macros included)        26,000       144,088         5.5
Flip-flops                     not given    35,517
Standard-cell area, scan       about 5,000  24,060 um2      4.8
Macro area                     5,360 um2    5,359 um2       1.0
Core outline (um)              131 x 157    226.9 x 272.2   1.7 each way
=============================  ===========  ==============  ===========

Of the cells, 12,626 (8.8%) are SLVT, within the 25% limit. ABC's buffering
left 13,710 buffers, and 8,997 inverters remain from the mapping.

2. Cells by unit
================

A hierarchical pass (``make rx_port-units``) keeps each unit apart, so its
total is 7% above the flat count. The table gives cells and flip-flops of
each unit with its submodules.

===============  =======  ==========
Unit             Cells    Flip-flops
===============  =======  ==========
order_window     46,947   13,666
data_store       37,732   6,377
hdr_store        28,535   8,263
tlp_extract      25,834   4,053
dispatch         8,492    2,444
credit_pool      5,601    578
flit_rx          1,037    515
port_csr         207      50
Total            154,385  35,946
===============  =======  ==========

The window's three arrival queues (56, 24 and 48 records, one per header
credit that a class can hold) and the header staging queue (24 rows of a
256-bit header) hold 60% of the flip-flops. The data store's per-lane chain
tables add 19,240 cells.

3. Consequences
===============

The locked ceiling of 52,000 cells (1.5 times that in the size check, buffers
aside) is exceeded about twice over, so the size check will fail until the
storage moves into macros or shrinks. The partition outline no longer fits
the top's planned 570 um die width four times over. Both are open items for
the architecture, not for the flow, which keeps sizing the outline from the
measured area.
