.. ---------------------------------------------------------------------------
.. rx_port_25_window_depth.rst
.. Window depth lowered from 32 to 16
.. ---------------------------------------------------------------------------

===========================================
rx_port run 25: window depth of 16 entries
===========================================

1. Cause and fix
================

``WINDOW_DEPTH`` was 32, and the sizing rule sets it to the smallest allowed
depth, 16, unless the testbench shows a fault there that the window cannot be
fixed for. At 16, with the RTL otherwise unchanged, three of the twelve runs
failed::

   BENCH FAIL [cycle 4352] read behind 40 blocked completions: not on the fabric
     after 1500 cycles: port 2 serial 193 type 03 class 1 hdr 3 DW len 0 DW arrival 165
   BENCH FAIL [cycle 5128] completion or non-posted write with the shared rows taken
     by writes: not on the fabric after 3000 cycles: port 2 serial 106 type 4a class 2
   BENCH FAIL [cycle 1517] port 0: 57 P headers stored or outstanding, maximum 56

In ``+test=np_block`` the read reached ``u_port2`` in cycle 2843, when 15
completions without fabric credits held the joint cap of 15 and 9 older
completions waited in their arrival queue (``space_np`` low, ``np_wait_cpl``
9). The joint cap and the entry rule (ozieri-tl Design Specification, section
4.2) both hold it, and it entered in cycle 4396, after the completion credits
came back.
In ``+test=lanes`` 16 blocked writes filled the window and 2 more waited in the
posted queue, so the completions with RO and the requests with IDO could not
enter. In ``+test=ring`` the pool's usage stayed at 56. A posted TLP taken by
the top in cycle 1512 returned its header credit, which was granted again in
cycle 1517, and its header reached the fabric only in cycle 1518 because
channel 0 was held, so the testbench counted it twice.

None of these is a fault of the window. The PCIe ordering rules require
posted TLPs to pass requests and completions, and completions to pass
requests, and both hold at every depth. A read past a completion and a TLP
with RO or IDO past a posted write are only permitted. The first two checks
passed at 32 only because the blocked TLPs ahead of the passing one fitted in
the window. With 48 completions inside before the read, or 52 writes before a
completion with RO, both cases fail at 32 as well. The testbench was corrected
where it assumed more than the specification states, and a new lanes phase
replaced the reserve coverage that the posted phase lost at 16. The window RTL
and the models are unchanged.

2. Result
=========

Synthesis (``make rx_port-synth``) of the same RTL at both depths gave the
following lines::

   depth 32:   126222 2.47E+04 cells
                33880 9.88E+03   DFFHQNx1_ASAP7_75t_L
   depth 16:   115714 23101.2 cells
                31354 9.14E+03   DFFHQNx1_ASAP7_75t_L

The following table compares the two depths. The testbench figures are those
of ``signoff run --only lock,design,bench`` at both levels.

=========================  ===========  ===========
Figure                     Depth 32     Depth 16
=========================  ===========  ===========
Cells                      126,222      115,714
Flip-flops                 33,880       31,354
Synthesized area           24,664 um2   23,101 um2
``port_rate_pct``          99.82        99.82
``drain_pct``              108.37       109.16
``idle_latency_cycles``    14           14
=========================  ===========  ===========

At 16 the mutant and coverage runs of both levels pass: 100% of lines at
both, 99.7% of branches, 29 of 30 and 17 of 20 mutants caught at the
partition, 28 of 30 and 18 of 20 at the top, every survivor among those
listed in the configurations. Both Murphi models pass.

3. Not checked
==============

The partition was not placed at 16, so no timing, outline or area after
placement is given. The lock check found no locked copy to compare the
limits with, so it did not run. Gate-level simulation, equivalence and
every layout check were not run.
