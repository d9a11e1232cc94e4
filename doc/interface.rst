=================================
ozieri-tl Interface Specification
=================================

Every port of ``ozieri_tl`` is in the ``clk`` domain except the APB ports,
which are in the ``pclk`` domain, and the resets and ``test_mode``. Signals are
active high except the resets. A cycle is one period of ``clk``, and "edge n"
counts rising ``clk`` edges. A value presented in a cycle is sampled at the
rising edge that ends it. The reset value of an output is its value while its
domain is in reset. Outputs marked "not reset" carry data that is qualified by
a valid signal.


1 Top-Level Ports
=================

The ports of ``ozieri_tl`` are listed below. In the names, k is the port number
0 to 3 and j the fabric channel 0 or 1.

====================  ===  =====  ======  ===========================================  =========
Port                  Dir  Width  Clock   Description                                  Reset
====================  ===  =====  ======  ===========================================  =========
``clk``               in   1              core clock, 1.0 GHz
``rst_n``             in   1      async   core reset, active low
``pclk``              in   1              APB clock, 100 MHz
``presetn``           in   1      async   APB reset, active low
``test_mode``         in   1      static  selects shift and capture
``scan_en``           in   1      clk     shift when high in test mode
``scan_in``           in   16     shift   scan chain inputs
``scan_out``          out  16     shift   scan chain outputs                           chain
``scan_phase``        out  1      clk     high in cycle 0 of each shift frame          0
``flit_p<k>_valid``   in   1      clk     beat valid
``flit_p<k>_data``    in   512    clk     64-byte beat, byte b in bits 8b+7:8b
``fc_p<k>_ready``     out  1      clk     port k out of reset, beats accepted          0
``fc_p<k>_ph``        out  8      clk     posted header credit limit                   0
``fc_p<k>_nph``       out  8      clk     non-posted header credit limit               0
``fc_p<k>_cplh``      out  8      clk     completion header credit limit               0
``fc_p<k>_pd``        out  12     clk     posted data credit limit                     0
``fc_p<k>_npd``       out  12     clk     non-posted data credit limit                 0
``fc_p<k>_cpld``      out  12     clk     completion data credit limit                 0
``fab_c<j>_valid``    out  1      clk     beat valid                                   0
``fab_c<j>_sop``      out  1      clk     first beat of a TLP                          not reset
``fab_c<j>_eop``      out  1      clk     last beat of a TLP                           not reset
``fab_c<j>_class``    out  2      clk     0 posted, 1 non-posted, 2 completion         not reset
``fab_c<j>_port``     out  2      clk     source port                                  not reset
``fab_c<j>_hdr``      out  256    clk     header, byte b in bits 8b+7:8b (DW0 in       not reset
                                          bits 31:0), zero past its end
``fab_c<j>_data``     out  512    clk     payload, 64 bytes a beat                     not reset
``fab_c<j>_dw_len``   out  7      clk     payload DW count, 0 to 64                    not reset
``fab_c<j>_pseq``     out  8      clk     posted sequence number                       not reset
``fab_c<j>_cseq``     out  8      clk     completion sequence number                   not reset
``fab_c<j>_plast``    out  8      clk     last posted number before this TLP           not reset
``fab_c<j>_route``    out  64     clk     tag table entry of a completion              not reset
``fab_c<j>_crd_p``    in   1      clk     one posted fabric credit returned
``fab_c<j>_crd_np``   in   1      clk     one non-posted fabric credit returned
``fab_c<j>_crd_cpl``  in   1      clk     one completion fabric credit returned
``fab_ready``         out  1      clk     fabric interface out of reset                0
``tagw_valid``        in   1      clk     tag table write
``tagw_tag``          in   10     clk     entry index
``tagw_data``         in   64     clk     entry value
``tagw_ready``        out  1      clk     tag writes accepted                          0
``apb_psel``          in   1      pclk    APB select
``apb_penable``       in   1      pclk    APB enable
``apb_pwrite``        in   1      pclk    APB write
``apb_paddr``         in   12     pclk    APB byte address
``apb_pwdata``        in   32     pclk    APB write data
``apb_prdata``        out  32     pclk    APB read data                                0
``apb_pready``        out  1      pclk    APB transfer done                            0
``apb_pslverr``       out  1      pclk    APB error                                    0
====================  ===  =====  ======  ===========================================  =========


