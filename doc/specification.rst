==============================
ozieri-tl Design Specification
==============================

ozieri-tl is the receive transaction layer of four PCIe 6.0 x8 root ports in
flit mode at 64 GT/s. It takes 64-byte beats of flits that the flit layer has
already checked for CRC and FEC, extracts the TLPs, stores headers and payload,
returns flow-control credits, orders the TLPs by the PCIe ordering rules and
sends them on two 64-byte fabric channels toward the ring stop. Completions are
routed through a shared 1,024-entry tag table. The design is built in ASAP7 at
1.0 GHz and signed off at two levels: the partition ``rx_port``, hardened once
and placed four times, and the top ``ozieri_tl``.


1 Design
========

1.1 Levels and names
--------------------

The names in the following table are used by the constraints and the sign-off
limits, so RTL, SDC and flow keep them exactly.

=====================  ===================================================================
Item                   Name
=====================  ===================================================================
Top level              ``ozieri_tl``
Partition              ``rx_port``, instances ``u_port0`` to ``u_port3`` from west to east
Core clock             ``clk``, 1.0 GHz, port ``clk`` at both levels
APB clock              ``pclk``, 100 MHz, asynchronous to ``clk``, top only
Shift clocks           ``sclk_p0`` to ``sclk_p3`` and ``sclk_top`` at the top, 125 MHz
Partition shift clock  ``sclk``, defined on port ``clk`` of ``rx_port``
Modes                  ``func``, ``shift``, ``capture`` (launch-off-capture at 1.0 GHz)
Resets                 ``rst_n`` (core) and ``presetn`` (APB), active low
Sizing parameter       ``WINDOW_DEPTH`` of ``rx_port``, 16, allowed 16 to 40
=====================  ===================================================================

1.2 Data flow
-------------

A port's beats enter its partition on the south edge and leave as TLPs on the
north edge. ``flit_rx`` registers each beat and passes on the TLP bytes of the
flit. ``tlp_extract`` finds the TLP boundaries in that byte stream, checks each
header and cuts the payload into 16-byte cells. Header records go to
``hdr_store`` and ``credit_pool``, and cells go to ``data_store``.
``data_store`` writes the cells into four lanes of two-port banks and tells
``hdr_store`` where each TLP's cells went. ``hdr_store`` writes the header into
one of 128 slots and hands the TLP to ``order_window``, which applies the
ordering table and picks one TLP a cycle. ``dispatch`` reads the header and the
cells and sends the TLP to the top as 64-byte beats. ``credit_pool`` counts
credits as TLPs arrive, returns them as TLPs leave and raises the limits that
the flit layer sees.

At the top, ``fab_arb`` registers the beats of the four ports and places whole
TLPs on the two fabric channels, and ``cpl_route`` adds the tag table entry to
every completion on its way out. ``apb_csr`` holds the configuration and status
registers in the ``pclk`` domain. ``tcc`` derives the five group clocks for
shift and the launch and capture pulses.


2 Units
=======

2.1 Partition
-------------

The partition contains the units below, listed in the order of the data flow.
Each is one module in a file of its own name, with submodules where needed
(``ds_lane`` under ``data_store``, for example).

================  ============================================================================
Unit              Function
================  ============================================================================
``flit_rx``       Registers each beat and counts the beat number within the flit.
``tlp_extract``   Finds up to six TLP starts a beat, checks headers, realigns payload to
                  cells, emits up to six header records and five cells a cycle.
``data_store``    Eight ``fakeregfile_128x64`` banks as four 16-byte lanes of 128 rows,
                  per-class lane rotation, per-lane carry registers, free rows and row chains.
``hdr_store``     Two ``fakeram7_64x256`` macros holding 128 header slots of 32 bytes,
                  the slot free lists, a 160-DW header ring and a 25-record queue.
``credit_pool``   Header and data credit accounting, grant policy and advertised limits.
``order_window``  Per-class arrival queues, ``WINDOW_DEPTH`` entries with pass and age
                  relations, fabric credits lent by the top, one pick a cycle.
``dispatch``      Header and cell reads, lane rotation into 64-byte beats, credit release.
``port_csr``      Configuration from the top and status back to it.
================  ============================================================================

2.2 Top
-------

The top level contains the four partitions and the units below.

=============  =====================================================================
Unit           Function
=============  =====================================================================
``fab_arb``    Four ports onto two fabric channels, packet-atomic and round-robin,
               fabric credits per channel and class, credits lent to the ports,
               sequence numbers for the ring stop.
``cpl_route``  Tag table of 1,024 entries in four ``fakeram_256x64`` banks, written
               through ``tagw_`` and read for every completion.
``apb_csr``    APB registers in the ``pclk`` domain with synchronizers to the core.
``tcc``        Test clock controller: five group clock gates, shift stagger, capture
               pulses, ``scan_en`` distribution and ``scan_phase``.
reset logic    One ``reset_sync`` for each reset in its own domain.
=============  =====================================================================


3 Flit and TLP Formats
======================

3.1 Flits and beats
-------------------

Byte k of a beat is ``data[8k+7:8k]``, and DW i of a beat is bytes 4i to 4i+3.
A flit of 256 bytes arrives as four beats, beat n carrying flit bytes 64n to
64n+63. The flit bytes are used as follows.

====  ==================  ====================================
Beat  TLP bytes           Dropped
====  ==================  ====================================
0     beat bytes 0 to 63  none
1     beat bytes 0 to 63  none
2     beat bytes 0 to 63  none
3     beat bytes 0 to 43  bytes 44 to 63 (DLP 6, CRC 8, ECC 6)
====  ==================  ====================================

A flit therefore carries 236 TLP bytes (59 DW). The TLP bytes of consecutive
flits form one continuous stream, and a TLP may begin in one flit and end in a
later one. Beats carry no flit marker, so the beat number is counted from the
first beat taken after the port becomes ready (ozieri-tl Interface
Specification, section 3.1).

3.2 TLP header
--------------

Header fields are in PCIe byte order, so byte 0 of a DW is its most significant
byte as drawn. The first DW of a flit-mode TLP is laid out as follows.

====  ===============================
Byte  Contents
====  ===============================
0     Type[7:0]
1     TC[2:0], OHC[4:0]
2     TS[2:0], Attr[2:0], Length[9:8]
3     Length[7:0]
====  ===============================

Attr[2] is IDO, Attr[1] is RO and Attr[0] is NS. OHC[0], OHC[1] and OHC[2]
(OHC-A, OHC-B, OHC-C) each add 1 DW when set. OHC[4:3] (OHC-E) adds no DW for
00, 1 DW for 01, 2 DW for 10 and 4 DW for 11. TS 000 means no trailer and TS
001 a 1-DW trailer (ECRC). The trailer is skipped and not checked, because the
flit CRC already covers it.

The block recognizes the types in the following table. Classes are encoded as
0 for posted (P), 1 for non-posted (NP) and 2 for completion (CPL).

========  ==============  =====  =======  =======
Type      TLP             Class  Base DW  Payload
========  ==============  =====  =======  =======
00        NOP             none   1        no
03        MRd32           NP     3        no
20        MRd64           NP     4        no
02        IORd            NP     3        no
42        IOWr            NP     3        yes
04, 05    CfgRd0, CfgRd1  NP     3        no
44, 45    CfgWr0, CfgWr1  NP     3        yes
40        MWr32           P      3        yes
60        MWr64           P      4        yes
30 to 37  Msg             P      4        no
70 to 77  MsgD            P      4        yes
0A, 0B    Cpl, CplLk      CPL    3        no
4A, 4B    CplD, CplDLk    CPL    3        yes
========  ==============  =====  =======  =======

A NOP is one DW in all, is skipped, stores nothing and consumes no credit.

The length of a TLP in DW is the base, plus the OHC DWs, plus the trailer DWs,
plus the payload, which is Length (0 meaning 1,024) for a type with payload and
zero otherwise. The header DW count is the base plus the OHC DWs. A TLP takes
one header credit and one data credit for each 16 bytes of payload, rounded up.

The window uses three fields beyond DW0. For requests the Requester ID is bytes
4 and 5 and the tag is byte 6 bits 5:0 followed by byte 7 (14 bits). For
completions the Requester ID and tag are in the same place, and the Completer ID
is bytes 8 and 9. The window's ``id`` is the Requester ID of a posted or
non-posted TLP and the Completer ID of a completion, as the ID-based ordering
rule requires.

3.3 Malformed TLPs
------------------

A TLP is malformed when its type is not in the table of section 3.2, its header
is longer than 8 DW, its payload is longer than 64 DW (the 256-byte maximum
payload size), or its TS is neither 000 nor 001. Its length is computed by the
rule of section 3.2 even so. A reserved type counts as having payload when type
bit 6 is set and has a base of 3 DW when type bit 5 is clear and 4 DW
otherwise. A TS other than 000 or 001 counts as no trailer. The stream position
follows from that length, so a malformed TLP is skipped exactly as far as a
good one of the same fields.

A malformed TLP is dropped. It takes no header slot and no data row, never
reaches the window, and its credits are returned without waiting for dispatch
(section 5.4). Each one is counted in ``sts_malformed``, which saturates at
65,535. A TLP of a reserved type is charged as posted, because the class of a
type that the partner should never send cannot be known.

