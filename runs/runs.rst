.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of partition and top-level flow runs
.. ---------------------------------------------------------------------------

=========
Flow runs
=========

1. Runs
=======

Each run below took the committed flow from synthesis as far as the stage
given. Timing is setup at SS (0.63 V, 100 C) in functional mode, with 30 ps
of uncertainty, 5% derates on cells and wires, 10% on the memories, whose
views are typical only, and ideal clocks before the tree, so every slack
that reaches a memory pin is an estimate. After the tree, clocks are
propagated and hold is at FF. DRC is the detailed router's count of its
own violations. Area is the placed cell area with taps and macros, and
the utilization is that over the core.

The RTL changed between runs, and its flip-flop count tells the netlists
apart. Run 2 stopped in timing-driven placement, run 6 built a clock tree on
run 4's placement without repair, and run 8 is the CI stage, global
placement without timing and repair, from a clean build in 22.7 minutes.
Run 9 placed the same netlist in full, in 36 minutes. Its named loops gave
-42.2 ps (window pick and update), +47.6 ps (pool check) and +354.7 ps
(bank read, an estimate), and its worst path runs from rst_n to
u_credit_pool.g_lane[3].u_lane.shared_part[7].

Run 10 took the partition reset from a register per unit and made the
dispatch issue independent of disp_ready, run 11 shortened the paths that
run 10 left, and run 12 took the rank chain out of the lane write select.
Run 12 is the first within the 50 ps that the placed design may miss by.
The named loops of these runs are given in their records.