2 Partition Ports
=================

The ports of ``rx_port`` are listed below. The clock of the partition is its
``clk`` port, which carries the partition's group clock (``sclk`` in shift).
Ports without a reset value are inputs or data qualified by ``disp_valid``.

=================  ===  =====  ======  =============================================  =====
Port               Dir  Width  Clock   Description                                    Reset
=================  ===  =====  ======  =============================================  =====
``clk``            in   1              group clock from the top
``rst_n``          in   1      clk     synchronized core reset, used synchronously
``test_mode``      in   1      static  opens every functional clock gate
``scan_en``        in   1      clk     from the top's ``scan_en_q`` register
``scan_in``        in   16     sclk    scan chain inputs
``scan_out``       out  16     sclk    scan chain outputs, tied low before stitching  chain
``flit_valid``     in   1      clk     beat valid
``flit_data``      in   512    clk     64-byte beat
``fc_ready``       out  1      clk     port out of reset, beats accepted              0
``fc_ph``          out  8      clk     posted header credit limit                     0
``fc_nph``         out  8      clk     non-posted header credit limit                 0
``fc_cplh``        out  8      clk     completion header credit limit                 0
``fc_pd``          out  12     clk     posted data credit limit                       0
``fc_npd``         out  12     clk     non-posted data credit limit                   0
``fc_cpld``        out  12     clk     completion data credit limit                   0
``disp_valid``     out  1      clk     beat valid                                     0
``disp_ready``     in   1      clk     the top takes the beat in this cycle
``disp_sop``       out  1      clk     first beat of a TLP
``disp_eop``       out  1      clk     last beat of a TLP
``disp_class``     out  2      clk     class of the TLP, on every beat
``disp_hdr``       out  256    clk     header, byte b in bits 8b+7:8b (DW0 in bits
                                       31:0), valid with ``disp_sop``
``disp_data``      out  512    clk     payload bytes 64n to 64n+63 in beat n
``disp_dw_len``    out  7      clk     payload DW count, on every beat
``disp_crd_p``     in   1      clk     one posted fabric credit lent (pulse)
``disp_crd_np``    in   1      clk     one non-posted fabric credit lent (pulse)
``disp_crd_cpl``   in   1      clk     one completion fabric credit lent (pulse)
``disp_need_p``    out  2      clk     posted TLPs in the window, up to 2             0
``disp_need_np``   out  2      clk     non-posted TLPs in the window, up to 2         0
``disp_need_cpl``  out  2      clk     completions in the window, up to 2             0
``cfg_enable``     in   1      clk     credits are granted only while set
``cfg_hdr_cap``    in   6      clk     header credit cap, shared out by class
``sts_malformed``  out  16     clk     malformed TLPs, saturating                     0
``sts_overflow``   out  1      clk     sticky, the partner exceeded its credits       0
``sts_hdr_used``   out  8      clk     header slots in use                            0
``sts_data_used``  out  10     clk     data cells in use                              0
``sts_idle``       out  1      clk     nothing stored and nothing in flight           1
=================  ===  =====  ======  =============================================  =====


3 Interface Timing
==================

3.1 Flit input
--------------

A beat is taken at every rising edge at which ``flit_p<k>_valid`` and
``fc_p<k>_ready`` are both high. There is no back-pressure. A beat presented
while ``fc_p<k>_ready`` is low is ignored. Beats are numbered modulo 4 from the
first beat taken after ``fc_p<k>_ready`` rises, which is beat 0 of a flit, and
idle cycles may fall between any two beats. The layout of a beat and of the TLP
bytes it carries is in the ozieri-tl Design Specification, section 3.

3.2 Credit limits
-----------------

The six limits of a port come straight from registers. Each only rises, modulo
its width, except that a core reset returns it to 0. After ``fc_p<k>_ready``
rises and the port is enabled, the header limits rise to the class caps, which
are 12, 6 and 12 (posted, non-posted, completion) with ``cfg_hdr_cap`` at 30,
and the data limits to 192, 32 and 192. From then on they rise as credits
return. At most one header limit rises a cycle, by one, and each data limit
rises by at most 4 a cycle, so the initial grants take 30 and 48 cycles. While
a class holds its whole data cap and its lanes have room, the data credits of
an arriving TLP are granted again at 4 a cycle, and the limit shows the first
of them 5 cycles after the cycle of the beat that carries the TLP's last DW
before its trailer.

