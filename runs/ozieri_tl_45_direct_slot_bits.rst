.. ---------------------------------------------------------------------------
.. ozieri_tl_45_direct_slot_bits.rst
.. Top with slot bit copies that drive their registers without a tree
.. ---------------------------------------------------------------------------

=====================================================================
ozieri_tl run 45: slot bit copies without trees, through global route
=====================================================================

1. Result
=========

Top run 45 took the top from synthesis with the RTL of ``2f93dc1`` and
the flow of ``72d1291``: placement on the slow view of the placed
partition (``906b3c8``), then the tree, with the slot bit gate copies of
``906b3c8``, and global routing. The partition had been built again from
the committed files through its routed ECO, which gave run 33's figures
again (setup -0.7 ps, hold +3.9 ps), and its final database did not exist
yet when the tree started. The tree and later stages therefore read
timing views written from the partition's ECO-stage route database and
its extracted SPEF (``route.odb`` and ``route.spef``), in a session a
corner like the flow's views: mean insertion 261.0 ps, against 261.2 ps
in the views of run 34's final database. The views were written by hand
through ``flow/ozieri_tl/rx_port_views.tcl``; the flow writes the final
views itself, and the top's stamps hash them, so the top's tree and later
stages run again on them.

Placement repeated top run 44: -7.1 ps, TNS -0.016 ns, at
``chan_hdr[453]``. After global routing, setup misses by 23.3 ps at the
fabric header registers and hold by 17.1 ps at a scan input of a slot
register, with no overflow after 3 extra iterations. The enable of port
3's far slot bit gate copy, which missed by 105.2 ps in top run 43, misses
by 0.65 ps.

=====================================  ===================  ===================
Figure                                 Top run 43           Top run 45
=====================================  ===================  ===================
Partition views, tree and later        run 34 final         rebuilt run 34,
                                                            ECO-stage route
Placement setup, TNS                   -92.2 ps, -5.28 ns   -7.1 ps, -0.016 ns
Slot bit copies without a tree         none                 6 of 10
Tree stage time                        not recorded         28 minutes
Groups after the tree (means, ps)      547.9 to 575.6       547.6 to 584.3
Tree setup, hold (estimates)           -158.7, +2.0         -91.8, +3.5
Hold buffers after the tree            4.89%                4.93%
Global route                           3 extra iterations   3 extra iterations
Groups on the global routes (ps)       518.3 to 585.7       512.6 to 591.4
Groups after balance there (ps)        561.8 to 585.3       562.2 to 591.9
Global route setup, hold               -105.2 ps, -1.3 ps   -23.3 ps, -17.1 ps
Global route TNS setup, hold                                -0.12 ns, -0.075 ns
Port 3 far copy enable, global route   -105.2 ps            -0.65 ps
Wire after global routing              1,576,978 um         1,574,271 um
=====================================  ===================  ===================

Figures after the tree rest on the partition's timing views and on
typical-only memory views, so they are estimates.

2. Slot bit copies
==================

The tree stage cut the bits that the arbiter reads into the same clusters
as in top run 44's trial: port 3 into a far cluster of 6 registers a slot
and a near one of 8, port 2 into one of 14, ports 0 and 1 into one of 14
each that spans more than 80 um. The six copies of ports 2 and 3 took a
four-finger gate (``ICGx4``) and drive their registers without a tree; the
four copies of ports 0 and 1 keep a one-finger gate and the builder's
trees. One builder copy (``clonenet_1_slot_bits_clk_0_1_0``) drives 6
pins without a tree, and the stage took one repair buffer off the
hand-built nets.

At the tree, the far copy's clock pin sees the edge at 500.2 ps (placement
estimate, one session on the tree database), 84 ps ahead of the top
group's mean of 584.3 ps; in top run 43 the one-finger copy with its tree
saw it 136 ps ahead. Its enable still missed by 91.8 ps there, for another
cause: the copies take the original gate's enable net, which then runs
279 um from the port's stage to the far cluster, and the tree stage
repairs no slew. The buffer that drives it (``place27683``, BUFx16f)
carries 58 fF, and the enable pin sees a 500 ps slew, which costs 166 ps
of wire and 109 ps of setup time at the gate. Global routing's electrical
repair buffers that net, and the enable then misses by 0.65 ps.

Top run 44's trial of this stage ran for 78 minutes before it was stopped.
That trial read timing views written from the placed partition, whose
clock pin carries the unbuffered clock net of every register
(5,752.7 fF in the slow view), so each partition pin saw the edge
about 2.7 ns late and the group balance added buffers one estimate at a
time. On routed views the stage took 28 minutes.