Run 13 rebuilt the clock tree on run 9's placement with a port buffer, a
shallower tree to the clock gates and a buffer at each memory's clock pins,
and took the latest arrival from 702 to 494 ps and the skew from 208 to
104 ps, against 350 and 80 ps. Run 14 took run 9's netlist through the
first tree and global route of the new stages, without timing repair, and
reached global routing without overflow. Its slack is measured with the
tree of run 6's script and global-route parasitics, and hold with the shift
paths included. Run 15 placed the RTL of ``8a6393e`` with the oversize
malformed fix (126,222 cells): -11.7 ps and -164.6 ps of total slack, with
the named loops at +2.6 ps (window pick and update), +40.8 ps (pool check)
and +351.0 ps (bank read, an estimate).
Run 16 split the large clock gates of run 15's placement into local copies
and built the tree in SLVT, which took the latest clock arrival at SS from
469 to 340 ps and the skew from 115 to 62 ps, and then ran the clock
stage's repair. Run 19 repeated run 18's global route without hold
repair and started the first detailed route, which outgrew the machine's
memory in its first pass and was stopped.
Run 20 rebuilt run 19's flow from synthesis on a new machine, reached
global routing without overflow, and started the detailed router on four
threads after pin access on eight, which kept it within the machine's
memory. Its first pass ended after two hours with 58,212 violations, and
the second was running at landing.
Run 21 rebuilt the same flow on a new machine with pin access only in the
route stage and the router on eight threads, stopped the router after two
passes (11,474 violations left), and took the partition through fill and
GDS to its first whole ``signoff run``. Its slack and hold in the table
are sign-off's, with extracted parasitics, and its DRC column counts the
router's own violations.
Run 22 kept run 21's synthesized netlist and took it from placement to GDS
with delay cells at the inputs that hold repair leaves, a tie cell for each
load, a buffer at every port, and four router passes. The router left 346
violations, sign-off's DRC finds no marker in the judged rules, LVS 27
shorts, and the routed database misses hold at 85 endpoints, against
1,319. Its slack is that of the routed database with extracted
parasitics, read by the ECO stage.
Run 23 took run 22's placement through the tree and global routing with
hold budgets that only the flow reads: 40 ps more on the flit inputs, for
the top's clock spread at FF, the capture mode's budget on ``scan_en``, and
40 ps of hold on the memory inputs. It reached global routing without
overflow, with -27.9 ps of setup and -13.9 ps of hold at eight memory
inputs (estimates). It was not routed in detail: the top's stages and its
whole sign-off run held the machine.
Run 24 rebuilt run 23's flow from synthesis on a new machine (flow at
``a992b8b``) as far as global routing, and repeated run 22's placement
(-25.4 ps) and run 23's tree and global route to the picosecond: 8,741
hold buffers and 1,666 delay cells after the tree, no overflow, -27.9 ps of
setup and -13.9 ps of hold at the same eight memory inputs. It was not
routed in detail, since the router's four passes (about 130 minutes and
46 GB) would not have ended within the session.
Run 25 synthesized the partition with ``WINDOW_DEPTH`` at 16 instead of 32,
which took 10,508 cells and 2,526 flip-flops away, and took it to GDS with
the banks in one column against each side edge, placed at a density of
0.50 (flow at ``0b5a312``). Its placement is even over the outline, and
global routing ended without overflow at -20.0 ps of setup and -3.3 ps of
hold. The router's four passes took 87 minutes and left 194 violations.
Extracted, the routed database reads -16.4 ps of setup and -3.9 ps of hold;
its ECO was stopped for time. The final layout stands at 54.56% on a die of
53,221 um2.
Run 26 is the ECO stage on run 25's routed database, with the memory
clock buffers moved over strap pairs and the slow select net split. Its
router stopped with DRT-1231 at flop pins of ``u_order_window`` in four
runs of the stage, and routed through in the fifth once the nets at the
route stage's violations were cleared first: -15.2 ps of setup, +0.6 ps of
hold, no slew miss, 29 router violations.
Run 27 took run 25's placement through the tree and global routing with
the gate enables buffered per cluster of copies and the memory clock
buffers held over strap pairs (flow at ``557b63f``): -12.7 ps of setup and
-1.5 ps of hold at global route, against -20.0 ps and -3.3 ps. Run 28 ran
the same tree stage on the placement with 14% growth, on which the tree
stage had stopped with ODB-0440, and ended at -0.8 ps of setup.
Run 29 took run 25's placement through the tree, global routing and
detailed routing with the flow of ``5f6d5ff``: global routing repeated run
27's figures to the tenth of a picosecond, and the router's four passes
left 171 violations in 76 minutes (peak 47.7 GB). Its machine was
replaced during the ECO, so the timing in the table is global routing's
and the run has no ECO or sign-off figures
(``rx_port_29_route_repeat.rst``, which also gives the ECO's new
useful-skew step). Run 30 rebuilds the same flow from synthesis on the
next machine: its synthesized netlist, tree (13,359 hold buffers and 1,436
delay cells, 6.37%) and global route (-12.7 ps, TNS -76.5 ps, hold -1.5 ps)
equal run 29's, and so do its router's four passes (171 violations, in the
same classes). Extracted, its routed database reads -22.2 ps of setup and
-5.1 ps of hold (``rx_port_30_rebuild.rst``); its ECO was running when the
session ended. Run 31 ran the ECO stage of ``1b7a07a``, whose router may
take up to 16 passes, on run 30's routed database: 2 router violations
(sign-off's routing check reads none), setup -6.1 ps and hold +5.9 ps in
the stage, and in sign-off setup -2.6 ps at six gate enables, output setup
-1.6 ps, with routing, DRC and LVS passing (``rx_port_31_eco_passes.rst``). Run 32
rebuilt the partition on the mended credit RTL of ``475e43a`` on a new
machine: global route setup -0.5 ps, 154 router violations after four
passes, and after the ECO no router violation, setup -5.3 ps and hold
+2.7 ps in the stage; in sign-off DRC, LVS and the layout checks pass, setup
misses by 5.3 ps and output setup by 7.7 ps (``rx_port_32_credit_fixes.rst``).
Run 33 rebuilt it on the committed RTL of ``4541522`` with the gate copy
groups bounded to 30 um: after the ECO no router violation, setup -0.7 ps
and hold +3.9 ps, the slowest register clock pin at 65.9 ps against 101.8
ps, DRC, LVS, the layout checks and electrical pass, and sign-off's setup
misses by 0.7 ps at one register (``rx_port_33_bounded_gates.rst``).
Run 34 is run 33 with the trim stage: twelve cells on the worst paths swapped
to a faster flavour on the extracted ECO database, setup +3.3 ps and hold
+3.9 ps in the stage (``rx_port_34_trim.rst``). On a new machine the
partition was built again from the committed files of ``c67a831`` through
its detailed route, which gave run 33's global route (-2.9 ps, -5.2 ps)
and router passes (50,520, 9,429, 6,668 and 219 violations) again; its
first try was stopped by the out-of-memory killer at 49 GB, and the second
ran with a 32 GB swap file.

===  ======  =========  ========  ==========  ======  ========  ======  ==================
Run  Flops   Stage      WNS (ps)  TNS (ns)    Hold    Overflow  DRC     Area (um2), util.
===  ======  =========  ========  ==========  ======  ========  ======  ==================
1    35,517  synthesis                                                  26,635 synthesized
2    35,517  stopped
3    35,517  placement  -362.9    -614.8                                30,201, 48.9%
4    35,680  placement  -8,194.7  -398.5                                29,705, 48.2%
5    35,764  placement  -409.2    -337.5                                30,707, 49.7%
6    35,680  tree only
7    35,766  placement  -327.6    -372.8                                30,678, 49.7%
8    33,091  gpl (CI)                                                   26,215, 46.6%
9    33,091  placement  -328.7    -395.1                                28,305, 50.3%
10   33,888  placement  -51.1     -9.1                                  28,550, 50.0%
11   33,908  placement  -80.0     -27.0                                 28,537, 49.9%
12   33,908  placement  -25.7     -2.5                                  28,481, 49.8%
13   33,091  tree only
14   33,091  global     -500.6    -1,257.7    -158.7  0                 30,275, 54.0%
15   33,880  placement  -11.7     -0.2                                  28,476, 50.0%
16   33,880  tree       -5.8      -0.04       -47.2                     30,073, 52.6%
17   33,880  global     -108.9    -50.4                 0                 stopped in hold repair
18   33,880  global     -14.5     -0.39                 0                 hold repair running
19   33,880  global     -14.4     -0.41       -55.0     0                 30,091, 53%
20   33,880  global     -22.7     -1.00       -54.1     0                 30,107, 53%
21   33,880  routed     -53.7     -2.32       -53.5     0       11,474    30,104, 53%
22   33,880  routed     -37.8     -3.90       -16.4     0       346       30,103, 53%
23   33,880  global     -27.9     -1.58       -13.9     0                 30,293, 53%
24   33,880  global     -27.9     -1.58       -13.9     0                 30,293, 53%
25   31,354  routed     -16.4     -0.54       -3.9      0       194       28,496, 54.6%
26   31,354  ECO        -15.2     -0.10       +0.6      0       29        28,501, 55%
27   31,354  global     -12.7     -0.08       -1.5      0                 28,552, 55%
28   31,354  tree       -0.8      -0.001      5.0                         28,527, 54%
29   31,354  global     -12.7     -0.08       -1.5      0       171       28,552, 55%
30   31,354  routed     -22.2     -0.51       -5.1      0       171       ECO running at landing
31   31,354  ECO        -6.1      -0.04       +5.9      0       2         28,413, 54.7%
32   31,329  ECO        -5.3      -0.007      +2.7      0       0         28,641, 54%
33   31,329  ECO        -0.7      -0.001      +3.9      0       0         28,789, 55%
34   31,329  trim       +3.3      0           +3.9      0       0         28,789, 55%
===  ======  =========  ========  ==========  ======  ========  ======  ==================


2. Records
==========

The runs that decided something have a record of their own in this folder:
the first synthesis and outline (run 1), the placement runtime (run 2), the
first placed timing (run 3), the unbuffered scan enable (run 4), the
script edited during a run (run 5), the first clock-tree trial (run 6), the
reference placement (run 7), the reset tree and registered dispatch issue
(run 10), the paths that run 10 left (run 11), the lane write select
(run 12), the clock tree structure (run 13), the first clock tree and
global route (run 14), the clock gates split for the tree (run 16), and
the global routes with repair on both trees (runs 17 and 18), and the
first detailed route, stopped for memory (run 19), the rebuild with
the detailed router on four threads (run 20), the first routed
partition and sign-off run (run 21), the input hold and the four
router passes (run 22), the flow's hold budgets (run 23), and the window
depth of 16 with the bank columns and even placement (run 25, two records),
the ECO on the routed database and its router stops (run 26), and the
tree stage's gate enables and memory clock buffers (runs 27 and
28), the runs on the committed RTL of the credit fixes (runs 30 to 33),
and the flavour trim on the ECO database (run 34).
Run 15 repeats run 12's placement on the merged RTL and has no record of
its own.
The top's equivalence and RTL checks with the stitched scan have a record
of their own as well (``ozieri_tl_logic_checks.rst``).