The link partner may send a TLP of class c when, for its header limit H with
8-bit counters and its data limit D with 12-bit counters,
(H - (consumed headers + 1)) mod 256 < 128 and
(D - (consumed data + needed)) mod 4096 < 2048, where "needed" is the TLP's data
credits (payload bytes / 16, rounded up). A TLP that needs more credits than
the pool has granted, a grant not yet shown at ``fc_`` included, sets
``sts_overflow``.

Every TLP returns its credits, a malformed one without being stored. The data
credits of a malformed TLP are counted from its Length field even where the
payload exceeds 64 DW, and a TLP of a reserved type is counted as posted
(ozieri-tl Design Specification, section 3.3). Once an enabled port holds no
TLP, each limit is therefore its initial grant above the credits consumed.

3.3 Fabric channels
-------------------

A channel carries one beat in every cycle in which ``fab_c<j>_valid`` is high.
There is no back-pressure. The fields are valid as follows.

=======================================================  ================================
Field                                                    Valid
=======================================================  ================================
``_sop``, ``_eop``, ``_class``, ``_port``                every beat
``_hdr``, ``_dw_len``, ``_pseq``, ``_cseq``, ``_plast``  first beat
``_route``                                               first beat (zero on other beats)
``_data``                                                every beat
=======================================================  ================================

A TLP of n payload DW has ceil(n/16) beats, and one beat without payload. Its
beats appear in order on one channel, and ``fab_c<j>_valid`` may be low between
them. The first beat of the next TLP may follow the last beat of the previous
one in the next cycle. Payload bytes past the end of the TLP are zero.

``pseq`` is set on posted TLPs and counts them per source port from 0.
``cseq`` is set on completions and counts them per source port from 0.
``plast`` is set on non-posted TLPs and completions to the ``pseq`` of the last
posted TLP of the same port sent before, or 255 if there was none since reset.
All three wrap at 256 and are zero where they do not apply. ``route`` is the tag
table entry at bits 9:0 of a completion's tag and zero for other TLPs.

A beat that the top takes from a partition on ``disp_`` appears at
``fab_c<j>_`` three or four cycles after the cycle in which it was taken, at the
earliest. A beat that continues on a channel held by its port takes three
cycles. These are the later beats of a TLP, and a first beat that follows the
previous TLP of its port on the same channel without an idle cycle. A first
beat that waits for a free channel with a credit of its class takes four cycles
at the earliest. Any beat can also wait behind earlier beats of its port.

3.4 Fabric credits
------------------

A one-cycle pulse on ``fab_c<j>_crd_p``, ``_crd_np`` or ``_crd_cpl`` returns one
credit of that class on channel j, and one credit covers one TLP. Pulses may
come in every cycle. The block counts at most 255 credits per channel and
class. The ring stop sends no credit while ``fab_ready`` is low. A pulse while
the core is in reset is lost, and one in the two cycles before ``fab_ready``
rises is counted. Credits held by the top appear in the FAB_CREDITS registers
(section 4).

3.5 Tag writes
--------------

A tag write is taken at every rising edge at which ``tagw_valid`` and
``tagw_ready`` are both high. There is no back-pressure. A write presented while
``tagw_ready`` is low is ignored. A write taken up to the first edge after
``rst_n`` falls may be lost with the rest of the core state (ozieri-tl
Integration Notes, section 7). An entry written in cycle t is used by every
completion whose first beat leaves on ``fab_c<j>_`` in cycle t + 5 or later.
Completions that leave before that carry the entry as it was. The tag table is
not written by any reset.

3.6 APB
-------

The APB port follows the AMBA 3 APB protocol without wait states. Each transfer
has a setup cycle (``apb_psel`` high, ``apb_penable`` low) and an access cycle
(both high), and ``apb_pready`` is high in the access cycle. Read data is taken
at the end of the setup cycle and held through the access cycle. An address that
is not in the register map (section 4) gives ``apb_pslverr`` high and read data
0, and a write to it is ignored. A write to a read-only register is ignored
without error.

``apb_pready`` is low while the APB domain is in reset and rises at the third
``pclk`` edge after ``presetn`` rises, so no transfer completes before. A
transfer that started meanwhile completes after the release.