A malformed TLP returns every credit charged for it on arrival, which is one
header credit and one data credit for each 16 bytes of the payload that Length
gives, rounded up, however long the payload is. An oversize payload is
therefore cut into cells like any other, and its cells are dropped (section
6.1). A TLP whose payload needs more data credits than the data outstanding cap
of its class (section 5.3) can never be within the limits, so it sets
``sts_overflow``.


4 Ordering and Dispatch
=======================

4.1 Ordering table
------------------

The window applies the table below. A row is the later TLP, a column the earlier
one, and an entry says when the later TLP may pass the earlier one. "ID differs"
compares the two TLPs' ``id`` fields.

=====  =========================  ===  =====
Later  Earlier P                  NP   CPL
=====  =========================  ===  =====
P      RO, or IDO and ID differs  yes  yes
NP     IDO and ID differs         yes  yes
CPL    RO, or IDO and ID differs  yes  never
=====  =========================  ===  =====

A completion never passes an earlier completion. PCIe allows completions of
different transactions to pass each other, but keeping them in order keeps the
completions of one request in order without a tag compare in the pick loop, and
it lets the ring stop deliver completions in sequence (section 7.3).

4.2 Window entry
----------------

``hdr_store`` hands over at most two TLPs a cycle, in stream order, and the
window queues them by class in three arrival queues. One TLP a cycle leaves the
head of its queue and takes a window entry, and an arrival whose queue is empty
can enter in the cycle it arrives. A TLP enters only when an entry is free and
the class caps still hold afterwards:

* Non-posted entries are at most 12.
* Non-posted and completion entries together are at most ``WINDOW_DEPTH`` - 1.

Posted entries have no cap of their own. Among the heads that may enter, the
oldest goes first, and a TLP enters ahead of an older TLP still waiting in
another queue only where the ordering table lets it pass that TLP whatever its
attributes:

* A posted TLP enters whenever an entry is free, ahead of any waiting
  non-posted TLP or completion.
* A completion enters ahead of waiting non-posted TLPs, but never ahead of an
  older waiting posted TLP.
* A non-posted TLP enters only when no older TLP of another class is waiting.

Passing by RO or IDO is applied only between entries, never at entry. It
follows that every TLP that a window entry may not pass, and that arrived
before it, is itself in the window or has left. Eligibility can therefore be
decided from the window alone.

Age is arrival order in the stream, not entry order. When a TLP enters, its pass
relation to every entry is set from the ordering table and from which of the two
arrived first.

4.3 Eligibility and pick
------------------------

An entry is eligible when every entry that arrived before it and that it may not
pass has left the window, and the port holds a fabric credit of its class lent
by the top (section 7.2). Each cycle in which ``dispatch`` can take a TLP, the
window picks the oldest eligible entry. The pick frees the entry and consumes
one lent credit of its class. At most one TLP is picked a cycle.

4.4 Dispatch
------------

``dispatch`` keeps up to four picked TLPs in pick order and reads their header
slots ahead, at most two headers waiting, each read at least a cycle before the
TLP's first beat. ``disp_busy`` stops the window while the four places could
fill. For each beat, one row is read in every lane that still holds a cell of
the TLP. Because a TLP's cells rotate over the four lanes in order (section
6.1), any four consecutive cells lie in four different lanes, so a beat is one
row from each lane, rotated by the lane of the TLP's first cell. Lanes not read
give zero, so bytes past the payload are zero.

The first beat carries the header on ``disp_hdr`` together with the first 64
bytes of payload. A TLP without payload is one beat, and a TLP of n payload DW
takes ceil(n/16) beats. A beat is issued only when the output register and the
two skid registers behind it could hold it even if the top took nothing, so
``disp_ready`` reaches only the loads of these registers and never the row
reads. The row of each lane's next read is held in a register. ``dispatch``
sends one beat every cycle, with no idle cycle between TLPs, while it holds
picks and the top takes the beats.

Reading a header slot frees the slot, and reading a row frees the row and
returns the next row of the TLP in that lane in the same cycle. In the cycle
after the top takes the last beat of a TLP, ``dispatch`` returns the TLP's
header credit and data credits to ``credit_pool``.


5 Credits
=========

5.1 Limits advertised
---------------------

``credit_pool`` advertises six cumulative limits per port, one header and one
data limit for each class, in the style of the PCIe credit-limit counters.
Header limits are 8 bits and data limits 12 bits, both modulo. They are zero in
reset and rise to the initial grants after reset. The pool raises them as
credits are granted. The link partner may send a TLP of class c when the limit
less the credits it has consumed, modulo the counter size, covers the TLP's
header credit and data credits.

The limits are per class rather than shared. The pool is still shared in that
every class's grants come from one set of slots and rows with reserves per
class (sections 5.2 and 5.3). The pool decides the class of every credit when it
grants it, so each data credit can be tied to the lane that its cell will land
in. A credit advertised as shared would leave the lane open until the TLP
arrived.

No credit is granted while ``cfg_enable`` is clear. Header credits are granted
one a cycle, in turn among the classes that may take one. Data credits are
granted up to four a cycle for each class.

5.2 Header credits
------------------

The pool has 128 header credits, one for each header slot. The usage of class c
is U_c, the headers of that class stored plus its outstanding credits (granted
and not yet consumed by an arriving TLP). A header credit of class c is granted
when all of the following hold:

* The outstanding credits of the class are below its cap H_c.
* U_c is below the class maximum M_c.
* U_c is below the class reserve R_c, or the shared part is not used up, that
  is, the sum over all classes of max(0, U_c - R_c) is below 128 - 20 = 108.

The class values are given in the following table.

=====  ===========  ======================  ===========
Class  Reserve R_c  Outstanding cap H_c     Maximum M_c
=====  ===========  ======================  ===========
P      8            max(1, floor(2n / 5))   56
NP     4            max(1, floor(n / 5))    24
CPL    8            max(1, floor(2n / 5))   48
Total  20           30 at n = 30            128
=====  ===========  ======================  ===========

Here n is ``cfg_hdr_cap``, which resets to 30. A value above 30 acts as 30, and
0 sets every H_c to 0, which stops header grants. The caps are 12, 6 and 12 at
30, 6, 3 and 6 at 16, and 1 each below 5. They add up to at most n, or to 3 for
n below 3. Each class is held to its own cap alone, because a credit advertised
to a class cannot be taken back. A cap on the sum of the classes would let a
class without traffic keep its credits and stop the others for good.

Because the maxima add up to the 128 slots, every class can always reach its
maximum, and the shared test cannot fail while the maxima hold. The header pool
therefore behaves as a fixed split of 56, 24 and 48 slots, and posted headers
never wait for slots held by other classes.

5.3 Data credits and lanes
--------------------------

The pool has 512 data credits, one for each 16-byte cell of the data store,
which is four lanes of 128 rows. Each class c has its own lane rotation pointer
q_c. The next data credit granted to class c belongs to lane q_c, and q_c then
advances by one lane. Every q_c is lane 0 after reset. The data store uses the
same rotation for the class on arrival (section 6.1), so both sides agree on the
lane of every cell.

The usage U_c[L] of class c in lane L is the rows it holds there plus the
credits granted for that lane and not yet arrived. A data credit of class c in
lane L is granted when the class is below its data outstanding cap, and U_c[L]
is below the class reserve r_c, or the shared rows of the lane are not used up,
that is, the sum over all classes of max(0, U_c[L] - r_c) is below
128 - 18 = 110.

=====  =====================  ===============  ====================
Class  Reserve rows per lane  Reserve credits  Data outstanding cap
=====  =====================  ===============  ====================
P      8                      32               192
NP     2                      8                32
CPL    8                      32               192
=====  =====================  ===============  ====================

Up to four data credits of each class are granted a cycle, in four consecutive
lanes of its rotation. A grant waits when lane q_c has no room for the class,
even if another lane has, because the credit must land in lane q_c. Grants of
one cycle are checked together: a shared row of lane L is granted only while
the free shared rows of L cover every class that is at or above its reserve in
L and whose outstanding room reaches L from its pointer, so up to two shared
rows of a lane can stay free.

The rule keeps the usage of every lane within its 128 rows, since the reserves
add up to 18 rows and the shared part to at most 110. Every credit granted is
therefore backed by a row in the exact lane where its cell will arrive, and a
cell that arrives within the limits always finds a row.

5.4 Consumption, release and overflow
-------------------------------------

The pool sees every header record from ``tlp_extract``, up to six a cycle,
malformed ones included. A record consumes one header credit and ceil(n/4) data
credits of its class, where n is the payload DW count, and the pool advances its
own copy of the class's arrival lane rotation by the same number of cells. The
count is carried in full, up to 256 cells for the 1,024 DW that a malformed
Length can give. An arriving TLP turns outstanding credits into stored ones, so
U_c and U_c[L] do not change.

Credits return to the pool in two ways. When the last beat of a TLP is taken by
the top, ``dispatch`` returns its header credit and its data credits, cell i of
the TLP to lane (L0 + i) mod 4, where L0 is the lane of its first cell. A
malformed TLP returns its header and data credits through three register
stages, in the lanes of its dropped cells. When its record reaches the pool in
cycle t, they can be granted again from cycle t + 4, and data credits in the
shared rows from t + 5. Returned credits are granted again by raising the
limits.

A record that needs more credits than its class has outstanding sets the sticky
``sts_overflow``. This is a protocol error of the link partner. The port must be
reset afterwards, and its behaviour until then is not specified.

5.5 Readiness
-------------