3. Top-level runs
=================

The top runs below take the top's netlist through its own floorplan, power
grid and placement, reading the partition's abstract and timing views of
the stage named. Timing is setup at SS in functional mode with ideal
clocks. A slack at a partition pin rests on the partition's view, so it is
an estimate until the views come from the routed partition.

===  ========  ======================  ========  ========  ===========================
Run  Commit    Partition views         WNS (ps)  TNS (ns)  Worst endpoint
===  ========  ======================  ========  ========  ===========================
1    16efb85   run 9, placement        -114.7    -0.24     ``u_port3/rst_n``
2    1c64fa5   run 9, placement        -75.4     -0.10     ``u_port3/disp_ready``
3    fe24f30   run 14, after the tree  tree                tree trial, stopped
4    fe24f30   run 15, after the tree  -24.2     -0.05     ``fab_c1_route[20]``
5    fe24f30   run 15, after the tree  tree                tree and repair, stopped
6    0051379   run 15, after the tree  tree                tree, stopped in repair
7    7711d5f   run 15, after the tree  tree                tree, stopped in repair
8    b51d15a   run 15, after the tree  tree                tree, stopped in repair
9    b51d15a   run 15, after the tree  tree                hold repair stopped (RSZ-0060)
10   8897591   run 15, after the tree  tree                legalization failed (DPL-0036)
11   c7e6531   run 15, after the tree  -307.2    -4.12     ``apb_pready`` scan input
12   c7e6531   run 15, after the tree  global              pin access stopped (DRT-0073)
13   c0f5edc   run 15, after the tree  global              repair running at landing
14   540fb2a   run 16, after the tree  -377.5    -13.45    ``u_fab_arb.credit_take_q``
15   0e73199   run 20, after the tree  -261.8    -4.61     ``u_fab_arb.credit_take_q``
16   9d3a6cf   run 20, after the tree  -57.0     -0.79     ``u_fab_arb`` credit logic
17   2d5f585   run 20, after the tree  -35.6     -0.36     ``u_fab_arb.credit_one_q``
18   70db582   run 21, after the tree  -187.9    -13.49    ``u_fab_arb.credit_take_q``
19   036f103   run 22, after the tree  -29.1     -0.37     ``u_fab_arb.grant_q[0][4]``
20   c437a5f   run 22, routed          -213.0    --        ``u_fab_arb.start_q[1]``
21   d8f960d   run 24, after the tree  -202.3    -3.50     ``u_fab_arb.hit_q[1][6]``
22   c9959a8   run 25, placed          -25.4     -0.26     ``u_fab_arb.credit_take_q``
23   ecd152f   run 25, placed          -6.0      -0.01     tag bank 0 ``addr_in[4]``
24   ecd152f   run 25, placed          -19.5     -0.05     ``u_fab_arb.credit_one_q``
25   e03b71c   run 25, placed          -5.9      -0.01     tag bank 0 ``addr_in[3]``
26   e03b71c   run 25, after the tree  -18.0     -0.38     ``chan_data[905]``
27   ecd152f   run 25, after the tree  -58.9     -0.28     ``u_fab_arb.credit_one_q``
28   b5aec55   run 25, routed          tree                tree on run 27's placement
29   636b251   run 25, routed          tree                tree on run 27's placement
30   9be78cc   run 25, routed          -61.6     -1.57     ``u_fab_arb.credit_one_q``
31   01389df   run 25, routed          place               diverged (GPL-0307)
32   b5aec55   run 25, routed          -205.1    -6.65     ``u_fab_arb.credit_one_q``
33   5f6d5ff   run 25, routed          -36.2     tree      slot bits on copies, one chain
34   5f6d5ff   run 25, routed          global              stopped in repair (RSZ-3006)
35   5f6d5ff   run 25, routed          tree                chain per port; machine replaced
36   see text  run 30, after the tree  -26.5     -0.11     tag bank 0 ``addr_in[6]``
37   none      run 30, after the tree  tree                trial, slot bit clusters, ended
38   6928eba   run 31, final           -47.4     -0.19     tag bank 1 ``addr_in[4]``
39   28568d9   run 32, after the tree  -115.5    -31.0     ``chan_data[927]``
40   c3070b0   run 32, final           place               diverged (GPL-0307)
41   c3070b0   run 32, final           -173.5    -0.41     global route stopped, 22 iter.
42   2b425fe   run 32, final           -40.8     -0.17     tag bank 0 ``addr_in[4]``
43   68d281d   run 34, final           -105.2    --        port 3 slot bit gate copy
44   c67a831   run 34 again, placed    -7.1      -0.02     ``chan_hdr[453]``
===  ========  ======================  ========  ========  ===========================

In run 1 synthesis had merged the four partition reset registers into one
flop, which had to reach all four partitions. Each now runs on its
partition's group clock, which keeps them apart, and run 2 no longer shows
the path. Run 2's worst path is the fabric arbiter's grant into
``disp_ready``, which the partition of run 9 used deep in its dispatch
logic (525 ps of setup at the pin in its view). The partition of run 15
takes that input only into its output and skid registers (17 ps of setup at
the pin), and run 4 closes the top within the placed slack target.