A configuration write takes effect in the ports at most 4 ``pclk`` cycles and 6
``clk`` cycles after the edge that ends its access cycle. A status read returns a
snapshot of the core that is at most 8 ``pclk`` cycles old.

3.7 Resets and ready outputs
----------------------------

The reset synchronizer takes ``rst_n`` asynchronously, and the core logic is
reset synchronously from it: the top's own logic at the first ``clk`` edge after
``rst_n`` falls and the partition logic at the fourth, behind the partition
``rst_n`` register and two register stages inside each partition. The
partitions' ready and valid outputs are gated by the first of these stages and
fall at the second edge. ``rst_n`` must therefore stay low for at least 2
``clk`` cycles, and the ready outputs fall within 2 cycles.
With edge 1 the first ``clk`` edge after ``rst_n`` rises, the release proceeds
as follows.

====  =====================================
Edge  Event
====  =====================================
2     core reset released inside the top
3     partition ``rst_n`` released
4     ``fab_ready`` and ``tagw_ready`` rise
5     reset released inside the partitions
6     ``fc_p<k>_ready`` rise
====  =====================================

A beat or a tag write presented in the cycle before its ready output rises is
ignored, and one presented in the first cycle with it high is taken.
``presetn`` resets the APB domain when it falls, and the APB domain leaves reset
at the second ``pclk`` edge after it rises.

3.8 Partition boundary
----------------------

A beat passes from a partition to the top at every rising edge at which
``disp_valid`` and ``disp_ready`` are both high. ``disp_ready`` comes from a
register in the top, which holds two beats per port, and the partition may use
it in the same cycle. While ``disp_ready`` is low the partition holds its beat.
``disp_hdr`` is valid with ``disp_sop`` and ``disp_class`` and ``disp_dw_len``
with every beat. A pulse on ``disp_crd_p``, ``disp_crd_np`` or ``disp_crd_cpl``
lends one fabric credit of its class, and a port holds at most two of each
class. ``disp_need_p``, ``disp_need_np`` and ``disp_need_cpl`` come from
registers and change two cycles after a pick or a window entry. The top lends
against them (ozieri-tl Design Specification, section 7.2). ``cfg_enable`` and
``cfg_hdr_cap`` come from core-domain registers that change only when the APB
configuration is reloaded. A grant can still be made in the cycle after the edge
that samples ``cfg_enable`` low, and the limits show it at the next edge.
``cfg_hdr_cap`` applies from the second cycle after the edge that samples it.
``sts_`` outputs come from registers and are read through the status handshake.
``sts_hdr_used`` counts header slots from the write to the read of the header,
and ``sts_data_used`` data cells from their arrival to the read of their row,
both up to 3 cycles late.

3.9 Scan and test
-----------------

With ``test_mode`` low the block is in function, and ``scan_en`` and
``scan_in`` are ignored. ``test_mode`` is static for a test session. In test
mode the core and APB resets come straight from the pins.

In shift, the five groups fire one ``clk`` edge each in a frame of eight. Edge 0
of a frame is the edge on which ``u_port0`` shifts and on which ``scan_phase``
rises, and ``scan_phase`` falls at edge 1. ``u_port1``, ``u_port2`` and
``u_port3`` shift at edges 1 to 3, and the top group and the APB registers at
edge 4. ``scan_in`` is sampled at edge 4 and must change at most 2 ns after one
edge 4 and hold until the next. ``scan_out`` changes after edge 0 and is valid
from 6 ns after it until the next edge 0, where it is strobed.

``scan_en`` is registered. Counting from the first edge that samples a change
of ``scan_en`` as edge 0:

* After a fall, every group receives a launch pulse at edge 9 and a capture
  pulse at edge 10, and nothing more until ``scan_en`` rises. The first edge that
  samples ``scan_en`` high again must be edge 11 or later.
* After a rise, no group fires before edge 9, which is edge 0 of the first shift
  frame and the first edge at which ``scan_phase`` rises.

Edge 0 still carries the pulse of its own frame slot.

With ``test_mode`` high and ``rst_n`` low, no group fires.


4 Registers
===========

The APB registers are 32 bits wide at word addresses. Fields not listed read 0.
Port k has its own registers at the addresses given for k = 0 to 3, and channel
j at those given for j = 0 and 1.