``fc_ready`` is low while the core is in reset and for two cycles after (section
9). The flit layer sends nothing while it is low.


6 Storage
=========

6.1 Data cells and lanes
------------------------

Eight ``fakeregfile_128x64`` banks form four lanes, each a pair of banks that is
16 bytes wide and 128 rows deep. Every bank takes one write and one read a cycle
on the port clock. A cell is 16 bytes of payload, realigned so that byte 0 of a
TLP's first cell is its first payload byte. Bytes past the end of the payload
are zero.

The cells of class c go to the lanes in rotation, continuing from the lane after
the last cell of the previous TLP of that class. A row is taken from the lane's
free rows when the cell arrives, and the rows of one TLP in one lane form a
chain through a next-row pointer per row. The descriptor of a TLP is the lane of
its first cell and its first row in each of the four lanes.

Rows are written through a carry register of two cells in every lane. Up to five
cells arrive a cycle, and since each class rotates separately, up to three of
them can fall in one lane (section 15.5 shows that two carried cells a lane are
enough). Cells are written oldest first, so a row can be read three cycles
after its cell arrived. Dropped cells of a malformed TLP are not written, but
they advance the rotation of their class.

Lanes rotate separately for each class because a shared rotation lets one
class's cells pile into one lane while another class's TLPs take the other
lanes. The lane then fills while the class still holds legal credits, and a
cell can arrive with no row. Section 15.3 gives the case.

6.2 Header store and staging
----------------------------

Two single-port ``fakeram7_64x256`` macros hold 128 slots of 32 bytes, one TLP
header a slot, with header byte b in bits 8b+7:8b (DW0 in bits 31:0). Slot s is
row s/2 of macro s mod 2. Each macro takes one access a cycle, and a write
always takes priority over a dispatch read, which is then retried.

``tlp_extract`` passes each beat with a mask of the DWs that belong to headers
of stored TLPs and the order of each among them. ``hdr_store`` writes those DWs
in stream order into a ring of 160 DW, one beat a cycle, and keeps a queue of
25 narrow records (header DW count and the descriptor of the cells). Up to two
headers leave the ring a cycle, read from a 16-DW window at its head and
registered, and are written to the macros in the next cycle. Two are written
only when both macros have a free slot, one in each, and a single header goes
to the macro with more free slots. Class, attributes, ID and length for the
window are decoded from the header itself. A record is handed to the window in
the cycle after its header is written, so a slot is never read before it holds
its header.


7 Top Level
===========

7.1 Fabric arbitration
----------------------

``fab_arb`` takes the beats of each port into a buffer of two beats, whose
ready flag is a register, and places whole TLPs from the four ports on two
fabric channels. Each channel carries one beat a cycle and stays with one TLP
from its first beat to its last, with no idle cycle between TLPs. A free channel
starts a TLP from a port whose buffer holds a first beat and whose class has a
credit on that channel.

The two channels are arbitrated together with one round-robin pointer. The
first port in round-robin order that can start takes a channel, and the second
start is searched among the other ports, so one port is never granted both
channels. The first port takes the channel that leaves room for a second start.
A completion does not start while its tag bank is about to be written, and a
second completion of the same bank waits for the next cycle. A completion waits
as long as writes to its tag bank come in consecutive cycles, and the port's
later TLPs wait behind it.

7.2 Fabric credits
------------------

The ring stop returns fabric credits per channel and class as pulses on
``fab_c<j>_crd_p``, ``_crd_np`` and ``_crd_cpl``, one credit for one TLP. The top
counts them per channel and class and keeps, per class, the spare credits of
both channels, those not lent to a port. Each port reports on ``disp_need_p``,
``disp_need_np`` and ``disp_need_cpl`` how many TLPs of each class wait in its
window, counted up to two. From the spare credits the top lends one credit a
cycle per class, in round-robin order, to a port that meets either rule:

* It holds fewer credits of the class than it has TLPs of the class waiting.
* It is enabled and holds fewer than two credits of the class, and at least two
  credits of the class are spare.

A lent credit reaches the port as a pulse on ``disp_crd_p``, ``disp_crd_np`` or
``disp_crd_cpl``. A port holds at most two credits of a class. The top counts a
credit as held by the port until the first beat of the TLP that used it
reaches ``fab_arb``. The top sees a pick in the report three cycles after it
and in the first beat at least five cycles after it, so the first rule never
lends two credits for one waiting TLP.

The second rule lends credits ahead of traffic, so that TLPs entering an empty
window are picked at once (section 13). Such a credit stays at its port until a
TLP of its class arrives there, but it is lent only while another credit of the
class stays spare. At least one credit of every class is therefore never held
by a port without a TLP for it, and it returns through the ring stop to a port
that waits. Every TLP reaches the fabric with any number of credits from one to
255 per channel and class, on one channel or both, and with any set of enabled
ports. Few credits lower the rate but never stop a port. Every idle enabled
port holds two credits of a class once the ring stop has granted at least two
of the class for each enabled port and one more.

The second rule reads ``cfg_enable`` through a register in ``fab_arb``, so
ahead lending follows a change of ``cfg_enable`` one cycle late. A credit lent
while the port holds as many credits of the class as it reports waiting TLPs is
therefore pulsed only if its ``cfg_enable`` was set two cycles before the pulse.
The first rule does not read ``cfg_enable``.

The credit that a pick uses is counted as held until the first beat of the
TLP reaches ``fab_arb``, so the credit that replaces it reaches the window seven
cycles after the pick at the earliest. With the pick in cycle t, the top takes
the first beat in cycle t + 4 at the earliest, lends the next credit in t + 5
and pulses it in t + 6, and the port can pick with it in t + 7. A port that
holds two credits of a class picks two TLPs of the class in consecutive cycles,
and a third waits for the credit that replaces the first. A port therefore
picks at most two TLPs of a class in any seven cycles.

The lending model run by ``make model`` checks these rules for two ports,
posted and non-posted TLPs, one to three credits of one class with one or two
of the other, and both ports enabled or either one disabled. It finds no
deadlock, and in every state at least one credit of each class is spare,
returning from the ring stop, used by a picked TLP or held for a waiting one.
Completions are left out, because they are lent credits by the same rules and
wait only for older TLPs of their own port, and so are the two channels, whose
credits the top pools per class. Three credits of both classes at once are
also left out, which halves the run.

A port picks a TLP only while it holds a lent credit of its class, and the pick
consumes it. The credits held on the channels always cover the lent credits and
the TLPs picked and not yet started, so a TLP that reaches ``fab_arb`` waits at
most for a free channel, never for a credit, and a class without credits never
holds up another.

Fabric credits start at zero when ``fab_ready`` rises, and the ring stop sends
its credits from then on (section 9).

7.3 Ring-stop ordering contract
-------------------------------

The two channels are independent, so a later TLP of one port can reach the ring
stop before an earlier one sent on the other channel. Every TLP therefore
carries its source port and three 8-bit numbers, counted per source port:

* ``pseq`` numbers the posted TLPs.
* ``cseq`` numbers the completions.
* ``plast`` is, on every non-posted TLP and completion, the ``pseq`` of the last
  posted TLP of its port sent before it.

The ring stop must deliver each port's posted TLPs in ``pseq`` order and its
completions in ``cseq`` order, and it may hold a non-posted TLP or a completion
only until the posted TLP that ``plast`` names has been delivered. It may be
delivered before the posted TLPs up to the one that ``plast`` names only where
the ordering table lets it pass each of them.

The ordering table is then kept end to end. The rows that say "never" or that
depend on RO and IDO against an earlier posted TLP are kept by ``pseq`` order
(posted after posted) and by ``plast`` (non-posted and completion after posted).
Completion after completion is kept by ``cseq`` order. Every other entry of the
table allows passing, and the contract never makes a posted TLP wait for a
non-posted TLP or a completion, so posted traffic always makes progress at the
ring stop. Numbers are compared modulo 256, so at most 127 TLPs of one port may
be on their way between the block and delivery.

7.4 Completion routing
----------------------

The tag table has 1,024 entries of 64 bits in four ``fakeram_256x64`` banks.
Bank b holds the tags whose bits 1:0 equal b, at row tag[9:2]. The transmit side
writes entries through ``tagw_``, which has no back-pressure. A write is
registered twice and then takes its bank. Beside the first register, a one-hot
register loaded with the bank of the write tells the arbiter which bank will be
written in the next cycle, so no lookup meets a write. Every completion is
looked up with bits 9:0 of its tag, and the entry leaves on
``fab_c<j>_route`` with the completion's first beat. Every beat of every class
passes the lookup stage, so the channels keep their order, and TLPs other than
completions carry a zero route. At most two lookups are made a cycle, one per
channel, in different banks.

7.5 Registers and clock domains
-------------------------------

The APB registers live in the ``pclk`` domain. The whole configuration is sent
to the core again and again by a toggle handshake through two-flop
synchronizers, and the core returns a snapshot of all status the same way. No
multi-bit value crosses except while the handshake holds it still. The core
loads the status snapshot only when a request arrives, and the APB side takes
it only at the end of a round that began after its own reset, so the snapshot
never changes while it is sampled. The APB
registers stay usable while the core is in reset (section 9.2). The register
map is in the ozieri-tl Interface Specification, section 4.


8 Clocks and Test Modes
=======================

8.1 Group clocks
----------------