Run 3 tried the top's clock script. The tree builder balanced the top
group against the partitions' views, whose clock-tree paths carry the
partition's insertion delay of run 14's tree (up to 648 ps), with a chain
of 20 delay buffers ahead of the top group's gate, so the top's own
registers were clocked at a mean of 1,164.7 ps. The script's own balance
loop then started to add buffers ahead of each partition pin, and the run
was stopped: both the partition's tree and the balance target need the
partition's routed insertion delay first.

Run 5 built the top's tree on run 4's placement. The tree builder again
balanced the top group against the clock-tree paths of the partition's
views, and the script's balance loop then added 5 to 8 buffers ahead of
each partition pin, so every group reaches its registers at a mean of
1,005 to 1,030 ps, against 595 ps of insertion from the top clock port::

   clock: group top arrives at 1014.4 ps with 0 balance buffers
   clock: group u_port0 arrives at 1029.9 ps with 8 balance buffers
   clock: group u_port1 arrives at 1005.1 ps with 6 balance buffers
   clock: group u_port2 arrives at 1020.8 ps with 5 balance buffers
   clock: group u_port3 arrives at 1005.0 ps with 5 balance buffers

The repair after the tree was stopped. The clock stage frees ``test_mode``
and ``scan_en`` so that shift paths are repaired for hold, which at the top
also opens the APB clock mux to the top group, so the repair saw the APB
registers clocked by both clocks (setup -4,381 ps at
``u_apb_csr.scratch_q[26]``, hold -987 ps at ``apb_pready``). The top's
clock stage must keep ``test_mode`` held and repair shift hold in the shift
mode's own constraints, and its tree needs a trunk that does not wait for
the partition's full insertion delay. Both are open.

Runs 6 to 10 rebuilt the top's clock structure on run 4's placement. Each
figure below is the mean arrival of a group's registers at SS, estimated
from placement with both corners loaded, where a partition's registers are
its pin's arrival plus the partition's mean insertion delay of 422.6 ps
(the run 15 tree). The tree builder now runs without the partition view's
insertion delay and only below the top group gate, the arbiter's slot
gates and the APB clock mux. The rest is built by the clock script: a
buffer at the clock pin and one among the five group gates, which are
five-finger gates, repeater chains at most 130 um apart from each partition
gate to its pin, and a buffer that takes the eight slot gates straight from
the top group gate.

===  =====================================  ======  ======  ======  ======  ======
Run  Change                                 top     p0      p1      p2      p3
===  =====================================  ======  ======  ======  ======  ======
5    before (balanced)                      1,014   1,030   1,005   1,021   1,005
6    no view insertion delay (balanced)     839     827     817     819     836
7    repeaters at 70 um (before balance)    645     904     753     761     902
8    trunk buffers, ICGx5, 130 um           655     768     639     648     770
9    slot gates off the top tree            606     772     644     653     776
9    after balance                          766     772     790     772     776
===  =====================================  ======  ======  ======  ======  ======

The outer partitions' pins are 339 and 351 um from the group gates, and
their chains bring the clock there at about 350 ps, so with the
partition's own 422.6 ps every group is balanced at about 770 ps, against
595 ps from the clock pin. The partition's tree of run 16 is about 120 ps
earlier, which the top has not yet been balanced to.

Hold repair after the tree failed in run 9 and 10. At FF with scan_en free,
9,714 endpoints missed hold in run 9, most of them scan inputs between
registers on branches of the top group tree that differ by up to 170 ps,
642 of them registers reset from the synchronizer on the ungated trunk,
which was clocked 440 ps before the groups at FF, and the flit inputs of the
partitions, whose registers are clocked about 110 ps after the top's mean
at FF though they are balanced to it at SS. Run 10 moved the controller's
registers and the reset synchronizer behind a chain of 13 delay buffers, to
745 ps at SS, and let hold repair add buffers without a bound: it added
25,427 and still left 9,185 endpoints, and the north strip could not
legalize them. The top now repairs hold after global routing only, at most
10% of its instances, and the skew of its own tree is open.

Run 11 repeated run 10's tree with setup repair only after it. Its worst
setup path is the shift path from a core clock register into the APB
register behind ``apb_pready``, timed because ``scan_en`` is free in repair
(-307.2 ps), and the worst core clock path is -181.4 ps at
``u_fab_arb.credit_take_q[1][2]``. Hold reads -367.0 ps and -250.3 ns of
total slack at FF. Run 12's global routing stopped at pin access: the
detailed router found no access point for ``u_port0/cfg_enable``, an M5 pin
on the partition's north edge that lies on a top M5 track, while the same
pin of the other three partitions has one. Run 13 routes globally without
the access points, and its repair had not finished at landing.

