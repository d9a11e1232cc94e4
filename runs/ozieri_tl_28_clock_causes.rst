.. ---------------------------------------------------------------------------
.. ozieri_tl_28_clock_causes.rst
.. Top timing after the tree, traced to its causes
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl runs 28 to 31: top timing after the tree, by cause
=====================================================================

1. Result
=========

Top runs 28 to 31 read the views of the partition's routed database (run
25, mean insertion 267.8 ps, against 326.3 ps in the tree's views that top
run 27 read). Top run 28 rebuilt top run 27's tree on top run 27's
placement with these views and is the reference. Top run 29 rebuilt the
tree on the same placement with the changed clock script. Top run 30 took
the top from the floorplan through the tree with every change, and its
global route was stopped. Top run 31 repeated run 30 without the grant
copy in the arbiter's zone and stopped in global placement. All figures
after the tree rest on placement parasitics, at SS for setup and FF for
hold, with typical-only memory views, so every one is an estimate.

The groups now meet under 595 ps, the APB clock has a tree, and the
path-delay group passes. Setup in the ``clk`` group and the flit inputs'
hold still miss. None of the causes found lies in the arbiter's logic
alone, though its logic depth is part of the remaining setup miss.

2. Causes
=========

2.1 Clock insertion
-------------------

The top group gate drove the first stage of all 18 repeater chains (15
regions and the arbiter's slot gates) itself: 1.8 mm of wire and 93 fF on
one ICGx5. Its output slew was 213 ps, and the first repeaters saw the
clock 140 to 180 ps after the gate's clock pin. The far west region (the
tag banks' registers, 437 um from the gate in four stages) then came last,
and every other region and group was balanced up to it. Top run 28's
report of the west region's last register::

   clkbuf_top_region_0_1/A     BUFx16f   333.6   net net41128
   load_slew41130/A            BUFx16f   266.0   net clk_top fanout 19
   u_tcc.u_gate_top.u_icg/CLK  ICGx5      88.7   net clk_trunk

With the partition's routed views, the top group became the latest group
(608.7 ps before balance, the outer partitions 553.6 and 561.1 ps).

2.2 APB clock
-------------

The placer set 311 of the 324 registers on the APB clock about 360 um east
of the clock mux, by the core domain's status snapshot, and 13 beside the
``apb_`` pins. The tree builder copies a clock gate whose sinks form clusters
far apart and moves the far cluster to the copy, but it builds no tree
under the copy, since the copy's net was not among the nets it was given.
The mux's copy drove the 311 registers directly::

   clone_1_u_apb_clock_mux.u_ao22/Y  AO22x2  311 loads  203.6 fF  slew 1547.4  delay 720.7

pclk reached its registers from 53.8 to 1,007.1 ps. Hold repair then put
delay cells on the APB registers' paths to cover that spread, six HB4xp67
on apb_pready alone (690 ps). In capture the APB registers run on the top
group clock at 1 GHz, so the path from apb_pready through those cells to
apb_prdata missed setup by 765.7 ps in top run 28 (placement parasitics,
``capture.sdc``). The same copy appeared in top run 27, and the tree
builder also copied the slot gates of ports 0 and 3, whose few registers
of arbitration bits stand by the arbiter. The slot gate copies were held
(dont_touch) before the supplies were connected, so they had no supply
connection (ODB-0383). A second tree call on the copies' nets, in the
same session, stopped in the builder's characterization (CTS-0065).

2.3 Path-delay group
--------------------

The worst path of the group was not a crossing of the design but a scan
input::

   500.0  1114.3 ^ input external delay     (reference pin at 614.3 ps)
          1138.8 ^ u_apb_csr.scratch_q[28]$_SDFFE_PN0P_/SI
   1000.0        max_delay                  slack -162.8

Each top scan segment ran west to east and so began at the APB registers
by the west pins. scan_in counts its 500 ps from the core clock's mean
arrival, and the crossing bound into pclk (one core period,
-ignore_clock_latency) counts that reference latency as path delay.

2.4 Setup in the clk group and flit hold
----------------------------------------

The arbitration paths start at the partitions' dispatch pins: in top run
28, 516 ps in the partition's view from u_port3/clk to disp_class[0], 259
ps of buffered wire over about 250 um to the arbiter's zone, and 424 ps of
logic in 15 cells to hit_q and consumed. The arbiter's registers saw the
clock through 11 balance buffers, added to wait for the far regions. The
flit inputs' hold at FF follows the balance of the groups: the partitions'
chains carry more wire than the top's regions, whose balance buffers
scale more from SS to FF, so groups that meet at SS part at FF.

2.5 Slot registers read by the arbiter
--------------------------------------

In top run 30 the worst ``clk`` path started at a slot register that the
arbiter reads (``u_fab_arb.gen_port[3].gen_slot[0].hdr_q[63]``, a tag
bit). These bits stay free of the port stage so that the placer keeps them
by the arbiter, 300 um from their slot gate in port 3's stage. The gate's
tree reached them through the builder's long-wire buffers, 792.3 ps after
the clock edge, about 250 ps after the top's other registers, and the
path to ``chan_hdr[319]`` missed setup by 141.8 ps::

   478.9 ^ u_fab_arb.gen_port[3].gen_slot[0].u_gate.u_icg/GCLK   slew 230.8
   641.5 ^ max_length42561/Y
   707.9 ^ wire42560/Y
   792.3 ^ u_fab_arb.gen_port[3].gen_slot[0].hdr_q[63]$_DFF_P_/CLK

In top runs 27 to 29 the builder had copied the slot gates of ports 0 and 3
for these bits, and in run 30 only those of port 0, so the arrival of
these registers depends on whether the builder copies their gate.

3. Changes
==========

The changes are in the top's clock script, floorplan and scan stitching.

- Gate fan-out. Every top region chain, slot chain and the APB mux's leg
  starts with a repeater beside the top group gate, so the gate drives
  no wire (``repeater_chain`` with a lead buffer).
- APB mux leg. The mux's top group leg (B1) gets a repeater chain of its
  own from the gate. It had hung on the gate's net, where the tree
  builder's repair buffers split that net.
- Copies. The builder's copies are listed, and the supplies are connected
  before the clock cells are held.
- APB zone. Every register on the APB clock and the mux stand in a zone
  west of the tag banks, beside the ``apb_`` pins, as the floorplan in the
  specification places ``apb_csr``.
- Segment start. Each top scan segment starts on a core clock flop.
- Partition lead. The partitions are balanced 20 ps ahead of the top's
  registers at SS (``partition_lead_ps``), within the 20 ps that the
  hierarchy's skew budget leaves the top.
- Grant copy (top run 30 only). ``select_n_q`` joined the arbiter's zone,
  and its path left the ten worst. The run's global route had not ended
  after 15 extra iterations (about 20 minutes, then stopped), against four
  for top run 27's placement. Its eight nets of 780 loads each then run
  from the zone to the band, which may be the cause. Top run 31 repeated
  run 30 without the change and diverged in global placement (GPL-0307),
  so the flow keeps it, as in run 30.

4. Figures
==========

The clock stage printed for top run 30::

   clock: APB clock mux leg, 428 um in 4 repeaters
   clock: the builder's copy clonenet_1_u_fab_arb.gen_port\[0\].gen_slot\[0\].slot_clk drives 6 pins without a tree
   clock: top regions and slot gates from 296.4 to 519.6 ps before balance
   clock: group top arrives at 578.1 ps with 2 balance buffers (pins 332.5 ps at FF)
   clock: group u_port3 arrives at 557.9 ps with 0 balance buffers (pins 185.9 ps at FF)
   hold: 3914 buffers (399.2 um2) and 0 delay cells (0.0 um2) in 8677.5 um2 of cells, 4.60% (under 8%)

The table compares the runs after the tree. The tree stage's own report
gives the functional figures. The capture figures come from a session of
their own on the stage's database with ``capture.sdc`` (both corners,
placement parasitics).