The core clock enters at ``clk`` and passes through ``tcc``, which holds one
clock gate for each of five groups: the four partitions and the top. These five
gates are the only ones not opened by ``test_mode``. Each partition's ``clk``
port carries its group clock. The partition is timed against ``clk`` at 1.0 GHz
in ``func`` and ``capture`` and against ``sclk`` at 8 ns in ``shift``.

Every functional clock gate is an ``ICGx1_ASAP7_75t_R`` behind the
``clock_gate`` wrapper, with its test enable driven by ``test_mode``, so every
functional gate is open in ``shift`` and ``capture``. The clock tree stage
swaps these cells. In a partition every gate becomes an ``ICGx5_ASAP7_75t_SL``.
At the top the five group gates become ``ICGx5_ASAP7_75t_SL``, and the fabric
arbiter's slot gates, together with the copies that clock the slot bits outside
a port stage (section 12.3), take the SLVT flavour of the synthesized cell,
``ICGx1_ASAP7_75t_SL``. A copy is connected to every input of its gate except
the clock (``ENA`` and ``SE``), so it opens on the same enable and on
``test_mode`` like the gate. SRAM chip enables are held inactive while
``scan_en`` is asserted, so that shifting never accesses a macro.

The modes are selected as follows.

=======  =============  ===========  =========================================
Mode     ``test_mode``  ``scan_en``  Group gates
=======  =============  ===========  =========================================
func     0              0            all open
shift    1              1            group k open in core cycle k of eight
capture  1              0            closed, except one launch and one capture
                                     pulse to every group
=======  =============  ===========  =========================================

8.2 Shift
---------

In shift each group is opened for one core cycle in eight, so every group clock
is a 125 MHz pulse train and no two groups switch on the same core edge. This
spreads the shift current over five edges, which keeps tester supply droop down.
The groups fire in the following cycles of the eight.

======  =======  ============
Cycle   Group    Shift clock
======  =======  ============
0       u_port0  ``sclk_p0``
1       u_port1  ``sclk_p1``
2       u_port2  ``sclk_p2``
3       u_port3  ``sclk_p3``
4       top      ``sclk_top``
5 to 7  none
======  =======  ============

Top-level chain i runs from ``scan_in[i]`` through the top's own segment, then
through chain i of ``u_port3``, ``u_port2``, ``u_port1`` and ``u_port0``, to
``scan_out[i]``. At every crossing the downstream flop must sample before its
upstream neighbour changes, so the groups fire in the reverse of chain order.
A crossing is then a 7 ns setup path with 1 ns of hold margin less skew. In
chain order every crossing would time clean as a 1 ns setup path while each
chain lost a bit at every crossing, so the shift simulation through every
chain, not timing, proves the order. No lockup latch is needed, and shift hold
at the fast corner must show the margin.

``scan_phase`` is a register that is high during cycle 0 of every frame in
which the groups shift, and low otherwise. The shift ports are timed against it
(ozieri-tl Interface Specification, section 3.9).

8.3 Capture
-----------

``scan_en`` is registered twice in ``tcc``, and the second register,
``scan_en_q``, reaches the flops, so it changes one edge after the edge that
samples the pin. The capture sequence is as follows.

#. ``scan_en_q`` falls, and no group fires on that edge or the next 7.
#. On the 8th edge after the fall every group receives a launch pulse, and on
   the 9th a capture pulse.
#. No group fires until ``scan_en_q`` rises.
#. After ``scan_en_q`` rises, no group fires on the next 7 edges, and the first
   shift pulse goes to ``u_port0`` on the 8th, which is cycle 0 of the first
   frame.

A shift pulse that ``tcc`` has already decided when ``scan_en`` falls is
cancelled at its group gate, so the last shift pulse is the one on the edge
that samples the fall. The settling interval after either edge of
``scan_en_q`` lets the enable reach every flop before a pulse uses it. Without
it after the rising edge, a flop that still saw the enable low would take
functional data on the first shift pulse and corrupt the captured response.
``scan_en_q`` to every flop is timed as a multicycle path of 8 cycles in
``capture``. Assertions in ``tcc`` check that no group pulse of either kind
follows an edge of ``scan_en_q`` sooner, and that no shift pulse follows the
edge that samples the fall of ``scan_en``.