The cause of run 12's stop was in the partition. Its clock pin was 48 nm
wide and centred on the north die edge, so the abstract's obstructions,
which follow the block's bounding box, reached 0.25 um past the outline
over every north pin. The router works out access once for the four
identical partitions and checks ``u_port0`` for all of them, so the same
pin of the other three had none either, which the paragraph above wrongly
states. The partition's floorplan now places a pin one track wide inside
the die (see run 19's record).

Run 14 balanced the top to run 16's partition views, whose mean
insertion is 320.0 ps against run 15's 422.6 ps. The groups now meet at
about 670 ps (estimate, SS, both corners loaded)::

   clock: group top arrives at 664.3 ps with 2 balance buffers
   clock: group u_port0 arrives at 669.7 ps with 0 balance buffers
   clock: group u_port1 arrives at 687.0 ps with 6 balance buffers
   clock: group u_port2 arrives at 669.0 ps with 5 balance buffers
   clock: group u_port3 arrives at 672.9 ps with 0 balance buffers
   clock: controller registers at 643.2 ps with 9 delay buffers

Hold repair after the tree, stopped at 10% of the instances, added 6,477
buffers, still left the worst endpoint at -222.4 ps (``u_port1/rst_n``),
and 4,104 cells could not be legalized in the north strip, so the stage
failed. Global routing therefore started from the tree's own database
(``cts_tree.odb``), carried onto the narrowed abstract through DEF
(``scripts/top_abstract.tcl``). Pin access then completed in 7 minutes at
8 threads with no pin left without an access point, and global routing
ended without overflow (1,909,057 um, 73% of the core including the
partitions). Setup repair on 20% of the failing endpoints left -274.4 ps
before legalization, and the stage's report reads -377.5 ps at
``u_fab_arb.credit_take_q[1][2]`` and -263.0 ps of hold at
``u_port1/rst_n`` (-345.5 ns in total at FF). The partitions' reset
registers run on their group gates' outputs, about 190 ps after the clock
pin, while the partitions' views require ``rst_n`` to hold until 636 to
766 ps. The top's detailed route was stopped at its start, since the
partition's detailed route held 38 to 43 GB of the machine's 47.

Top runs 15 to 17 read views written from run 20's tree (mean insertion
321.9 ps), and their figures come from the clock stage's report, with
propagated clocks, placement parasitics, setup at SS and hold at FF with
``scan_en`` free, so they are estimates. Run 15 repeats run 14's flow on
these views. Its worst setup path starts at ``u_port3/disp_valid`` and
crosses 470 um of the north strip to the arbiter's control logic, which
the placer had pulled west towards the tag banks (x = 315 to 370 um)::

   u_port3/disp_valid 885.9 (697,5) -> place35576 (836,272) -> place35575 (690,273)
    -> place35573 (534,289) -> rebuffer53892 (479,290) -> _31173_/A 1220.4 (369,300)
    ... 14 stages ... u_fab_arb.credit_take_q[1][0]/D 1786.6 (319,285)   slack -261.8

Run 16 holds the arbiter's 158 control registers and the 1,667 cells of
their fan-in in a 42 x 10.8 um zone at the centre of the row, which took
these paths from -335.3 to -74.6 ps at placement and to -57.0 ps after the
tree. The same run cut the top group's 4,054 ungated registers, which the
tree builder had spread from 665 to 842 ps along the 900 um strip, into 14
regions of at most 600 registers and 120 um, each with a repeater chain
from the group gate and a local tree, balanced with buffers after each
region's last driver. It also clocks each ``port_rst_n_q`` register
through 9 to 15 delay buffers to its partition's register arrival (pin
arrival plus mean insertion), so ``rst_n`` left the worst hold endpoints.
Run 17 builds the top's clock cells in SLVT, the partition's flavour. In
LVT the top's registers arrived at FF at 0.54 of their SS arrival, against
0.72 inside the partition, so groups balanced at SS were about 120 ps
apart at FF and every flit input missed hold.

=================================  ==============  ==============
Figure (after the tree)            Top run 15      Top run 17
=================================  ==============  ==============
Setup (WNS ps, TNS ns)             -261.8, -4.61   -35.6, -0.36
Hold (WNS ps, TNS ns)              -275.0, -284.8  -110.6, -211.9
Group arrivals (ps, SS)            682 to 700      616 to 632
Controller registers (ps, SS)      650             574
Utilization                        73%             73%
=================================  ==============  ==============

Run 15's hold misses at FF, 8,429 endpoints, are mostly the flit inputs
of the partitions (2,048 endpoints, -218.8 ns in total, worst -121.5 ps)
and scan inputs (6,134, -55.2 ns, worst -166.7 ps). In run 17 the worst
are still the flit inputs (``u_port3/flit_data[53]`` at -110.6 ps) and the
APB registers (``u_apb_csr.scratch_q[28]/D`` at -117.2 ps); a breakdown by
kind was not made for runs 16 and 17. The groups remain above the 595 ps
target: the outer partitions' clock pins are reached at about 360 ps in
LVT (port buffer, riser, trunk buffer, group gate and three repeaters),
and the partition adds 322 ps. A trial without the trunk buffer came out
38 ps later and was dropped. The global routes of runs 16 and 17 were
stopped, or not started, while the partition's detailed route held up to
41 GB, so the top has no global-route figures on these changes, and hold
repair has not been tried on them.

Top run 18 took run 17's flow, on views of run 21's tree (mean insertion
321.9 ps), through global and detailed routing, fill and GDS, the first
time for the top. Its slack in the table is that of the routed database
with extracted parasitics, read by the ECO stage before its steps (which
were off). The groups arrive at 616 to 632 ps after the tree, as in run
17. Global routing ended with no overflow and 1,813,940 um of wire, at
-92.5 ps of setup and -202.0 ps of hold. The detailed router ran two
passes on eight threads in 58 minutes (21.7 GB at its peak) and left 4,897
violations, with 1,649,499 um of wire and 758,648 vias. After routing,
setup is -187.9 ps in the arbiter's credit logic
(``u_fab_arb.credit_take_q[1][0]``, -13.49 ns in all) and hold -179.7 ps
at FF, with 4,890 endpoints failing with the scan controls free
(-314.0 ns in all). The first top run of detailed routing was stopped in
its second pass, after a first pass of 26 minutes with 27,406 violations,
and started again with the two-pass limit. Sign-off's timing run on the routed top
(``--only timing,layout``) reads -116.9 ps of setup at SS and -139.3 ps
of hold at FF (``apb_pwdata[28]`` to ``u_apb_csr.scratch_q[28]``, 5,057
endpoints); its other misses stand in ``signoff/pending``.

Top run 19 took the top from its synthesis (with the ``tcc`` change of
``8c540b5``) to the tree, on views of run 22's tree (mean insertion 321.9
ps), with the group repeaters at 65 um instead of 130 um and the
partitions' halo edges half a row in (``036f103``). On the power grid, the VSS rail at 270.54 um, the first row
above the partitions, now has 511 vias to the straps, against 19 in top
run 18, where it reached the grid only between the partitions.