3. Groups and global routing
============================

The groups left the tree at 547.6 to 584.3 ps (means), the top's latest.
On the global routes port 0's group came out at 512.6 ps, 58.8 ps short of
the target 20 ps ahead of the top's registers, and 4 balance buffers
(2 on port 0, 1 each on ports 2 and 3) took the groups to 562.2 to 591.9
ps. Both global routes converged after 3 extra iterations, with no
overflow.

After repair, setup misses at 11 endpoints: the fabric header registers
``chan_hdr[485]``, ``[492]``, ``[229]`` and ``[472]`` by 21.1 to 23.3 ps,
five more header and data bits by 1.2 to 12.9 ps, the far copy's enable by
0.65 ps and ``chan_hdr[355]`` by 0.5 ps. Hold misses at 14
endpoints, from -17.1 ps to -0.2 ps: the scan inputs of slot registers of
ports 0 and 1 (``u_fab_arb.gen_port[0].gen_slot[0].hdr_q[63]`` at -17.1
ps), tag bank 3's address and write data pins (-9.9 ps at ``addr_in[1]``),
and registers of the arbiter and the completion router.

4. Detailed routing
===================

The route stage started on the global route database at -23.3 ps, since
the misses lie at a few fabric header registers that the ECO repairs on
extracted wires, and no top run had been routed in detail since top run
18. The router's four passes left 21,328, 3,637, 2,465 and 232
violations, in 2 h 7 min on 8 threads with a peak of 16.3 GB (passes of
41 and 58 minutes first); top run 38's first pass had left 25,380, and top
run 18 stopped after two passes with 4,897. The 232 that are left are 129
rect-only, 39 end-of-line keep-out, 38 metal spacing, 15 shorts, 6
rechecks and 5 end-of-line spacing markers, all in the north strip
(y = 200 to 400 um) west of x = 700 um; 139 of them lie between x = 300
and 500 um, around the arbiter between ports 1 and 2.

The picture of the routed top (``runs/ozieri_tl_45_routed.png``) was
drawn from this stage's database with ``flow/ozieri_tl/picture.tcl``
(``DATABASE=build/ozieri_tl/route.odb ROUTED=1 MICRONS_PER_PIXEL=2``),
since the ``make pictures`` target draws the final database, which this
run has not reached.

5. Routed timing and the ECO
============================

The ECO stage extracted the routed top in a session of its own and read,
before any edit: setup -51.0 ps (``chan_data[407]``; then the enable of
port 0's slot 1 gate at -50.3 ps and other fabric data and header bits),
TNS -1.21 ns; hold -20.7 ps (``u_cpl_route.write_tag_q[0]``; slot
registers of port 1 at -14.3 to -12.0 ps), TNS -4.10 ns, with the scan
controls free. These are the first extracted figures of a routed top
since top run 18 (setup -116.9 ps, hold -139.3 ps, without an ECO).

The ECO stage then stopped (STA-0451) where it sets the scan controls
back after freeing them for hold repair: the top's functional constraints
gave ``scan_en`` no value to set back. ``b547e53`` holds ``scan_en`` at 0
there, as the partitions' constraints hold theirs. Run by hand on this
routed database with that change, the stage went past the step and read
789 hold endpoints failing with the scan controls free, and clock slews
at SS up to 216.8 ps at ``u_cpl_route.bank_write_valid_q`` (a register
leaf of top region 1 that also drives a tag bank's clock pin) and 143 ps
at port 0's slot bit registers; it was stopped at the end of the session.

The same extraction read 108 clock nets without their parasitics
(STA-1652, over a thousand lines): the balance nets that the tree stage
and global routing add were named after the buffers that drive them
(``clock_region_K``, ``clock_balance_GROUP_K``), and the SPEF reader takes
a net's inner node ``net:N`` for pin ``N`` of that buffer. The figures of
this section therefore lack those nets' wires. ``b547e53`` names the nets
``..._net_K`` and ends both scripts with a check that no net shares its
name with an instance; the check fails on this run's routed database
(108 nets) and passes on its placed one.

6. Not run
==========

The ECO, trim, fill and GDS of the routed top, and any sign-off run of
it. ``b547e53`` changes the functional constraints, which the top's
placement stamp hashes, so the next top run starts from placement, on the
views of the partition's final database.