The two pulses follow a quiet interval, which is the case in which
launch-off-capture draws its sharpest current step ("Capture Power Reduction
Using Clock Gating Aware Test Generation", ITC 2010 paper 4.3, section 1). The
first vector must also settle before the launch pulse ("Synergies Between Delay
Test and Post-silicon Speed Path Validation", section III). Both pulses go to
all five groups on the same edges, so that paths between groups are tested at
1.0 GHz as they run in function.

8.4 APB clock in test mode
--------------------------

The APB-domain registers, and the synchronizer of the APB reset, are clocked
through a ``clock_mux``. It selects ``pclk`` when ``test_mode`` is low and the
top group clock when it is high. In ``shift`` and ``capture`` these registers
are therefore part of the top group, and ``pclk`` is blocked at the mux. A
running ``pclk`` can then never overwrite loaded or captured state. The mux is
an AND-OR cell rather than a glitch-free switch, so ``test_mode`` changes only
while both clocks are stopped, and it never changes during a test session.


9 Resets
========

9.1 Structure
-------------

Each reset pin has its own ``reset_sync`` in its domain, asserted
asynchronously and released through two flops. In ``test_mode`` both are
bypassed to the pin, and ``rst_n`` low closes the five group gates of
``tcc`` at once, so that no group fires while the tester holds the design in
reset. The synchronized core reset drives the top's own core logic
and, registered once more per partition on that partition's group clock,
each partition's ``rst_n``. Partition logic uses its reset synchronously, so
every flop can be a scan flop. Only the
reset synchronizer flops use an asynchronous reset.

Inside a partition, ``rst_n`` is registered once next to its pin and once more
for each unit, and the units take their reset from these copies. The reset
load is thus split into one tree per unit, each starting at a register, and
the partition logic leaves reset two edges after the partition ``rst_n``. The
copies have the same input, so they are marked to be kept apart in synthesis.

The ready outputs follow the internal core reset. ``fc_p<k>_ready``,
``fab_ready`` and ``tagw_ready`` are low while the core is in reset and rise
once the logic behind them has left reset. ``fc_ready`` and ``disp_valid`` of a
partition are gated by the register next to its ``rst_n`` pin, so they fall
with the partition ``rst_n`` and not two edges later. No port accepts a
transfer while the logic behind it is in reset. The cycle of each event is
given in the ozieri-tl Interface Specification, section 3.7.

9.2 Core reset alone
--------------------

When ``rst_n`` is asserted with ``presetn`` high, all core-domain state returns
to its reset value. Stored TLPs, TLPs in flight inside the block, outstanding
credits, lent fabric credits and sequence numbers are discarded. The advertised
limits return to zero, and the ready outputs fall. The tag table macros are not
written by a reset.

After release the ready outputs rise and the neighbours restart. The core holds
``cfg_enable`` low from the reset until the configuration arrives again from
the APB registers, at most 4 ``pclk`` cycles and 6 ``clk`` cycles after the core
leaves reset (edge 2), as for a write (ozieri-tl Interface Specification,
section 3.6). The limits then rise to the initial grants. The flit layer
restarts its consumed-credit counters and its flit alignment at
``fc_p<k>_ready``, and the first beat it sends is beat 0 of a flit. The ring
stop restarts its credits and expected sequence numbers at ``fab_ready``. The
transmit side resumes tag writes at ``tagw_ready``.

The APB registers keep working through a core reset. Core status reads its reset
value, and configuration written meanwhile is held in the APB domain and reaches
the core through the synchronizers after release.

9.3 APB reset alone
-------------------

When ``presetn`` is asserted with ``rst_n`` high, the APB-domain registers
return to their reset values, and the core takes up the reset configuration
(every port enabled, header cap 30) a few ``pclk`` cycles later. Core state,
stored TLPs and credits are kept. No APB transfer completes while the APB
domain is in reset.


10 Floorplan
============

10.1 Top
--------

The four partitions sit in a row along the south edge, ``u_port0`` at the west,
each under its link port, with channels of at most 12 um between them. A thin
row between the south die edge and the partitions holds the top-level buffers
of the ``flit_`` and ``fc_`` pins, and each of these pins lies straight under
the partition pin that its net reaches. The die is 880.9 x 358.0 um (top runs
22 to 27).

The north strip fills the die above the partitions' halo, 94.7 um up to the
core's north edge. Its height is set from the partition's count of north-edge
signal pins, as if the nets of two partitions crossed the strip on half the M4
and M6 tracks, and is never less than a tag bank with its halos. The strip is
laid out along the path of a beat. Each port's dispatch bus ends in a stage
over its own partition, the arbiter in the middle of the strip chooses the
ports, and only the selected beat of each port crosses the strip to the
channel multiplexers under the fabric pins.

The zones of the strip are given in the following table, with the sizes of top
runs 23 to 27. A zone is a fence for its members, and other cells may also be
placed in it. Cells in no zone, such as the lookup and write registers of
``cpl_route``, are placed freely.

============  ===================================  ======================================  ===================
Zone          Members                              Rule                                    Size (um)
============  ===================================  ======================================  ===================
Port stage k  Slot registers of port k in          Over partition k's ``disp_`` pins and   91.1 x 16.5 each
              ``fab_arb`` (1,532), the inverted    5 um past them on either side, on the
              read pointer ``read_slot_n_q`` and   strip's south edge, tall enough for
              the read-slot multiplexer            the largest stage at 50% density
Channel band  Channel registers and fabric         Under the fabric pins along the core's  440.5 x 12.7,
              output registers (3,346), and the    north edge, over the pins' span, tall   x 220.2 to 660.7
              channel multiplexers, the cone of    enough for its cells at 30% density
              each channel register's D pin back
              to the port beats (3,788 cells)
Fabric pins   1,747 ``fab_`` pins on M5            Middle half of the north edge at an     Pitch 0.252,
                                                   even pitch, by field (route, header,    x 220.2 to 660.7
                                                   the other fields and credit returns,
                                                   data) and then by bit, with the two
                                                   channels' pins of a bit side by side
Arbiter       Control registers of ``fab_arb``     Centred on the die's middle, halfway    75.0 x 21.6
              and their logic fan-in, with the     between the stages and the band, 21.6
              grant copy ``select_n_q``            um tall, with the area of its cells at
                                                   50% density or of its signal pins at
                                                   4 per um2, whichever is larger
Controller    ``tcc`` and every cell on the        On the strip's south edge under the     20.0 x 5.4
              ungated core clock, with the core    clock pin
              reset synchronizer
APB zone      The APB clock mux and every          West end of the strip, full height,     18.9 x 94.7
              register on its output (324, top     from the core's west edge to the tag
              run 28)                              banks' halo, beside the ``apb_`` pins
Tag banks     Four ``fakeram_256x64`` of           In a row along the core's north edge    16.72 x 42.0 each,
              ``cpl_route``, mirrored (MY) so      from 20 um east of its west edge, 10    x 21.1 to 118.0
              that their pins face east            um apart, at a height on the M4 pitch
Clock pin     ``clk`` on M5                        North edge centre, over the             x 440.5
                                                   controller, with no fabric pin within
                                                   1 um on either side
============  ===================================  ======================================  ===================

The bits of each slot that the arbiter decides on (``sop_q``, ``eop_q``,
``class_q`` and ten tag bits of ``hdr_q``, 112 registers in all) are left out
of the stages so that the placer can keep them near the arbiter. Where they go
is decided per port and per bit. In top run 36 six bits of each of port 0's
slots stood by the arbiter and eight about 260 um west, near port 0's stage,
and the clock tree follows them with copies of the slot gates (section 12.3).

Group clocks are equalized by balance buffers, not by equal wire length. The
five group gates stand together in the controller's zone, about 110 um from the
inner partitions' clock pins and 325 to 339 um from the outer ones, and buffers
at the gates delay the earlier groups (section 12.3).

The top-level pins are placed by edge as follows.

==========================================  ==============================
Pins                                        Edge
==========================================  ==============================
``flit_p<k>_``, ``fc_p<k>_``                south, under partition k
``fab_c<j>_``, ``fab_ready``                north, middle half
``tagw_``, ``apb_``, ``pclk``, ``presetn``  west, beside the north strip
``scan_in``, ``scan_out``, ``scan_phase``   west, beside the north strip
``test_mode``, ``scan_en``, ``rst_n``       west, beside the north strip
``clk``                                     north, centre
==========================================  ==============================

10.2 Partition
--------------

Inside ``rx_port`` the ``flit_`` and ``fc_`` pins are on the south edge and the
``disp_``, ``cfg_``, ``sts_``, scan, reset and clock pins on the north edge. The
eight data banks stand in one column of four against each of the west and east
edges, with their pins facing the centre. Lanes 0 and 1 are on the west side
and lanes 2 and 3 on the east, each lane's high bank above its low one. The
two header macros are at the north corners, above the bank columns. The banks
are spaced at equal gaps from the header macros down to the south edge, so that
logic rows reach the side edges between them. ``flit_rx`` and ``tlp_extract``
sit in the south centre, and ``order_window`` and ``dispatch`` in the north
centre next to their pins.

The data banks carry M5 supply straps of their own at a 1.35 um pitch, six of
each net over every bank, on top of the core grid's 5.4 um pitch.

All kit memories have their pins on one edge on M4, the west edge in the
library orientation. Macros on the west side are therefore mirrored about the
vertical axis and macros on the east side keep the library orientation.

The partition is a rectangle 1.2 times as tall as wide at 54% utilization,
where utilization is standard cells, taps and macros over the core area. Section
15.6 derives the outline. The outline is set at RTL freeze from the measured
cell area.


11 Power Grid and IR Drop
=========================

Partitions route signals on M1 to M6 and keep their supply on M6 and below,
with supply pins on M6. The top routes signals up to M7. Its M7 straps drop onto
the partitions' M6 pins, and an M8 and M9 mesh is fed from bumps on a 50 um
pitch, VDD and VSS alternating. The IR-drop analysis feeds each rail at its bump
positions only.

The limit is 3% static drop per rail at 1.25 times the power of each workload.
Static drop scales with current, so the limit is 3% / 1.25 = 2.4% at the
workload power. The drops of the two levels add, and the 2.4% is shared out as
follows.

=========  =====  =========
Level      Share  At 0.63 V
=========  =====  =========
rx_port    0.5%   3.2 mV
ozieri_tl  1.9%   12.0 mV
Sum        2.4%   15.1 mV
=========  =====  =========

The top takes the larger share because its mesh carries the current of all four
partitions from the bumps, while a partition grid carries only its own current
from M6 pins directly above its cells.

Both workloads are analysed at every level, each in its own run with its own
report. The first is fabric traffic with both channels saturated from all four
ports in mixed classes (section 14), with every SRAM at its power when accessed
every cycle: 1.5 mW for a ``fakeregfile_128x64``, 2.5 mW for a
``fakeram7_64x256`` and 1.8 mW for a ``fakeram_256x64``. That is 17.0 mW of
SRAM power in each partition and 7.2 mW at the top. The second is scan shift
with half the flops toggling and every SRAM at 0.3 mW, 13.2 mW for all 44.


12 Timing Budgets
=================

12.1 Path budgets
-----------------

Every level is timed at SS (0.63 V, 100 C) and at FF, with 5% OCV, 30 ps setup
and 8 ps hold uncertainty, in all three modes. The logic budgets of one-cycle
paths are derived in the following table. SRAM figures rest on the kit's
typical-only views and are estimates.

============================  ===========  ==========================================
Path                          Logic, wire  Derivation at SS
============================  ===========  ==========================================
Flop to flop                  800 ps       1000 - 155 (clock-to-output, setup and
                                           30 ps uncertainty) - 40 (5% OCV) = 805
SRAM read to flop (estimate)  590 ps       1000 - 315 (read: 218 ps typical x 1.45)
                                           - 60 (setup, uncertainty) - 35 (OCV) = 590
============================  ===========  ==========================================

Three loops must close in one cycle within these budgets. The first is the
window's pick and update, with the pass relation fanning out to every entry.
The second is the pool check, where grants, arrivals and releases of three
classes meet. The third is the 512-bit read of the four lanes through the lane
rotation into the dispatch output register.

12.2 Boundary budgets
---------------------

Port budgets count from the mean clock arrival at the registers. On a path that
crosses the partition boundary, skew across the hierarchy (up to 100 ps) and OCV
on the unshared clock paths (about 50 ps) come on top of the uncertainty, so the
partition and top budgets on one path add to at most
1000 - 30 - 100 - 50 = 820 ps.

Behind the 400 ps budget of the flit layer, which abuts and is balanced to the
partition clock, 1000 - 400 - 30 - 80 (skew) = 490 ps remain for the top's port
buffers and the partition's input path. Flit inputs are therefore registered at
once in the partition, and the partition's credit outputs come straight from
registers.

The partition's port budgets follow. Each share is a path time counted from the
mean clock arrival, including the launching register's clock-to-output or the
capturing register's setup. The delay at the partition port is the figure for
the partition's own constraints, the period less the partition share.

=============================  ===  =========  =========  ==========
Partition ports                Dir  Top share  Partition  Port delay
=============================  ===  =========  =========  ==========
``flit_valid``, ``flit_data``  in   110 + 400  490        input 510
``fc_``                        out  110 + 400  490        output 510
``disp_`` outputs              out  570        250        output 750
``disp_ready``                 in   300        520        input 480
``disp_crd_``                  in   300        520        input 480
``cfg_``, ``rst_n``            in   300        520        input 480
``sts_``                       out  420        400        output 600
``scan_in`` (func, capture)    in   120 + 400  300        input 700
``scan_out`` (func, capture)   out  120 + 300  400        output 600
=============================  ===  =========  =========  ==========

For ``flit_`` and ``fc_`` the top share is the port buffer row and its wire
(110 ps) plus the flit layer's 400 ps. The flit layer is balanced to the
partition's mean clock arrival, so these paths carry no hierarchy skew. For the
north ports the sum is at most 820 ps. ``fab_arb`` drives ``disp_ready`` from
its register ``ready_q`` in the north strip, as it drives the lent credits, so
``disp_ready`` has the 300 ps top share of the other partition inputs. In the
partition it reaches only the control of the dispatch output and skid registers
(section 4.4), and its worst path ends at their clock gate enables. That path
needed 373 ps in the routed partition of run 31, so the 520 ps share leaves it
about 150 ps. On the scan ports a chain runs from one partition's ``scan_out`` to
its neighbour's ``scan_in`` with 120 ps for the top's wire between them. The
top share of 300 ps on the partition inputs covers a register in the north strip and up to about 300 um of
buffered wire to the farthest partition pin. ``sts_`` crosses into the ``pclk``
domain through synchronizers at the top, so its top share is a maximum delay,
not a single-cycle path. ``test_mode`` is constant in every mode. ``scan_en`` is
constant in ``func`` and ``shift`` and is timed as the 8-cycle path of section
8.3 in ``capture``. In ``shift`` the scan ports of the partition have 2 ns each
way against ``sclk``, as the top's scan ports do.

12.3 Clock insertion and skew
-----------------------------

Insertion delay is at most 350 ps inside a partition and 595 ps from the top
clock port, so the top's share up to a partition clock pin is at most
595 - 350 = 245 ps, including the group gate in ``tcc``. Skew is at most 80 ps
inside a partition and 100 ps across the hierarchy, so the top balances the
four group clocks at the partition pins within 100 - 80 = 20 ps of each other.
A partition's registers see the clock at its pin's arrival plus the
partition's own mean insertion delay, so the top's own registers are
balanced to that sum, within the same 20 ps, and not to the pin arrival.

The top's clock is built by its clock script from the pin down to the roots of
local trees, and the tree builder makes only the local trees below the top
group's regions, the slot gates, their copies and the APB clock mux. Every
clock buffer and clock gate at the top is SLVT. The stages are given in the
following table, from the clock pin to the registers. Figures after the tree
come from the clock stage, with placement parasitics, the partition's timing
views and typical-only memory views, so they are estimates.

=================  ========================  ============================================  ========================================
Stage              Cells                     Rule                                          Figure
=================  ========================  ============================================  ========================================
Pin buffer         ``BUFx16f``, wide riser   Under the ``clk`` pin, 2 um inside the core,  Not recorded
                                             driving about 90 um of wire down
                                             through the channel band and the arbiter
                                             zone, which the tree builder leaves alone
Trunk buffer       ``BUFx16f``               At the mean position of the five group        38 ps earlier than without it (top
                                             gates, driving them and the controller's      run 17)
                                             delay chain
Group gates        Five ``ICGx5``            Five-finger gates in place of synthesis'      Clock pins at 88.7 ps (top run 28)
                                             one-finger ones, since they drive long nets
Partition chains   ``BUFx16f`` repeaters     From each partition's group gate to a         Outer pins 325 to 339 um away in three
                                             repeater 2 um above its clock pin, at most    repeaters, inner about 110 um in one.
                                             ``repeater_spacing`` (120 um) apart. The      Pins at about 284 to 291 ps (top run
                                             last drives the pin and the reset             38), against 245 ps
                                             register's delay chain
Top group regions  ``BUFx16f`` chain with a  The top group's registers cut into regions    15 regions, the farthest 437 um away in
                   lead buffer at the gate,  of at most 600 registers                      four stages (top run 28)
                   local tree of ``BUFx4``,  (``top_region_size``) and 120 um across
                   ``BUFx8`` and             (``top_region_width``), each with a chain
                   ``BUFx12f``               from the top group gate to its centre
Slot gates         Two ``ICGx1`` a port,     One chain a port from the top group gate to   Not recorded
                   chain with a lead buffer  its two slot gates in the port stage
Slot bit copies    One ``ICGx1`` a slot and  Slot registers outside their port stage,      Ports 0 to 3 in 2, 1, 1 and 2 clusters,
                   cluster, chain with a     joined into clusters by gaps of at most one   the far ones of ports 0 and 3 302 and
                   lead buffer; ``ICGx4``    repeater spacing (``slot_bits_gap``), a copy  297 um away in three repeaters, no copy
                   without a tree for a      of each slot's gate at the centre of its      made by the tree builder (top run 38);
                   small copy                loads in the cluster, and a chain for each    six copies without a tree, port 3's far
                                             cluster. A copy of at most 16 registers       copy's enable -0.65 ps after global
                                             within 80 um (width plus height) drives them  routing, against -105.2 ps with a tree
                                             directly                                      (top run 45)
APB mux leg        Chain with a lead buffer  To the top group input (``B1``) of the        428 um in four repeaters. APB registers
                   to the ``AO22`` mux       APB clock mux, used in ``shift`` and          at 558.6 to 609.7 ps in ``capture``
                                             ``capture``, not balanced with the regions    against the group's 578.1 ps (top run
                                                                                           30)
Tag bank clocks    None                      Clock pins joined after the tree to the leaf  Tag bank 1 74.5 ps ahead of the
                                             net of the nearest register, not balanced     register that launches its address
                                                                                           (top run 38)
Long leaves        Copies of the leaf's      A clock net whose worst sink reads over 45    10 nets split by 21 copies; slowest
                   driver                    ps of slew at SS (``leaf_slew_limit``) is     clock pin 40.0 ps at TT (trial on the
                                             cut into groups at most 30 um across          placed top of top run 47, views of the
                                             (``leaf_split_diameter``); the driver moves   partition's tree)
                                             to the first group and a copy with the same
                                             inputs drives each other group. Nets that
                                             reach a partition pin are left whole
Unit balance       ``BUFx4`` after a unit's  Regions, slot gate pairs and slot bit         273.0 to 472.2 ps before balance,
                   last driver               clusters brought to the latest unit before    within 17.0 ps after it, 102 buffers
                                             balance, within ``balance_tolerance_ps``,     (top run 38)
                                             at most 16 passes
Group balance      ``BUFx4`` at the group    The top's registers, and each partition's     Top 577.2 ps, partitions 555.1 to 561.7
                   gate                      pin arrival plus its mean insertion, brought  ps on a partition mean of 271.1 ps (top
                                             to the latest group within the tolerance,     run 38)
                                             the partitions ``partition_lead_ps`` ahead,
                                             with no bound on the buffers
Reset registers    ``BUFx4`` delay chain     Each ``port_rst_n_q`` clocked at its          9 to 15 buffers (top run 16)
                   beside the register       partition's register arrival within the
                                             tolerance, at most 24 buffers
Controller         ``BUFx4`` delay chain at  The controller's registers and the core       574 ps against groups at 616 to 632 ps
                   the top group gate        reset synchronizer, moved off the trunk       (top run 17)
                                             until they are at most ``trunk_lead_ps``
                                             ahead of the group target, with no bound on
                                             the buffers
=================  ========================  ============================================  ========================================

The partition's mean insertion delay is read from the session that writes its
slow timing view. The riser, the trunk, the group gates' outputs and every
repeater chain run on wires of twice the default width and spacing on M4 to M7,
which halves their resistance. At the default width a 130 um stage took 55 to
68 ps at FF, most of it wire, whose delay does not fall from SS to FF as a
buffer's does (top run 18). The nets that reach a partition's clock pin stay on
default wires. On the wide rule they left 32 global-route cells without
capacity at each pin and 143 of overflow after the tree, against 78 of overflow
and none at the pins on default wires (top run 33). The balance buffers are
added after the rule is applied, so their nets run on default wires, and the
first stage of a partition chain behind a balance buffer, up to 120 um, runs on
them too. The clock stage estimates every clock wire at M5's default width and
does not see the wide rule.

The clock script takes three figures from the top's flow settings, which are
given in the following table with their reasons.

========================  =====  ==============================================================
Setting                   Value  Reason
========================  =====  ==============================================================
``partition_lead_ps``     20 ps  The partitions' registers are balanced this far ahead of the
                                 top's at SS. Their groups carry more wire than the top's,
                                 whose buffers speed up more from SS to FF, so groups that
                                 meet at SS part at FF and the flit inputs missed hold there
                                 (-38.3 ps, top run 29). The lead also serves the arbitration
                                 paths, which start in the partitions.
``trunk_lead_ps``         50 ps  The controller's registers and the core reset synchronizer see
                                 the clock this far ahead of the groups. On the ungated trunk
                                 they were 700 ps ahead at SS, and hold repair needed about
                                 ten buffers on each of 640 reset paths. Their paths to the
                                 group gates' enables keep most of the period.
``balance_tolerance_ps``  10 ps  Units, groups and reset registers are balanced to within this
                                 figure of their target.
========================  =====  ==============================================================

The structure as built does not meet the budgets above. The partitions' clock
pins are reached at about 284 to 291 ps in top run 38 (the group means less the
partition's 271.1 ps), and the outer pins at 286 to 289 ps in top run 26,
against the top's share of 245 ps. The group means of top run 38, 555.1 to
577.2 ps, lie under 595 ps, but the limit applies to the latest arrival at any
sink, which was last measured at 746.2 ps from the top clock port on sign-off's
netlists (top run 18). With the pins near 290 ps, 595 ps is met only while the
partition's latest sink stays within about 305 ps of its pin, 45 ps inside its
own limit. The offsets and spreads together exceed the 20 ps of skew left to
the top. The partitions' registers stand 15.5 to 22.1 ps ahead of the top's
mean of 577.2 ps in top run 38, the top's units spread over 17.0 ps after
balance, and the controller runs up to 50 ps ahead of the groups. Skew across
the hierarchy was last measured flat at 178.5 ps (top run 18), against 100 ps.

Inside a partition every clock gate with more than 16 registers is copied by
location, each copy driving one local group of registers, so gated and free
registers see the clock at the same tree depth. A gate takes the clock ahead of
its registers, which leaves its enable less time than their data, so the copies
of a gate take the enable through one buffer for each cluster of copies, fed
from a buffer beside the enable's driver. Each memory's clock buffer stands
over a pair of VDD and VSS straps, whose vias carry its current.


13 Latency
==========

The empty-queue latency, from the cycle in which a flit's last beat is at the top
input to the cycle in which its TLP's header is at the fabric output, is at most
16 cycles. The stages are budgeted as follows.

====  ==================================  ================  ======  ==========
Step  Stage                               Unit              Cycles  Cumulative
====  ==================================  ================  ======  ==========
1     Input register                      ``flit_rx``       1       1
2     Boundaries, header check, cells     ``tlp_extract``   2       3
3     Staging queue entry, rows assigned  ``hdr_store``     1       4
4     Descriptor merged into the record   ``hdr_store``     1       5
5     Header write                        ``hdr_store``     1       6
6     Window entry                        ``order_window``  1       7
7     Pick                                ``order_window``  1       8
8     Header read                         ``dispatch``      1       9
9     Row read                            ``dispatch``      1       10
10    Lane rotation and output register   ``dispatch``      1       11
11    Top input buffer                    ``fab_arb``       1       12
12    Arbitration and channel register    ``fab_arb``       1       13
13    Tag lookup, taken by every class    ``cpl_route``     1       14
14    Fabric output register              ``cpl_route``     1       15
====  ==================================  ================  ======  ==========

The budget leaves 1 cycle of margin. A row can be read three cycles after its
cell arrived (section 6.1), and the row read in step 9 comes six cycles after
the cells leave ``tlp_extract``, so payload never delays the first beat.

The pick of step 7 needs a fabric credit of the TLP's class at its port. An
idle port holds two credits of each class (section 7.2), so two TLPs of one
class that enter its empty window are picked in consecutive cycles. When both
end in one flit, the second reaches the fabric output one cycle after the
first, and its latency is one cycle more. With the first at the 15 cycles of
the budget, the second takes the cycle of margin. The directed run places two
reads at one port, in one flit and in the next, with the first early and late
in its flit. It measures 12 and 15 cycles for the first read, 13 and 16 for a
second read in the same flit, and 12 for one in the next flit. A third TLP of
the class in the same flit waits for the credit that replaces the first one's
(section 7.2), so it reaches the fabric output seven cycles after the first,
at 19 cycles or more. The 16-cycle target therefore holds for up to two TLPs
of a class that one port receives in one flit.


14 Throughput and Workload
==========================

Each port takes one beat a cycle, which is 236 TLP bytes in four cycles, or 59
TLP bytes a cycle. The fabric has two channels of one 64-byte beat a cycle.

The workload of the testbench's link partner is, by TLP count, 40% posted writes
of 256 bytes (MWr64, 4-DW header), 20% non-posted reads without payload (MRd64),
and 40% completions with 128 bytes of payload (CplD, 3-DW header). The partner
sends only within the limits granted. The partner keeps a queue per class and
sends the oldest TLP whose credits are available, as the PCIe ordering rules let
posted TLPs and completions pass a non-posted TLP. The figures of this mix are
derived below.

===========================  =======================================  ===========
Figure                       Derivation                               Value
===========================  =======================================  ===========
Mean TLP size                0.4 x 272 + 0.2 x 16 + 0.4 x 140         168 bytes
TLP rate per port            59 / 168                                 0.351/cycle
Beats per TLP on the fabric  0.4 x 4 + 0.2 x 1 + 0.4 x 2              2.6
Fabric beats per port        0.351 x 2.6                              0.91/cycle
Two ports at full rate       2 x 0.91, of the 2 beats the fabric has  1.83/cycle
Fabric capacity at this mix  2 beats x 168 / 2.6 bytes a beat         129 bytes
===========================  =======================================  ===========

The fabric therefore carries 129 TLP bytes a cycle at this mix, 109% of the 118
bytes a cycle of two ports at full rate. TLP bytes are the header, with its
OHC, and the payload. The testbench reports the following figures.

=======================  ===========================================  ============
Figure                   Run                                          Target
=======================  ===========================================  ============
``port_rate_pct``        two ports at full rate, the workload mix     at least 99
``drain_pct``            four ports, mixed classes, fabric saturated  at least 100
``idle_latency_cycles``  single TLPs into empty queues                at most 16
=======================  ===========================================  ============

``port_rate_pct`` is the TLP bytes accepted per port as a percentage of 59
bytes a cycle. ``drain_pct`` is the TLP bytes on the fabric as a percentage of
118 bytes a cycle.

A stream of 256-byte posted writes alone needs 0.217 TLP and 3.47 data credits a
cycle. Each write is 68 DW, and 68 and the 59 DW of a flit have no common
factor, so in such a stream the writes start at every DW of a flit equally
often. A write then spans 4.54 further beats on average, and its mean loop is
60.5 cycles (section 15.1). That is 13.1 header credits, above the posted cap of
12, so such a stream runs at about 12 / (0.217 x 60.5) = 91.4% of the link rate.
The testbench measures 92.2% for one port on such writes with the 48-cycle
partner loop (``+test=rate`` with ``+posted_stream``). This is under the 99%
port-rate target, so the port-rate run uses the workload mix, which runs at the
full rate.


15 Main Sizes and Area
======================

15.1 Flow-control loop and header credit cap
--------------------------------------------

The link partner is assumed to use a limit 48 cycles after it changes at
``fc_``, counted to the first flit beat that uses it at ``flit_``. An
outstanding header credit then returns for its next grant after 53 cycles plus
the further beats that its TLP spans: 48 cycles of loop, 1 cycle from the grant
to the ``fc_`` register, 3 cycles through the input register and
``tlp_extract``, and 1 cycle in the pool's intake register. A record is
complete with the last DW of its TLP before the trailer. Beats carry 16, 16, 16
and 11 TLP DW, so any four consecutive beats carry 59 DW and any two at least
27. A 68-DW write (256 bytes of payload) spans five further beats when fewer
than 9 of its DW fall in its first beat, and a write that starts at DW 8 of
beat 0 ends in beat 1 of the next flit. A 35-DW completion (128 bytes) spans at most three further
beats and a 4-DW read one. Data credits are granted four a cycle, so the 16
credits of a 256-byte write are all granted 3 cycles after the first and the 8
of a 128-byte completion 1 cycle after. A TLP is sent only once the partner
holds all its credits, so the loop of each class is as follows.

=====  ========================  =============  =================  ==========
Class  TLP                       Further beats  Data grant cycles  Loop
=====  ========================  =============  =================  ==========
P      MWr64, 256 bytes (68 DW)  5              3                  61 cycles
NP     MRd64 (4 DW)              1              0                  54 cycles
CPL    CplD, 128 bytes (35 DW)   3              1                  57 cycles
=====  ========================  =============  =================  ==========

The credits a class needs outstanding are its TLP rate times its loop. At the
workload rates of section 14 the caps hold as follows, where the longest
partner loop is the cap over the rate, less the cycles of the loop beyond the
48 of the partner.

=====  ==============  ====  ======  ===  ====================
Class  Rate per cycle  Loop  Needed  Cap  Longest partner loop
=====  ==============  ====  ======  ===  ====================
P      0.140           61    8.6     12   72 cycles
NP     0.070           54    3.8     6    79 cycles
CPL    0.140           57    8.0     12   76 cycles
=====  ==============  ====  ======  ===  ====================

These loops hold for traffic at its mean rate. The workload of the testbench is
drawn at random, and runs of posted writes above their share use up the posted
header cap sooner, so the port rate falls below 99% at a shorter loop. The
testbench's port-rate run, with the partner's loop set to each value, gives the
following figures for seeds 1 to 3.

============  =========================
Partner loop  ``port_rate_pct``
============  =========================
48 cycles     100.00, 100.00 and 99.86
56 cycles     99.72, 99.69 and 99.29
58 cycles     98.89, 98.82 and 98.95
============  =========================

The design therefore sustains the workload at 99% of the link rate for a
partner loop of up to 56 cycles. The data caps need 0.140 x 16 x 61 = 137
posted and 0.140 x 8 x 57 = 64 completion data credits, within 192. Header
credits are granted one a cycle, well above the 0.35 a cycle needed.

15.2 Staging depth
------------------

The cap bounds a burst. The partner can hold at most 30 header credits, and a
burst of minimum TLPs (3 DW, no payload) arrives at 59 / 3 / 4 = 4.92 headers a
cycle, while the macros take two a cycle. A record can leave the queue one cycle
after it enters at the earliest. The 30 headers arrive in 6.1 cycles, and the
queue peaks at 30 - 2 x (6.1 - 1) = 19.8 entries. Counted in whole beats, six
beats carry at most 91 TLP DW (one of them is a beat 3), so 30 records arrive in
6 cycles while 10 leave, and 20 places would be exactly enough with both
macros writable.

The two writes a cycle need a free slot in both macros. When all free slots lie
in one macro, the drain falls to one a cycle, which release order can bring
about. The 30th record cannot arrive before the sixth beat (91 DW), and five
records are written by then, so the record queue needs 30 - 5 = 25 places. In
the ring, with w headers written, the waiting DWs are at most
min(8 (30 - w), 8 + 16 (w + 1) - 5 floor((w + 1) / 4) - 3 w), which peaks at
152 DW for w = 11, so the ring is built with 160 DW (ten rows of 16). A search
over bursts reached 146 DW, so nine rows would overflow.

These bounds also hold while the records of a burst wait and the credits they
freed come back as new records, as long as the partner's loop L is at least 6
cycles. A record frees its header credit on arrival, the pool grants one header
credit a cycle, and a record that uses the credit again arrives L + 5 cycles
after the one that freed it (1 cycle to the grant, 1 to the ``fc_`` register
and 3 through the input register and ``tlp_extract``). With one macro
writable, such records enter one a cycle while one header is written a cycle,
and each can bring 8 DW where the header written had 3. With w headers
written, at most 30 - w + max(0, w - L - 4) records then wait, and the first
term of the ring bound becomes 8 times that. The record queue stays within 25
places for any L of at least 1 cycle. The ring bound stays at 152 DW for L of
at least 7 cycles, reaches exactly 160 DW from w = 12 on for L = 6, and 168 DW
for L = 5, where the ring would lose headers whose credits were used
legally. The staging is therefore sized for a partner loop of at least 6
cycles (ozieri-tl Integration Notes, section 4.1).

15.3 Data reserves per lane
---------------------------

A reserve must let a class make progress whatever the other classes hold. With
the rotation of section 6.1, a TLP of class c spreads its cells evenly over the
four lanes in its own rotation, so a 256-byte TLP (16 cells) takes exactly four
rows in every lane wherever it starts. The reserves are sized in maximum TLPs.

=====  ================  ===========================================
Class  Reserve per lane  Holds
=====  ================  ===========================================
P      8 rows            two 256-byte writes, one arriving while the
                         previous one is read out
NP     2 rows            eight 1-DW writes (IOWr, CfgWr)
CPL    8 rows            two 256-byte completions
=====  ================  ===========================================

Two cases show why the reserve is kept per lane and per class. In the first,
80-byte completions (five cells) alternate with 48-byte posted writes (three
cells) while completion fabric credits are withheld. With one rotation shared by
all classes, every completion starts and ends in lane 0, which fills after 64
completions while 192 cells are free, and no posted credit could be granted. In
the second, one-cell completions alternate with three-cell posted writes under a
shared rotation and a reserve held as a quarter of the class reserve in every
lane. Every completion lands in lane 0, the writes drain through lanes 1 to 3,
and lane 0 fills while the completions still hold legal reserve credits. The
next legal completion has no row, and since the flit input cannot stall, its
data would be lost.

With a rotation per class, the completions of both cases spread over all four
lanes in turn, and a credit is granted only into the lane where it will land,
within that class's reserve or the lane's shared rows. Neither case can then
block posted credits or leave a granted credit without a row.

15.4 Window class caps
----------------------

With non-posted and completion entries together at most ``WINDOW_DEPTH`` - 1,
one entry is always free for a posted TLP or held by one. A posted TLP may pass
every non-posted TLP and completion, both at entry and at the pick, so posted
traffic depends only on posted fabric credits. A cap on each class alone is not
enough. With caps of 12 each at a depth of 16, 8 blocked reads and 8 blocked
completions fill the window within both caps, and a posted write that the
fabric needs before it frees those credits can never enter.

The non-posted cap of 12 is lower than the joint cap, so completions keep at
least ``WINDOW_DEPTH`` - 13 entries (3 at the depth of 16, 27 at the largest
allowed) when reads are blocked, and a completion can enter past waiting reads.
Twelve entries are twice the non-posted header cap of 6, so a full round of
non-posted credits finds entries while the previous round waits for fabric
credits.

The PCIe ordering rules require only two kinds of passing, posted TLPs past
non-posted TLPs and completions, and completions past non-posted TLPs, and the
window provides both at every depth. The other passing that the table of
section 4.1 allows is applied within the window only. A read that arrives
behind more blocked completions than the joint cap admits waits until they
have entered, and a completion with RO or a request with IDO that arrives
behind posted TLPs still waiting to enter waits until they have entered. Up to
48 completions and 56 posted TLPs can be stored, more than any allowed depth
holds, so this can happen at every depth.

``WINDOW_DEPTH`` is 16, the smallest depth allowed, because the window and its
arrival queues are the largest part of the partition (section 16). At this
depth the testbench measures a port rate of 99.82%, a drain of 109.16% and an
empty-queue latency of 14 cycles, against 99.82%, 108.37% and 14 cycles at 32.

15.5 Carry registers
--------------------

Any k beats complete at most 4k + 1 cells, because a cell holds up to 16 bytes,
a TLP with payload has at least 12 bytes of header, and at most one cell can
begin before the first of the beats. With a rotation per class, n_c cells of
class c put at most ceil(n_c / 4) cells in any lane, so in k cycles one lane
receives at most the sum of ceil(n_c / 4) over three classes, which is at most
(4k + 1 + 9) / 4, or k + 2. A lane writes one row a cycle, so at most two cells
wait, and two carry registers a lane are enough. With one shared rotation the
same argument gives k + 1 and one carry register.

15.6 Storage and area
---------------------

The chain pointers take one 7-bit next-row pointer for each of the 512 rows,
3,584 bits. Free rows cost 128 bits a lane as a bit map. The window needs, for
each entry, the fields handed over by ``hdr_store`` (slot 7, class 2, RO, IDO,
ID 16, lane 2, rows 28, payload DW 7, cells 5, 69 bits in all) and a row of each
of the pass and age relations, plus the counts of older waiting TLPs that the
entry passed at entry. Stored TLPs that have not entered the window wait in the
arrival queues with the same fields, and each queue is as deep as the usage
maximum of its class (56, 24 and 48 places).

The flops of the partition, estimated from these sizes, are as follows.

=============================================  ======
Storage                                        Bits
=============================================  ======
Input register (``flit_rx``)                   520
Extract pipeline, records and cells            3,400
Header ring (160 x 32) and record queue         6,900
Carry registers (4 lanes x 2 x 143)            1,150
Chain pointers and free rows                   4,100
Window entries and relations (16 x 80 + 360)   1,640
Arrival queues (128 places, 62 to 73 bits)     8,800
Dispatch output and state                      850
Credit pool and status                         400
Total                                          27,760
=============================================  ======

At 0.3645 um2 for a scan flop (``SDFHx1_ASAP7_75t_R``) the storage alone is
about 10,100 um2, or 11,600 um2 with 15% for the clock tree and repair, before
any logic. The estimate of 26,000 cells a partition at about 0.17 um2 a cell is
5,100 um2 with the same 15%, so these sizes put the partition well above it.
The cell count of the first synthesis replaces this estimate.

The macro area per partition is 8 x 281 + 2 x 1,556 = 5,360 um2
(``fakeregfile_128x64`` 8.36 x 33.6 um, ``fakeram7_64x256`` 33.25 x 46.8 um).
The core area at 54% utilization is (cells + 5,360) / 0.54, and the outline is
that area in a rectangle 1.2 times as tall as wide.

====================================  ================  ===================
Cell area                             Core area at 54%  Outline (w x 1.2 w)
====================================  ================  ===================
5,100 um2 (26,000 cells)              19,400 um2        127 x 153 um
11,600 um2 (storage alone, plus 15%)  31,400 um2        162 x 194 um
====================================  ================  ===================

The floorplan starts from 131 x 157 um, which is 51% at the 26,000-cell
estimate, and the outline is set again at RTL freeze from the measured cell
area. The top's macro area is 4 x 702 = 2,808 um2 (``fakeram_256x64`` 16.72 x
42.0 um), and its own cells are estimated at 15,000, about 2,900 um2. With four
partitions of 131 um and three channels of 12 um the row is 560 um wide, and
the die about 570 x 220 um with the north strip and the port buffer row. With
partitions of 162 um the row grows to 684 um.


16 RTL Freeze
=============

The RTL is frozen at commit ``8a6393e``. From then on an RTL change needs a
reason from a timing or sign-off report, a design review finding or a failing
test, and its commit message names that reason. Coverage of lines and branches
is measured in continuous integration from the freeze on, against 90%.

The measured sizes at freeze are given in the following table. Areas are from
synthesis at SS, before scan flops replace the plain ones, and the
standard-cell area leaves out the memories.

==============  ========  ======  ===================  ============  =====================
Level           Cells     Flops   Standard-cell area   Memory area   Outline
==============  ========  ======  ===================  ============  =====================
``rx_port``     126,222   33,880  19,428 um2           5,236 um2     218.2 x 261.9 um core
``ozieri_tl``   25,089    10,631  4,687 um2            2,752 um2     919.0 x 366.4 um die
==============  ========  ======  ===================  ============  =====================

The partition is about five times the 26,000 cells of section 15. The
order window's arrival queues and entries are the largest part, about 13,500
flops and 44,700 cells. The partition outline is set from this area at 50%
placement utilization, below the 54% of section 10.2, because the tree, hold
and repair buffers of a partition of this size were estimated at 15% of its
cell area.

After the freeze ``WINDOW_DEPTH`` was lowered from 32 to 16 to bring the
partition nearer its estimate (section 15.4). The same synthesis flow gives the
following figures at both depths.

=====  ========  ======  ===================
Depth  Cells     Flops   Standard-cell area
=====  ========  ======  ===================
32     126,222   33,880  19,428 um2
16     115,714   31,354  17,865 um2
=====  ========  ======  ===================

The difference of 10,508 cells and 2,526 flops lies in the window's entries,
their pass and age relations and the pick logic. The flow sizes the outline
from the synthesized cell area, so the next placed run takes the smaller
partition.