The groups arrive at 629 to 634 ps at SS after balance, 8 to 13 ps later
than in top run 18, and the top's regions took 129 balance buffers. At FF
the partitions' clock pins are reached at 207 to 219 ps, 32 to 44 ps
earlier than in top run 18 (251.6 ps at ``u_port0/clk``). With the
partition's input delay cells in its views, the flit inputs miss hold at
FF by 45.1 to 57.4 ps, against 121 ps in top run 18, and meet it at SS by
36.8 to 47.9 ps. The worst hold at FF is -79.1 ps at
``u_cpl_route.write_data_q``, and setup in the ``clk`` group is -29.1 ps;
the -182.4 ps in the table's TNS is one shift path into ``apb_pready``,
which the stage times with ``scan_en`` free. These are the stage's own
figures, with placement parasitics, and the run had no hold repair.

With hold repair after the tree (``6fb783b``), repair reached its 10%
buffer limit (RSZ-0060) and legalization then failed on 3,999 hold
buffers (DPL-0036). With the port strip inclusive and a reach of 1,000 by
400 um, legalization had not ended after 50 minutes on one thread and was
stopped, so the top has no global route on this flow yet.

Top run 18's whole ``signoff run`` ended in this session, at ``0509d95``,
the commit that built it, in a worktree of that commit beside the build
of runs 21 and 18. It passes 19 checks (lock, size, structure, design,
bench, gatesim, coverage, placement, grid, crossings, mutants, power,
macros, parasitics, corners, exceptions, constrained, sdc, goals), and
its misses are those of ``signoff/pending``: DRC reads 1,028 markers in
11 judged rules on 681 of the die's 3,404 windows, nearly all of them M4
spacing and bends in the arbiter zone, where the router had stopped. The
clocks check, which the group runs had not reached, fails on port skew
(82.9 ps against 50 at six port registers, ``fab_c0_route[14]``) and on
clock slew at TT (218 ps against 60 at 54 APB register clock pins); it
had no pending row, so the run's verdict was FAIL, and the row now stands
in ``signoff/pending``.

Top run 20 took top run 19's synthesis from the floorplan with a port
strip of 24 rows instead of 12 and, for the first time, views of the
routed partition (run 22's final database). Those views first read a mean
insertion of 165.9 ps, since ``extract_parasitics`` leaves the timer
without the wires until a SPEF is read; with the final stage's SPEF they
read 282.9 ps, against 321.9 ps from run 22's tree. The groups then meet
at 582 to 596 ps after balance (SS, estimate), against 629 to 634 ps.

Hold repair after the tree may now take the kit's HB delay cells (35 ps
at FF in 1.4 sites of HB4xp67, against 13 ps in one site of BUFx2). With
the flit inputs included, repair met hold everywhere with 8,439 cells,
but the flit inputs' cells found no room in the port strip: legalized up
to 160 um away, they took the flit inputs' setup to -1,107 ps
(``u_port0/flit_valid``). The flit inputs are now left out of repair
(``hold_repair_skip``), and the run repaired hold with 6,471 HB4xp67 and
14 BUFx2, all legalized within 9 um::

   clock: group top arrives at 582.1 ps with 1 balance buffers
   clock: group u_port0 arrives at 588.1 ps with 0 balance buffers
   clock: group u_port2 arrives at 595.6 ps with 6 balance buffers
   worst slack max -151.5   (u_apb_csr.scratch_q[31]/SI, path delay group)
   worst slack min -45.5    (u_port0/flit_data[33])
   tns min -22746.0

Setup in the ``clk`` group is -32.3 ps, on shift paths timed with
``scan_en`` free. The flit inputs miss hold at FF by up to 45.5 ps: at SS
the groups meet, but at FF the partitions' registers come later than the
top's, since more of their clock path is wire. The partition takes 40 ps
of that in run 23's flow; the rest needs a balance of the groups that
holds at both corners.

Global routing of top run 20 ended without overflow (1,832,506 um), and
the repair after it put 1,944 buffers on 1,495 nets for slew and took
setup from -264.1 to -213.0 ps (``u_fab_arb.start_q[1]``). The
incremental route after that repair then ended with congestion
(GRT-0116), and the stage stopped. A second run of the stage let the
incremental route end with its overflow, to have a database to read: with
global-route parasitics it reads -225.3 ps of setup and -178.1 ps of hold
(TNS -131.4 ns) at FF, so the hold that the tree stage repaired with
placement parasitics does not hold once the wires are routed. The stage
meant to fail after writing that database, on the congestion report, but
the incremental route writes none, and the database came out as
``grt.odb``; it was renamed by hand. The stage now reads the route's
warning (GRT-0115) from its log and fails on it: the check flags top run
20's log and passes run 22's. Where the overflow lies was not read.

Top run 21 rebuilt the top from synthesis on a new machine (``d8f960d``),
with the abstract of run 24's placement and the timing views of run 24's
tree, each corner written in a session of its own. At the tree the groups
meet at 622.9 to 634.9 ps (SS, estimate; the views read a mean partition
insertion of 321.9 ps), hold repair put in 7,050 buffers, and the flit
inputs miss hold by up to 19.6 ps (``u_port3/flit_data[17]``), against
45.5 ps in top run 20, from the partition's 40 ps flit budget. Setup is
-160.9 ps on the path-delay group (``apb_pready`` scan input) and -80.1 ps
in ``clk`` (``u_fab_arb.hit_q[1][6]``). The APB scratch registers' clock
pins, where top run 18 failed the clock slew limit at 218 ps, read 37.5 ps
at TT here (estimate after the tree). Global routing then ended without
overflow, and so did the incremental route after the repair, which put
1,893 buffers on 1,399 nets for slew (1,838,157 um, 73% of the core);
the global-route check passed on an empty incremental log. With
global-route parasitics: setup -202.3 ps (``clk`` group -133.2 ps at
``u_fab_arb.hit_q[1][6]``), hold -69.3 ps on shift paths into
``u_fab_arb`` slot registers, the flit inputs -45.3 ps, TNS -31.6 ns,
against -178.1 ps and -131.4 ns in top run 20's congested database. The
tree's hold estimate again does not hold once the wires are routed. The
top was not routed in detail this session: its views are the partition's
tree's, not the routed partition's.