==========  ===========  ===  =====  ============================================  ==========
Address     Register     Acc  Bits   Field                                         Reset
==========  ===========  ===  =====  ============================================  ==========
0x000       ID           RO   31:0   block identification                          0x4F5A0100
0x004       SCRATCH      RW   31:0   scratch value                                 0
0x008       CORE         RO   0      core domain in reset                          core state
0x010 + 4k  PORT_CFG     RW   0      ``cfg_enable`` of port k                      1
0x010 + 4k  PORT_CFG     RW   13:8   ``cfg_hdr_cap`` of port k                     30
0x020 + 4k  PORT_STS     RO   0      ``sts_idle`` of port k                        1
0x020 + 4k  PORT_STS     RO   1      ``sts_overflow`` of port k                    0
0x020 + 4k  PORT_STS     RO   15:8   ``sts_hdr_used`` of port k                    0
0x020 + 4k  PORT_STS     RO   25:16  ``sts_data_used`` of port k                   0
0x030 + 4k  MALFORMED    RO   15:0   ``sts_malformed`` of port k                   0
0x040 + 4j  FAB_CREDITS  RO   7:0    posted fabric credits held for channel j      0
0x040 + 4j  FAB_CREDITS  RO   15:8   non-posted fabric credits held for channel j  0
0x040 + 4j  FAB_CREDITS  RO   23:16  completion fabric credits held for channel j  0
==========  ===========  ===  =====  ============================================  ==========

The status registers (PORT_STS, MALFORMED and FAB_CREDITS) read their reset
values from 8 ``pclk`` cycles after ``rst_n`` falls until the core is released.
Earlier reads may return the last snapshot. After an APB reset they read their
reset values until 4 ``pclk`` cycles after ``apb_pready`` rises. The
configuration registers keep their values through a core reset, and the core
takes them up again after the release.
``cfg_hdr_cap`` takes values 0 to 30. It sets the header credits that each class
may hold outstanding (ozieri-tl Design Specification, section 5.2), and a value
of 0 stops header grants.


5 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one address
or resource in the same cycle, or where the order is free.

=============================================  =============================================================
Case                                           Outcome
=============================================  =============================================================
Tag write and lookup, same bank and tag        The arbiter holds the completion for the cycle in which the
                                               write takes the bank, and the completion then reads the new
                                               entry (section 3.5).
Two lookups in one bank                        The arbiter never starts two completions of one bank in the
                                               same cycle. The second waits a cycle.
Header write and dispatch read, one macro      The write goes first. The read is refused for that cycle and
                                               retried. A slot is never read before its header is written.
Credit release and grant, same class and lane  Both take effect. The grant is decided on registered usage
                                               that does not yet count the release, so it errs on the safe
                                               side. A row freed by a TLP whose last beat is taken in cycle
                                               t is granted again from cycle t + 3 within the reserve and
                                               t + 4 in the shared rows, and the limit shows it in the next
                                               cycle.
Arrival and release, same class                Both take effect in the same cycle.
APB access during a core reset                 The APB registers work. Status reads as section 4 gives.
                                               Configuration written meanwhile reaches the core after the
                                               release.
APB access just after an APB reset             Waits with ``apb_pready`` low and completes in the first
                                               access cycle after ``apb_pready`` rises. A read returns the
                                               register's value when ``apb_pready`` rises.
Core reset during an APB transfer              The transfer completes. Status reads as section 4 gives.
Two channels free in one cycle                 The first port in round-robin order that has a TLP ready and
                                               a credit on a free channel takes one channel, and the next
                                               such port the other. One port never gets both.
Two ports ready for one free channel           Round-robin order from the port after the last one granted.
Fabric credit pulse and use, same channel      Both take effect. The count changes by the difference.
Flit beat in the first cycle after reset       Ignored while ``fc_p<k>_ready`` is low. The first beat taken
                                               is the one in the first cycle with ``fc_p<k>_ready`` high.
Tag write in the first cycle after reset       Ignored while ``tagw_ready`` is low, and taken from the first
                                               cycle with it high.
Several TLPs eligible in the window            The oldest in arrival order is picked.
Non-posted TLPs at the ring stop               Their order is free.
=============================================  =============================================================