===================================  ===============  ===============  ===============  ===============
Figure (after the tree)              Top run 27       Top run 28       Top run 29       Top run 30
===================================  ===============  ===============  ===============  ===============
Partition views                      run 25 tree      run 25 routed    run 25 routed    run 25 routed
Placement                            own              run 27's         run 27's         own
Top regions before balance (SS)      365.0 to 587.2   365.0 to 587.2   326.4 to 485.7   296.4 to 519.6
Groups after balance (SS)            609.8 to 619.6   608.7 to 619.7   551.3 to 561.1   549.0 to 578.1
pclk at the registers (SS)           53.8 to 1,007.1  53.8 to 1,007.1  copy, no tree    68.0 to 145.6
Setup, ``clk`` group                 -135.1           -130.2           -110.6           -141.8 (``chan_hdr``),
                                                                                        -90.1 (arbiter)
Setup, path-delay group              -153.3           -146.8           -97.5            +149.8
Hold at FF (flit inputs)             -60.6            -8.8             -38.3            -10.1
Capture setup (worst)                                 -765.7 (APB)                      -100.3 (``tcc``)
Capture hold (worst)                                  -494.0 (APB)                      -28.5
Hold buffers, share of cell area     3,731, 4.42%     4,202, 4.94%     3,436, 4.08%     3,914, 4.60%
===================================  ===============  ===============  ===============  ===============

The capture path from ``apb_pready`` to ``apb_prdata`` is no longer among
the failing ones in top run 30, and the APB registers see the top group
clock in capture at 558.6 to 609.7 ps (SS), with the top's other
registers. The worst capture path is now the controller's
``u_tcc.phase_q[2]``, which takes ``scan_en_q`` at the far end of its
10,600-load distribution tree (-153.8 ps in top run 28).

5. Not done
===========

Setup in the ``clk`` group still misses. The arbitration paths from the
partitions' dispatch pins take about 760 ps of wire and logic at the top
in top run 30 (``u_port3/disp_valid`` at 796.4 ps to ``consumed[3]`` at
1,558.5 ps), where the specification gives the top 570 ps, and their
capture registers see the clock about 60 ps before the top's mean, which
the slot registers set. The logic depth (15 cells after the pin) is the
arbiter's own, and no RTL change was made in these runs. The slot registers
that the arbiter reads need a clock gate copy of their own by the arbiter,
built by the clock script rather than left to the tree builder (2.5).

Flit-input hold at FF is still 10.1 ps short, and repair still leaves
those inputs alone.

Top run 30's global route was stopped in its 15th extra iteration, so no
figure after global routing was read, and where its overflow lies is not
known. Top run 31, the same flow without ``select_n_q`` in the arbiter's
zone, stopped in global placement (GPL-0307, divergence with the arbiter
and APB regions still overflowing), so whether that register's zone moved
the routing demand is open. The flow keeps run 30's configuration. Neither run was
routed in detail, and no sign-off run was made. Shift mode was not timed
after these trees, and the slot gate copies of port 0 still have no tree.