Top runs 22 to 27 read views of the reworked partition (``WINDOW_DEPTH``
16, die 210.816 x 252.45 um), those of its placement for the placed
figures and those of its tree (run 25 of the partition's build, mean
insertion 326.3 ps) from the tree on; their table figures are setup at
placement. The die is 880.902 x 358.020 um (315,383 um2) in every one.
Run 22 repeats top run 21's flow on these views as the reference. Runs 23
to 27 plan the north strip from the dispatch data flow: a port stage over
each partition's dispatch pins, the channel registers and multiplexers in
a band under the fabric pins spread over the middle half of the north
edge, and the arbiter's zone sized for its pins. Run 25 gives the arbiter
its own ``consumed`` register and run 26 chooses each port's read slot in
its stage. Runs 23 to 25 ran steps of the changes that ``ecd152f`` and
``e03b71c`` hold. Run 26 also takes the tree on wide trunk wires with
repeaters 120 um apart and the slot gates on chains by port. The records
of the north strip (runs 22 to 27), the clock trunk (run 26) and the grid
rails (run 22) give the figures.

The views of the placed partition, whose clock pin loads 5,764 fF, made
the trees of runs 22 and 25 meaningless (about 2.4 ns to every
partition); run 22's tree was repeated on the tree's views and run 25's
was stopped. With the tree's views the groups meet at 620.2 to 636.2 ps
in run 22 (6,912 hold buffers, 8.56% of the top's cell area) and at 609.2
to 615.7 ps in run 26 (3,855, 4.61%) and at 609.8 to 619.6 ps in run 27
(3,731, 4.42%), all estimates against 595 ps. Run 27's worst setup path
after the tree is -135.1 ps in the ``clk`` group, at the copy of
``grant_q`` that steers the channel multiplexers, and the flit inputs
miss hold at FF by up to 60.6 ps.

The table gives the bins of the north strip whose placement RUDY, the
placer's estimate of routing demand over supply, is above 100%, the extra
iterations that a global route of the placed database needed to end
without overflow (a probe without repair), and the hold repair after the
tree.

=================  =======  =======  =======  =======  =======  =======
Figure             Run 22   Run 23   Run 24   Run 25   Run 26   Run 27
=================  =======  =======  =======  =======  =======  =======
RUDY over 100%     2,400    18,881   19,216   19,292   8,789    2,208
GRT iterations     5        over 9   over 11                     4
Hold buffers       6,912                               3,855    3,731
Hold share         8.56%                               4.61%    4.42%
Utilization        72%      72%      72%      72%      72%      72%
=================  =======  =======  =======  =======  =======  =======


Top runs 28 to 31 read the views of the partition's routed database (run
25, mean insertion 267.8 ps). Run 28 rebuilt run 27's tree on run 27's
placement as the reference, run 29 rebuilt it with a buffer beside the top
group gate at the start of every chain, and run 30 took the top from the
floorplan with the APB registers in a zone at the west pins, scan
segments that start on a core clock flop and the partitions balanced
20 ps ahead of the top. Run 31 repeated run 30 without the grant copy in
the arbiter's zone and stopped in global placement. Run 30's global route
was stopped in its 15th extra iteration. The record of these runs
(``ozieri_tl_28_clock_causes.rst``) gives the causes. The table gives the
figures after the tree (estimates, setup at SS, hold at FF).

=================================  ===============  ===============  ===============
Figure                             Run 28           Run 29           Run 30
=================================  ===============  ===============  ===============
Groups after balance (ps)          608.7 to 619.7   551.3 to 561.1   549.0 to 578.1
Setup, ``clk`` group (ps)          -130.2           -110.6           -141.8
Setup, path-delay group (ps)       -146.8           -97.5            +149.8
Hold, flit inputs (ps)             -8.8             -38.3            -10.1
Capture setup (ps)                 -765.7                            -100.3
Hold buffers                       4,202, 4.94%     3,436, 4.08%     3,914, 4.60%
=================================  ===============  ===============  ===============

