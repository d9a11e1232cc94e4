.. ---------------------------------------------------------------------------
.. ozieri_tl_logic_checks.rst
.. Top-level equivalence and RTL checks with scan inserted
.. ---------------------------------------------------------------------------

====================================================
ozieri_tl logic checks: declaring the inserted scan
====================================================

1. Design
=========

The top's flops are swapped for SDFH scan flops at the floorplan, except
those on the ungated core clock and the partitions' reset registers. After
global placement the flow stitches 16 top segments. Each one runs from its
``scan_in`` port through top flops, and its last flop drives the
``scan_in`` pin of ``u_port3`` that the RTL connects to the port. The SE
pins take the controller's ``scan_en_q`` net, which also drives the
partitions' ``scan_en`` pins. Neither is in the RTL or in the synthesized
netlist, so sign-off's ``equiv`` and ``rtl`` checks compare the final
netlist in the functional mode that the ``[[inserted]]`` table declares.

Top run 18 failed both checks with only ``scan_en = 0`` held. Holding
``SDFH*/SE`` as well passed the equivalence registers, but the rtl check
then reported 1,062 differing registers, so that form was not kept.

2. Runs
=======

The database was built for these checks alone at ``8566168``. The top's
netlist was synthesized and taken through its floorplan, grid and
placement (10,608 flops swapped, 16 segments stitched, enable
``scan_en_q``) against the partition's views of a placed database. The
placed database stood in for ``files.odb``. Each variant of the table was
run as::

   signoff run CONFIG --only equiv,rtl -j 2 --out build/signoff/logic_VARIANT

Each check took one to three minutes. The results are listed below.

=======  ==========================================  =====================================  =====================================
Variant  Hold                                        equiv                                  rtl
=======  ==========================================  =====================================  =====================================
a        ``scan_en``                                 10,539 registers, 16 macro inputs      16 macro inputs
c        ``scan_en``, ``SDFH*/SE``                   16 macro inputs                        1,062 registers, 52 macro inputs,
                                                                                            ``tagw_ready``
d        ``scan_en``, ``SDFH*/SE``,                  pass                                   pass
         ``u_port3/scan_in*``
e        ``scan_en``, ``u_port3/scan_in*``           pass                                   pass
=======  ==========================================  =====================================  =====================================

Variant a repeats top run 18 (10,523 registers there). Its points file
opens as follows::

   differs macros u_port3/scan_in[0]
   ...
   differs registers apb_prdata[0]
   differs registers apb_prdata[10]

Variant c repeats the 1,062 registers. Four of them are proved to differ
(``chan_class[2]``, ``chan_class[3]``, ``fab_c1_port[0]``,
``fab_c1_port[1]``). The other 1,058 are not proved and differ in the
random runs: channel 1's data and header registers (512 and 256), both
route fields, the fabric credits and the arbiter's control state. The 36
further macro inputs are the tag banks' address and enable pins.

3. Diagnosis
============

Every failure follows from the 16 ``u_port3/scan_in`` pins. In the netlist
each is driven by the last flop of a top segment, for example
``u_fab_arb.gen_port[3].gen_slot[1].hdr_q[243]`` through five buffers. In
the RTL it is the ``scan_in`` port. ``[[inserted]] ports`` names top ports
only (``u_port3/scan_in*`` matches no port of the final netlist), so the
pins were left undeclared. The partition is a macro at the top, and the
checks cannot see that it ignores these pins while its ``scan_en`` is low.

With those pins held, no point differs (variants d and e). The registers
of variant c are channel and arbiter registers whose proof needs more
than one cycle, and none of them reads the pins. The 10,539 registers of
variant a pass in variant e, where ``SE`` is not held, so the ``scan_en``
hold does reach the SE pins through ``scan_en_q``. Neither the design nor
the command is at fault. The declaration lacked the rewired partition
pins.

4. Fix
======

The top's ``[[inserted]]`` table now holds ``u_port3/scan_in*`` at 0 with
``scan_en``, which is variant e. The SE pins are not held by cell, because
such a hold would pass an enable stitched to a wrong net. The partition
needs no change. Its stitching connects SE to its own ``scan_en`` port and
rewires no memory pin, and its run 21 passed both checks.

The committed configuration gives the following on the same database
(``build/signoff/logic_fixed``).

=====================  ========================  ========================
Item                   equiv                     rtl
=====================  ========================  ========================
Outputs                2,021 of 2,021            2,021 of 2,021
Registers, next state  10,665 of 10,665          10,636 of 10,636
Clocks, resets         10,651 of 10,651          10,624 of 10,624
Macro inputs           2,484 of 2,484            2,484 of 2,484
Verdict                PASS                      PASS
=====================  ========================  ========================

The rows ``ozieri_tl:equiv`` and ``ozieri_tl:rtl`` were removed from
``signoff/pending``, since the command fails a pending row under which
nothing fails.

5. Not checked
==============

The checks ran on a placed database, not on a routed one. The tree, the
hold repair and the ECO add buffers and delay cells but no scan
connection, and they were not run here. The whole run on the next routed
top will confirm the result. The shift and capture modes are not compared
by these checks, and the scan shift simulation covers them.