Top run 32 took the flow of ``b5aec55``, before the changes of runs 29 to
31, from synthesis through the tree on the same routed views. It gives
the reference for a whole run on them: the groups reach 698.5 to 707.7 ps
after balance, setup misses by 205.1 ps at ``u_fab_arb.credit_one_q`` and
hold by 44.4 ps, and hold repair placed 6,205 buffers (7.47% of the top's
cell area, under the 8% limit). Its global route, like run 30's, did not
converge. A diagnostic global route of its tree with congestion allowed
ran ten extra iterations at a time and was stopped after about 85 minutes
without converging. After each round the router took the wide-wire rule
off a few of the hand-built clock nets to make room (GRT-0273 on 11 nets,
among them ``clk_group_p0_3``, ``clk_group_p1_1``, ``clk_top_chain_1_1``
and the builder's root nets of two slot gates). The
congested areas therefore lie on the paths of the group and chain nets,
whose wide rule the placement-stage route of run 27 did not carry.

Top runs 33 to 36 trace that overflow to the trees below the arbiter's
slot gates (``ozieri_tl_33_slot_bits.rst``). A diagnostic global route of
top run 30's tree put 8,450 of its 8,556 overflow in port 3's stage, where
hold repair had placed 1,418 buffers, since the builder rooted port 3's
slot trees between the stage and the arbiter's bits of the slot. Runs 33
to 35 (on ``5f6d5ff`` with the clock script changed in the working tree;
their databases were lost with their machine) moved those bits to copies
of the slot gates, kept the nets to the partitions' clock pins on default
wires and lifted the clock gates' hold for the electrical repair. Top run
36 repeats that flow from synthesis, on views of run 30's placement and
tree, and is the first top run since top run 18 whose global route after
the tree converges: 9 extra iterations, no overflow, setup -26.5 ps and
hold -16.0 ps after repair, 3,366 hold buffers (4.00%). The flow of top
run 36 is the commit that adds this paragraph; its setup in the table is
at global route. Top run 37 tried copies per cluster of slot bits in a
separate working tree, which removed the builder's clones of port 0's
copies but cut the bits into too many clusters; it ended with its session
before global routing and is not in the repository.
Top run 38 (``6928eba``) joins the slot bits into clusters by their gaps
and reads the views of run 31's final partition database from its
floorplan on. Ports 0 and 3 get two clusters each, the builder makes no
copy, and global routing after the tree converges after 9 extra
iterations: setup -47.4 ps at tag bank 1's address, whose clock comes
74.5 ps before the launching register's, hold -18.7 ps at slot registers
from the dispatch pins, 3,130 hold buffers (3.74%)
(``ozieri_tl_38_final_views.rst``).
Top run 39 (``28568d9``) rebuilt the top on the mended credit and test
RTL, on views of run 32's tree. Global placement stopped once with
RSZ-2008 in its rebuffering, which the read slot select nets now avoid.
Placed setup is -201.6 ps at the new lending path from ``cfg_enable``, and
global routing after the tree had not converged after 32 extra iterations,
when it was stopped (``ozieri_tl_39_credit_fixes.rst``).
Top runs 40 to 42 (record ``ozieri_tl_42_fence_joins.rst``) rebuilt the
top on the RTL that registers ``cfg_enable`` in the arbiter and the tag
bank busy flags, with views of run 32's final database (268.3 ps). Top run
40 stopped in global placement with GPL-0307 (divergence), and the top now
places with a maximum density step of 1.03. Top run 41 placed at -15.4 ps,
and its global route did not converge: the overflow lay along the north
edges of the port stages, where the tree's hold buffers stood in a line
outside the fences. Top run 42 (``2b425fe``) lets new cells inside a fence
join its group and converges after 4 extra iterations, with setup -40.8 ps
and hold -21.0 ps after global routing.
Top run 43 (``68d281d``, record ``ozieri_tl_43_group_balance.rst``) read
the views of run 34's final database (261.2 ps) and balances the clock
groups again on the global routes, where port 0's group had come out 72 ps
ahead of the top's registers: hold after global routing went to -1.3 ps,
and setup missed by 105.2 ps at the enables of port 3's far slot bit gate
copies. Its detailed route was running when its machine was shut down.
Top run 44 (record ``ozieri_tl_44_placed_views.rst``) placed the top on a
new machine with the slow view of the placed partition, whose clocks are
ideal like the top's at placement, at -7.1 ps and TNS -0.02 ns; its tree
stage on those views was stopped for the partition route's memory.


4. Flat timing and targets
==========================

``make flat-timing`` read sign-off's final netlists and parasitics of run
22 (its timing group run) and top run 18 (its whole run), one mode and
corner a session. Slack is in ps; the boundary columns count only paths
that cross a partition pin. The figures of run 21 with top run 18 follow
in brackets.

=======  ======  ================  ================  =================  ================
Mode     Corner  Setup             Hold              Boundary setup     Boundary hold
=======  ======  ================  ================  =================  ================
func     SS      -105.3 (-182.8)   -156.4 (-156.9)   -91.0 (-131.2)     -25.4 (-63.4)
func     FF      120.7 (77.8)      -139.1 (-139.3)   120.7 (77.8)       -36.9 (-87.1)
shift    SS      -22.6 (-70.3)     -182.8 (-183.2)   13.5 (-70.3)       61.5 (-31.1)
shift    FF      128.4 (128.4)     -146.0 (-146.2)   320.2 (315.4)      5.0 (-45.0)
capture  SS      -290.3 (-290.3)   -182.8 (-183.2)   -67.4 (-80.3)      37.9 (-56.1)
capture  FF      131.5 (85.7)      -146.0 (-146.2)   131.5 (85.7)       -28.1 (-77.3)
=======  ======  ================  ================  =================  ================

The worst paths lie inside the top (its APB registers for hold, the APB
ready path in capture), which top run 18 leaves unrepaired, so they do not
change. Run 22's input delay cells take the boundary hold at FF from -87.1
to -36.9 ps. The clock reaches the latest sink 746.2 ps after the top's
clock port, and the spread is 178.5 ps, both set by top run 18's tree.

``make targets`` on run 22's final database and SPEF, top run 18's final
database, these flat summaries and the four drop reports (the partition's
whole run on run 21, its shift run on run 22, the top's whole run and its
shift run on top run 18)::

   channel u_port0 to u_port1                0 to 12 um           11.610 um        PASS
   ozieri_tl SLVT share of cells             <= 25 %              7.60 %           PASS
   ozieri_tl hold buffer area                < 8 % of cell area   0.00 %           PASS
   rx_port utilization                       54 % +- 2            52.67 %          PASS
   rx_port core aspect (height / width)      1.20 +- 0.01         1.200            PASS
   rx_port SLVT share of cells               <= 25 %              6.02 %           PASS
   rx_port hold buffer area                  < 8 % of cell area   3.96 %           PASS
   rx_port clock insertion (SS)              <= 350 ps            356.8 ps         FAIL
   rx_port clock skew (SS)                   <= 80 ps             74.3 ps          PASS
   clock insertion from the top port (SS, flat)  <= 595 ps        746.2 ps         FAIL
   clock skew across the hierarchy (SS, flat)    <= 100 ps        178.5 ps         FAIL
   rx_port IR drop, traffic                  <= 0.5 %             0.723 %          FAIL
   rx_port IR drop, shift                    <= 0.5 %             0.156 %          PASS
   ozieri_tl IR drop, traffic                <= 1.9 %             41.212 %         FAIL
   ozieri_tl IR drop, shift                  <= 1.9 %             8.071 %          FAIL

The other two channels read 11.610 um as well. The partition's shift drop
comes from a run of ``--only power,ir`` on ``rx_port_shift`` whose
workload now runs reset and configuration at the shift period
(``+prologue_ns=8``): 35.84 mW and 0.98 mV. The top's fabric drop is that
of its whole run: VSS 41.2% at the first row above the partitions (the
rail that top run 19's grid joins to the straps) and VDD 3.14% at an
output buffer on the north edge (463.7, 364.2 um).
