..
   ============================================================================
   interface.rst  Ports, messages and registers of adamite_ca
   ============================================================================

==============================
Adamite-CA interface datasheet
==============================

1. Overview
===========

``adamite_ca`` is one last-level cache slice of 192 KB (12 ways, 256 sets,
64-byte lines, MESIF) with its caching agent. It serves the cores through a
ring stop on the west edge and talks to the three peer sockets and to the
home agent through one coherent link port on the north edge. All ports are
synchronous to ``clk`` (1.3 GHz, period 769 ps). Two 288-bit ring buses pass
through the block with one register stage each.

Every number that a testbench needs is given in this document. Internal
structure is described in the specification.

2. Ports
========

The table lists every port. Directions are seen from the block.

=====================  =====  =======  =====================================================
Port                   Dir    Width    Function
=====================  =====  =======  =====================================================
``clk``                in     1        Functional and scan clock
``rst_n``              in     1        Synchronous reset, active low
``lnk_rx_valid``       in     1        A flit is on ``lnk_rx_flit``
``lnk_rx_class``       in     2        Message class of the received flit
``lnk_rx_flit``        in     256      Received flit
``lnk_rx_credit``      out    4        One-cycle pulse per freed receive slot, per class
``lnk_tx_valid``       out    1        A flit is on ``lnk_tx_flit``
``lnk_tx_class``       out    2        Message class of the sent flit
``lnk_tx_flit``        out    256      Sent flit
``lnk_tx_credit``      in     4        One-cycle pulse per credit granted, per class
``rs_req_valid``       in     1        Request channel valid
``rs_req_ready``       out    1        Request channel ready
``rs_req``             in     80       Request (section 4.1)
``rs_wdata_valid``     in     1        Write-data channel valid
``rs_wdata_ready``     out    1        Write-data channel ready
``rs_wdata``           in     256      Write-data beat
``rs_rdata_valid``     out    1        Read-data channel valid
``rs_rdata_ready``     in     1        Read-data channel ready
``rs_rdata``           out    256      Read-data beat
``rs_rsp_valid``       out    1        Response channel valid
``rs_rsp_ready``       in     1        Response channel ready
``rs_rsp``             out    32       Response (section 4.3)
``ring_e_in``          in     288      Eastbound ring bus, west edge
``ring_e_out``         out    288      Eastbound ring bus, east edge
``ring_w_in``          in     288      Westbound ring bus, east edge
``ring_w_out``         out    288      Westbound ring bus, west edge
``scan_en``            in     1        Scan shift enable
``scan_in``            in     32       Scan chain inputs
``scan_out``           out    32       Scan chain outputs
=====================  =====  =======  =====================================================

Every input is sampled at the rising edge of ``clk`` and every output changes
only after it. ``scan_en`` must be low in functional operation. The scan
outputs are held low in functional operation until the chains are stitched.

3. Reset and initialization
===========================

3.1 Reset
---------

``rst_n`` is synchronous and active low, and resets the whole block. It must
be held low for at least 4 cycles. It is registered at the port and
distributed through two more register stages, so the block's registers take
their reset values at the fourth edge at which ``rst_n`` is sampled low, and
at every edge until the third edge at which it is sampled high again. The
ready signals, valid signals and credit pulses of the ports are low after
that fourth edge. Everything that the block took in before it is dropped.

A reset ends every transaction in the block. Lines held in the cache are
lost, all tracker entries, queues and counters are cleared, and every
configuration register returns to its reset value. The ring buses are not
affected: their stations have no reset and keep passing data.

``rst_n`` also resets the slice-facing sides of the ring stop and of the link
layer, which are outside this block. Each partner must therefore obey the
rules below.

* A partly transferred line on ``rs_wdata`` or ``rs_rdata`` is dropped by
  both sides, and so is a partly sent link message.
* Both link partners start every class at zero credits.
* The link partner sends RspI, for the slice, for what the slice left
  unanswered. For each request of another socket it counts, since power-up
  or the previous reset, the snoops and Cmp_Fwd messages naming that request
  that it delivered to the slice, and the slice's HOM messages naming it. It
  sends one RspI for each delivered message in excess. A snoop still on its
  way at the reset is delivered after initialization and answered by the
  slice. The link partner then sends the home a reset notice on HOM, behind
  the slice's last HOM flit, once every DRS message that the slice sent
  whole has been delivered. The notice names each source snoop whose request
  the reset kept from leaving, and each RspFwdS or RspFwdI whose data
  message the reset cut or kept from starting. The response always leaves
  first (section 6.9), so the partner can tell.
* The link partner discards every message addressed to a transaction of
  the slice started before the reset (an old transaction), and answers
  RspI, for the slice, each Cmp_Fwd message among them. It grants its
  first credit on ``lnk_tx_credit`` after the block has returned its first
  credit on ``lnk_rx_credit``, and once every message that the home and the
  peers sent to old transactions has arrived, as the home's closing message
  counts them. The slice starts no transaction before that, so a message
  that names one of its transaction identifiers afterwards belongs to a new
  transaction.
* The ring stop discards every request it had not yet transferred and
  expects no response to a transferred request whose response had not been
  transferred.

The home agent treats the slice's messages as usual until the reset notice,
and from the notice follows the rules below. It sends nothing more to an old
transaction.

* The slice's requests that have not completed are closed, and so are
  those whose snoop the notice names, which arrive with the notice. A
  closed request keeps its place in the order of arrival and completes as
  usual when active, from the responses to its snoop and the answers to
  every Cmp_Fwd message sent for it, waiting for the WbIData of any
  writeback they announce. It waits for no unsettled RspCnflt.
* What the slice still owed is taken as given: an AckCnflt as acknowledged
  with nothing to forward, an unsettled RspCnflt as RspI, and an open
  writeback whose WbIData has not arrived as closed with memory's data. No
  response to a snoop and no answer to a Cmp_Fwd message is taken as given,
  because each comes from the slice or from the link partner. A request
  whose RspFwdS or RspFwdI the notice names gets memory's data, with its
  completion or, if the completion has been sent, alone.
* A closed request is never named in a Cmp_Fwd message. Where the home
  would name one, or where another socket's AckCnflt settles a RspCnflt
  given for a closed request and no other request to the address is
  queued, the home sends Cmp_FwdInvItoE naming the acknowledging request
  itself. A modified line is then written back, and the answer names no
  identifier that the slice may reuse. The home completes no request to the
  address until that answer, and the WbIData of a writeback that it
  announces, have arrived.
* When every response to an old snoop of the slice and every answer to a
  Cmp_Fwd message that names an old transaction has arrived, the home sends
  the link partner its closing message. It gives the number of messages
  that the home and the peers sent to the slice's transactions since the
  previous closing message or power-up, a peer's forwarded line counted at
  its RspFwdS or RspFwdI. The link partner counts those it receives over the
  same span.

A reset therefore loses the slice's own lines and the lines on their way to
it, among them a line that another socket forwards to an old request of the
slice, and no other modified line.

3.2 Initialization
------------------

When reset ends the block writes every word of the 12 tag memories to state
I with valid check bits, and every word of the replacement memory, in 256
cycles. While the block is in reset or initializing, the following hold.

* ``rs_req_ready`` and ``rs_wdata_ready`` are low, and ``rs_rdata_valid``,
  ``rs_rsp_valid`` and ``lnk_tx_valid`` are low.
* ``lnk_rx_credit`` is zero.
* Pulses on ``lnk_tx_credit`` are ignored in reset. Pulses during
  initialization are counted.

Initialization ends, and the ports become ready, one cycle after the last
tag word is written, because each port registers the end of initialization
again. Counting the first edge at which ``rst_n`` is sampled high as edge 1,
the edges are those of the table.

=====  ==============================================================
Edge   Event at the ports
=====  ==============================================================
1      ``rst_n`` first sampled high
4      First edge out of reset. Credit pulses are counted from here on
261    First edge at which a transfer on ``rs_req`` or ``rs_wdata``
       can be sampled, and at which ``lnk_rx_credit`` is sampled high
266    Last of the initial credit pulses (six for DRS)
=====  ==============================================================

From edge 261 the block returns the full depth of every receive buffer as
credits (table 6.4), one credit per class per cycle, so SNP and NDR pulse
on four edges and DRS on six. A request presented before edge 261 is
transferred at edge 261 and served normally. ``STATUS.init_done`` reads 1
from then on. The link partner must send no flit before it holds a credit
for it. A flit that arrives while the block is in reset or initializing is
dropped.

4. Ring-stop port
=================

4.1 Request channel
-------------------

All four ring-stop channels are valid/ready. A transfer happens at an edge
where valid and ready are both sampled high. A valid must stay high, with its
payload unchanged, until the transfer. The block may lower a ready at any
time. The request layout is given in the table below.

=======  ===============  ========================================================
Bits     Field            Meaning
=======  ===============  ========================================================
79:76    ``opcode``       Request kind (table below)
75:68    ``id``           Transaction identifier, returned in the response
67:62    reserved         Must be 0
61:46    ``cfg_data``     Write value of ``CFG_WR``, else 0
45:0     ``address``      Physical address; bits 5:0 are ignored. For a
                          configuration request, bits 7:0 give the register
=======  ===============  ========================================================

The request kinds are listed in the next table.

======  ===========  ==================================================================
Code    Name         Effect
======  ===========  ==================================================================
0x0     ``RD``       Read a line for a core. Returns the line and ``RD_DATA``
0x1     ``RD_OWN``   Read a line with ownership. Returns the line and ``RD_DATA``; the
                     slice's copy ends in M
0x2     ``WB``       Write a full line. Its two beats follow on the write-data channel.
                     Returns ``WB_DONE``; the slice's copy ends in M
0x8     ``CFG_RD``   Read a configuration register. Returns ``CFG_RD_DATA``
0x9     ``CFG_WR``   Write a configuration register. Returns ``CFG_WR_DONE``
others  reserved     Returns ``BAD_REQ`` and has no other effect
======  ===========  ==================================================================

Identifiers are chosen by the ring stop. The block does not check that the
identifiers of outstanding requests differ. A request with a reserved code
passes through the pipeline as a configuration request does, and its
``BAD_REQ`` response carries its ``id``.

4.2 Write-data channel
----------------------

A ``WB`` request carries its line as two beats on ``rs_wdata``, lower half
(bytes 0 to 31) first. Beats are taken in the order of the ``WB`` requests.
The beats may be transferred before, with or after their request. The block
takes a ``WB`` request into its pipeline only when both beats of its line
have been transferred.

4.3 Response and read-data channels
-----------------------------------

Every request gets exactly one response on ``rs_rsp``, laid out as follows.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
31:28    ``code``        0 ``RD_DATA``, 1 ``WB_DONE``, 2 ``CFG_RD_DATA``,
                         3 ``CFG_WR_DONE``, 4 ``BAD_REQ``
27:20    ``id``          The request's identifier
19:18    ``state``       ``RD_DATA`` only: the slice's state after the read
                         (0 S, 1 E, 2 M, 3 F), else 0
17       ``poison``      ``RD_DATA`` only: the line has an uncorrectable
                         error, else 0
16       reserved        0
15:0     ``cfg_data``    ``CFG_RD_DATA`` only: the register's value, else 0
=======  ==============  =========================================================

A read (``RD`` or ``RD_OWN``) returns its line as two beats on ``rs_rdata``,
lower half first. Its response is presented in the same cycle as its first
beat, and the second beat follows the first beat's transfer on the next
cycle when ``rs_rdata_ready`` allows. Both channels are first-in first-out.
Read lines appear in the order of their ``RD_DATA`` responses, and a read's
response is never presented before its first beat. The response may be
transferred before the beat, while ``rs_rdata_ready`` is low.

Responses to different requests may come in any order. The ring stop
matches them by ``id``. The response of a configuration request and a
pipeline response that are formed in the same cycle are queued with the
pipeline's first.

4.4 Results of reads and writes
-------------------------------

The table below gives the result of each request against the slice's state
for the line. "Miss" means that the slice sends a request to the home and
answers when the line and the completion have arrived.

==========  =====================  =======================  =========================
Request     State before           Link traffic             State after
==========  =====================  =======================  =========================
``RD``      M, E, F or S           none                     unchanged
``RD``      I (miss)               SnpData, RdData          as the data message gives
``RD_OWN``  M or E                 none                     M
``RD_OWN``  F, S or I (miss)       SnpInvOwn, RdInvOwn      M
``WB``      M or E                 none                     M
``WB``      F, S or I (miss)       SnpInvItoE, InvItoE      M
==========  =====================  =======================  =========================

A miss fills the line into the way chosen by the replacement policy. A
victim in M is written back (section 6.6) and a clean victim is dropped
without a message.

The policy is SRRIP with a 2-bit re-reference value per way, kept for each
set. The table gives its rules. "First" means the lowest way number. A way
chosen as a victim is locked, and never chosen again, until its fill is
written and the miss's entry has ended.

=============================  ====================================================
Event                          Effect
=============================  ====================================================
Hit by a ring request          The way's value becomes 0
Fill installs a line           The way's value becomes 2
Victim choice                  The first invalid unlocked way, else the first
                               unlocked way with the largest value
Victim chosen by value, v < 3  Every way of the set ages by 3 - v, saturating at 3.
                               An invalid victim leaves the values as they are
=============================  ====================================================

Snoops leave the values unchanged. The data message of an ``RD`` miss gives the state.
``DataC_E`` installs E, ``DataC_F`` F, ``DataC_M`` M and ``DataC_S`` S.

4.5 Order and waiting
---------------------

Requests to one line take effect in the order of their transfer, so a read
returns the line as every older write to the line left it. Requests to
different lines may overtake one another in the cases below.

* An ``RD`` or ``RD_OWN`` whose line has a miss in flight, a line waiting
  to be filled or an older waiting request, or whose set has all 12 ways
  locked by misses in flight, moves from the head of the request queue into
  one of two retry places. The requests behind it go on. A place retries
  its request 15 cycles after each attempt, and requests to one line leave
  the places in their order.
* With both places in use, a further such request waits at the head of the
  queue, and so does a ``WB`` to a line that has a request in a place.
* A miss that waits only for a free tracker entry (two for a modified
  victim) waits at the head of the queue, and every request behind it
  waits with it.
* A configuration request waits at the head until both places are empty.

The request queue holds four requests. After initialization ``rs_req_ready``
is high while fewer than four requests wait, and low while four wait. A
request at the head waits behind at most eight snoops that start before it,
after which snoops are held until it has started once.

5. Configuration registers
==========================

Registers are 16 bits wide and are reached with ``CFG_RD`` and ``CFG_WR``.
A write to a read-only register has no effect. The table lists them.

=====  ==================  ======  =========  ==================================================
Index  Name                Access  Reset      Fields
=====  ==================  ======  =========  ==================================================
0x00   ``ID``              RO      0xCA08     15:8 0xCA; 7:0 ``TRACKER_ENTRIES`` (0x08 at 8)
0x01   ``NODE``            RW      0x0000     1:0 own socket number
0x02   ``STATUS``          RO      0x0000     0 ``init_done``; 1 tracker empty and no fill queued
0x03   ``TAG_CE_COUNT``    RW      0x0000     Correctable tag errors, saturating; a write clears
0x04   ``TAG_UE_COUNT``    RW      0x0000     Uncorrectable tag errors, saturating; a write clears
0x05   ``DATA_CE_COUNT``   RW      0x0000     Correctable data errors, saturating; a write clears
0x06   ``DATA_UE_COUNT``   RW      0x0000     Uncorrectable data errors, saturating; a write clears
0x07   ``INJECT_CTRL``     RW      0x0000     0 tag enable; 1 data enable; 2 double; 6:3 way;
                                              13:8 bit
0x08   ``INJECT_SET``      RW      0x0000     7:0 set
=====  ==================  ======  =========  ==================================================

Other indices, and bits that a register does not define, read 0 and ignore
writes. A write to a counter clears it, and an error in the same cycle is
counted after the clear.

Error injection inverts bits on the read path, so it acts like a stuck bit
for as long as it is enabled. With the tag enable set, every read of the tag
word of way ``INJECT_CTRL.way`` in set ``INJECT_SET`` has bit
``INJECT_CTRL.bit`` (0 to 41 of the stored word, section 7.2) inverted, and
bit ``bit + 1`` as well when ``double`` is set. With the data enable set,
every read of that way and set has the same bits of the line's lower half
inverted. Ways 12 to 15 select nothing. Injection and the data counters
act on reads of the data macros, and a fill's line returned to the ring is
not affected.

A configuration request takes effect for every lookup that enters the
pipeline after it, and its response is returned after it has taken effect.
``NODE`` must be written before the first request that causes link traffic,
and while the tracker is empty.

6. Link port
============

6.1 Flits and classes
---------------------

The link carries one 256-bit flit each way per cycle. ``lnk_*_class`` gives
the message class of each flit, as the table shows.

=====  =======  ==========================================  ============================
Class  Name     Sent by the block                           Received by the block
=====  =======  ==========================================  ============================
0      SNP      SnpData, SnpInvOwn, SnpInvItoE              the same, from peers
1      HOM      requests, snoop responses, AckCnflt         never
2      NDR      never                                       completions
3      DRS      forwarded data, WbIData                     data for the slice's misses
=====  =======  ==========================================  ============================

A message of class SNP, HOM or NDR is one header flit. A DRS message is a
header flit followed by two data flits (lower half first) on the next two
cycles, in both directions, with no other flit between them. The order in
which the block sends flits is given in section 6.9.

6.2 Header flit
---------------

Every header flit has the layout below. Bits 255:78 and every unused field
are 0 when sent and are ignored when received.

=======  ==============  ===============================================================
Bits     Field           Meaning
=======  ==============  ===============================================================
3:0      ``opcode``      Message within its class (table 6.3)
5:4      ``rnid``        Requester's socket
7:6      ``dnid``        Destination socket of a DRS message
15:8     ``rtid``        Requester's transaction identifier
61:16    ``address``     Physical address 45:0 (bits 5:0 are 0)
62       ``force_ack``   Cmp and a DRS header with completion: send AckCnflt
63       ``with_cmp``    DRS header from the home: the completion is combined
67:64    ``targets``     SNP sent by the block: one bit per socket to snoop
69:68    ``fwd_nid``     Cmp_Fwd messages: socket to forward to
77:70    ``fwd_tid``     Cmp_Fwd messages: transaction identifier to forward to
=======  ==============  ===============================================================

The block's own messages carry ``rnid`` equal to ``NODE`` and ``rtid`` equal
to the number of the tracker entry. Misses and the writebacks of their
victims use entries 0 to ``TRACKER_ENTRIES`` - 1. The writeback of a
SnpInvItoE that finds a modified line may also use entry
``TRACKER_ENTRIES``, which is kept for it alone. A snoop that the block sends has
``targets`` set for the three sockets other than ``NODE``. A snoop response
that the block sends names the snooping request: it copies ``rnid``,
``rtid`` and ``address`` from the snoop. The answer to a Cmp_Fwd message
names the forwarded-to request, with ``rnid`` equal to ``fwd_nid`` and
``rtid`` equal to ``fwd_tid``. Forwarded data carries the requester's
``rnid`` and ``rtid`` and ``dnid`` equal to that ``rnid``.

6.3 Opcodes
-----------

The opcodes of each class are given below.

=====  =======  ==============================================================
Class  Opcode   Message
=====  =======  ==============================================================
SNP    0        SnpData
SNP    1        SnpInvOwn
SNP    2        SnpInvItoE
HOM    0        RdData
HOM    1        RdInvOwn
HOM    2        InvItoE
HOM    3        WbMtoI
HOM    4        RspI
HOM    5        RspS
HOM    6        RspFwdS
HOM    7        RspFwdI
HOM    8        RspCnflt
HOM    9        RspIWb
HOM    10       AckCnflt
NDR    0        Cmp
NDR    1        Cmp_FwdCode
NDR    2        Cmp_FwdInvOwn
NDR    3        Cmp_FwdInvItoE
DRS    0        DataC_E
DRS    1        DataC_F
DRS    2        DataC_M
DRS    3        DataC_S
DRS    4        WbIData
=====  =======  ==============================================================

6.4 Credits
-----------

Flow control is one credit per flit per class. The block sends a flit of
class c only while it holds a credit of class c, and starts a DRS message
only while it holds three DRS credits. A pulse on ``lnk_tx_credit[c]``
grants one credit. The partner must not grant more than 31 credits of one
class beyond those used.

The block returns one credit on ``lnk_rx_credit[c]`` for each receive slot
of class c that it frees. After initialization it returns the full depth of
each buffer, given in the table. A snoop's slot is freed in the cycle in
which the snoop enters the lookup pipeline, and its credit pulse follows at
the next edge.

=====  =====  =================================
Class  Depth  Note
=====  =====  =================================
SNP    4      One snoop a slot
HOM    0      The block never receives HOM
NDR    4      One completion a slot
DRS    6      Two data messages
=====  =====  =================================

The four SNP credits carry one snoop per cycle only if the partner sends a
flit in the cycle after the edge at which it samples a credit pulse, which
makes the credit loop four cycles. A partner that registers the pulse
before it decides adds a cycle, and then carries four snoops in five
cycles.

6.5 Requests and completions
----------------------------

A miss sends one snoop to the three peers and one request to the home, the
snoop first. The home's answers end the transaction as the table shows.

=============================================  ====================================================
Arrives                                        Result
=============================================  ====================================================
DRS with ``with_cmp`` = 1                      Data and completion together
DRS with ``with_cmp`` = 0, then Cmp            Forwarded data from a peer, then the completion
Cmp (``InvItoE``)                              Ownership without data
=============================================  ====================================================

Data and completion may arrive in either order. When both have arrived the
request is answered on the ring stop and the line is filled. If a snoop
matched the entry (section 6.7), or the completion carries ``force_ack``,
the entry then sends AckCnflt and keeps the line until the home answers
with one of the messages below.

An entry that sends no AckCnflt is released within 12 cycles after both its
data and completion have arrived, while a fill-queue slot is free (fills
wait for read-data and response room on the ring stop). A writeback entry is
released within 12 cycles after its Cmp. A peer snoop to the line that is
sampled later than these bounds is answered from the slice's state (section
6.7), never with RspCnflt or RspIWb.

====================  ===================================================================
Answer to AckCnflt    Action
====================  ===================================================================
Cmp                   None. The entry ends, unless a snoop matched it after its
                      last AckCnflt
Cmp_FwdCode           Answered as a SnpData would be (table 6.7)
Cmp_FwdInvOwn         Answered as a SnpInvOwn would be
Cmp_FwdInvItoE        Answered as a SnpInvItoE would be
====================  ===================================================================

The first answer to a Cmp_Fwd message is given in the state that the fill
installed, from the line that the entry kept, and any data goes to
(``fwd_nid``, ``fwd_tid``). The state change then applies to the slice's
copy, if a copy is still held. An entry that installed M and gets
Cmp_FwdInvItoE writes the line back as in section 6.6.

A snoop can match the entry after its last AckCnflt, and it is then
answered RspCnflt. After the home's answer the entry sends AckCnflt again
and waits for the next answer, unless every such snoop came from the
request that a Cmp_Fwd answer named. After Cmp_FwdInvItoE the new AckCnflt
follows the home's Cmp for the writeback. Every later Cmp_Fwd message is
answered from the state that the first answer left, which is RspS or RspI
with no data.

The RspCnflt of a snoop leaves on HOM before any AckCnflt that the snoop
makes the entry send. Where both are formed in one cycle, the RspCnflt takes
the first place. The home can therefore settle a RspCnflt with the next
AckCnflt that the same socket sends after it (Adamite-CA specification,
section 6.6).

6.6 Writeback of a modified victim
----------------------------------

A miss whose victim is in M uses a second tracker entry for the writeback.
That entry sends WbMtoI, then WbIData (header and two data flits) with the
victim's line, and ends when the home answers with Cmp. The miss waits at
the head of the ring request queue until two entries are free. WbMtoI is sent on
HOM before any snoop response that names the victim's address, and HOM
flits leave the block in the order in which they were formed. The home must
wait for WbIData only while the writeback is open (from WbMtoI until its
Cmp).

6.7 Peer snoops
---------------

A peer snoop is answered with one HOM response, and with forwarded data when
the table says so.

==============  ===============  =======================================  ===============
Snoop           Slice state      Sent                                     State after
==============  ===============  =======================================  ===============
SnpData         M                DataC_M to the requester, RspFwdI        I
SnpData         F                DataC_F to the requester, RspFwdS        S
SnpData         E or S           RspS                                     S
SnpInvOwn       M                DataC_M to the requester, RspFwdI        I
SnpInvOwn       F                DataC_E to the requester, RspFwdI        I
SnpInvOwn       E or S           RspI                                     I
SnpInvItoE      M                WbMtoI, RspIWb, then WbIData             I
SnpInvItoE      E, F or S        RspI                                     I
any             I                RspI                                     I
==============  ===============  =======================================  ===============

A SnpInvItoE that finds the line in M writes it back as a modified
victim is written back (section 6.6), because the home may order another
request for the line before the InvItoE. The writeback entry's WbMtoI is
sent before the RspIWb.

The outcome changes where the snoop meets one of the block's own
transactions on its address. The table gives each case, with the entry's
state that the snoop finds.

=================================================  ========================================
Snoop meets                                        Outcome
=================================================  ========================================
A miss entry that has not yet captured both        RspCnflt, and the entry sends AckCnflt
data and completion                                after its fill
A miss entry that waits for the answer to its      RspCnflt, and the entry sends AckCnflt
AckCnflt                                           again after that answer (section 6.5)
A miss entry that has answered a Cmp_Fwd message   Held until the state change has reached
whose state change has not yet reached the copy    the copy, then answered from the copy
A line that waits to be filled, while its miss     Held until the fill is written, then
entry still exists                                 RspCnflt
A line that waits to be filled, whose entry has    Held until the fill is written, then
been released                                      answered from the filled state
A writeback entry whose Cmp has not arrived        RspIWb
=================================================  ========================================

Every RspCnflt invalidates the slice's copy of the line, if any, whatever
the snoop's kind. A SnpData must not leave the copy in S here, because the
home may grant E to the snooper. A held snoop causes no AckCnflt while it
is held. A SnpInvItoE that finds M needs a tracker entry, and it always
gets one, because entry ``TRACKER_ENTRIES`` is kept for it.

6.8 Snoop against a ring miss, cycle by cycle
---------------------------------------------

Let a ring request that misses be transferred at edge R, and a peer snoop
to the same line be sampled on the link at edge P, with no other traffic.
The outcomes are these.

* P ≤ R - 2: the snoop is ahead. It is answered from the slice's state and
  the miss's entry sees no conflict from it.
* P = R - 1: the snoop and the request reach the pipeline in the same
  cycle. The snoop goes first, as in the previous case.
* P ≥ R, up to the release of the miss's entry: the snoop is behind. It
  gets RspCnflt, and the entry sends AckCnflt after its completion. The
  same holds for a snoop to a modified victim of that miss, which gets
  RspIWb.
* After the release, the snoop meets the line waiting to be filled, or the
  filled line, as section 6.7 gives.

A snoop that reaches the pipeline while a ring lookup to its set is in
flight waits up to three cycles, until that lookup has taken its decision.
This case is contended, and the bounds of section 8.1 do not apply to it.
The table gives its latencies, counted as in section 8.1, for a ring miss or
hit at R and a snoop to a line of the same set at P.

=========  ======================  ==================================
P          Response flit (cycles)  First forwarded data flit (cycles)
=========  ======================  ==================================
R          9                       11
R + 1      8                       10
R + 2      7                       9
R + 3      6                       8
=========  ======================  ==================================

The testbench's ``latency`` run measured exactly these figures, a snoop to
a line in M for both columns and one to a line in E for the response (runs
bench-1 and bench-2).

A snoop to another set is not held by the ring lookup. One that sends data
and is sampled at P = R behind a ring hit waits one cycle for the data-out
area, because data readers read the array at least two cycles apart. A
forwarding snoop then takes 7 cycles to its response and 9 to its first
data flit, within the bounds of section 8.1. A SnpInvItoE that finds M sends
WbMtoI before its RspIWb, which takes 7 cycles alone and 8 in this case, so
that case is contended too.

Snoops to different sets enter the pipeline in consecutive cycles. A snoop
that forwards, one cycle behind another that forwards, gives way to it and
is looked up again three cycles later, which adds three cycles to both of
its latencies. A snoop that can forward and reaches the pipeline while an
older one forwards waits until that one's data flits have begun. Both cases
are contended.

A ring ``RD`` hit beside one peer snoop to another set that sends no data
keeps the bound of section 8.1 at every P. The snoop wins a tie
(P = R - 1), and the hit starts one cycle after it. Behind a snoop that
sends data and is sampled at P = R - 2 or P = R - 1, the hit waits for the
data-out area, and section 8.1 does not apply to it.

6.9 Order of sent flits
-----------------------

Flits wait for their credits in one transmit queue for each class that the
block sends. A lookup starts only when the queues that it may send on have
room for its flits, counting those of the lookups in flight, so a class held
without credits stops, in turn, the lookups that send on it.
The table gives the depths.

=====  ===========  ==============================
Class  Depth        Note
=====  ===========  ==============================
SNP    4 flits      One source snoop a flit
HOM    8 flits      Requests, responses, AckCnflt
DRS    6 flits      Two data messages
=====  ===========  ==============================

Each class sends its flits in the order in which the block formed them. When
several classes are ready, the transmit register takes them in the order
below, and a class without the credit it needs is passed over.

========  ============================================  =================
Priority  Flit                                          Credits needed
========  ============================================  =================
1         Next flit of a DRS message already started    none more
2         HOM                                           1
3         First flit of a DRS message                   3 DRS
4         SNP                                           1
========  ============================================  =================

Two rules between classes come first. A HOM flit never leaves before a SNP
flit formed in the same or an earlier cycle, so a miss's snoop always leaves
before its request. A DRS message never starts before a HOM flit formed in
the same or an earlier cycle than its header, so WbMtoI and RspIWb leave
before their WbIData, and the response to a peer snoop or to a Cmp_Fwd
message leaves before the data that it forwards.

7. Data integrity
=================

7.1 Data
--------

Each 256-bit half of a line has its own SEC-DED code of 10 check bits. A
single-bit error is corrected on every read and counted in
``DATA_CE_COUNT``. A double-bit error is counted in ``DATA_UE_COUNT`` and
the line is sent with ``poison`` set on the ring stop. Forwarded data and
writebacks carry the corrected line, but a half with an uncorrectable error
leaves as read and unmarked, because the link has no poison field.

7.2 Tags
--------

Each tag word holds the 32-bit tag (address bits 45:14), the 3-bit state
(0 I, 1 S, 2 E, 3 F, 4 M) and 7 SEC-DED check bits over those 35 bits, as
bits 41:0, then the two halves' 10-bit data check fields. A lookup that
finds a correctable error in any of the set's 12 tag words does not act. It
writes the corrected words back and is replayed. A lookup that finds an
uncorrectable word also does not act. The way is written as I and the
lookup is replayed, so the replay may choose it as its victim. A modified
line held in that way is lost. The replay compares the corrected words of
its first pass without checking them again, so a stuck bit cannot make it
loop. Those words stay current, because no fill, snoop or ring lookup
starts while the replay is pending. A lookup with an error counts once in
``TAG_CE_COUNT`` if any word was correctable and once in ``TAG_UE_COUNT``
if any was uncorrectable. One replay is pending at a time. A lookup that
finds an error while another is pending neither writes nor counts, and is
started again later as an ordinary lookup.

The latency bounds of section 8.1 apply to lookups without errors.

8. Performance
==============

8.1 Latency
-----------

Latency is counted from the edge at which the request's transfer is
sampled to the edge at which the first valid beat, response or flit is
sampled, so a registered input feeding a registered output directly counts
2. The bounds and the design's figures are listed below, for uncontended
operation after initialization.

===============================================  =====  ======
Path                                             Bound  Design
===============================================  =====  ======
Ring ``RD`` hit, request to first data beat      8      7
Peer snoop to its HOM response flit              7      6
Peer snoop hitting F or M, to first data flit    9      8
===============================================  =====  ======

A snoop behind a ring lookup to its set is contended, and section 6.8 gives
its latencies, which the testbench holds as bounds.

8.2 Throughput
--------------

The requirements ask for one lookup per cycle and one line every two cycles
on each data bus. A bus's format can set a tighter bound, because a link
data message takes three flits. The table gives each bound beside the
design's figure, in cycles per line (per lookup in the second row), measured
on a stream in the testbench's ``latency`` run (run bench-4), and the
figure of release 1.0 (run bench-1).

===========================================  =====  =========================  ======  ===========
Stream                                       Bound  Bound set by               Design  Release 1.0
===========================================  =====  =========================  ======  ===========
Ring ``RD`` hits, read data (``rs_rdata``)   2      requirements, two beats    2.00    3.00
Peer snoops that miss, lookups               1      requirements               1.00    3.00
Ring ``WB`` hits, write data (``rs_wdata``)  2      requirements, two beats    2.00    4.00
Link receive, DRS data messages              3      header and two data flits  3.00    3.00
Link transmit, forwarded DRS data            3      header and two data flits  4.00    4.00
===========================================  =====  =========================  ======  ===========

A snoop that forwards a line also sends its RspFwdI or RspFwdS flit on the
same link, so forwarded lines leave one every four cycles, the link's rate
for four flits per line.

8.3 Miss bandwidth
------------------

The sustained miss bandwidth is at least 0.94 x ``TRACKER_ENTRIES`` / 128
lines per cycle. It is measured on ``RD`` misses with clean victims, with no
peer traffic, filled by the home with the completion combined, and with 128
cycles from the request flit leaving the link port to the last data flit
arriving. The target is met at 8, 16, 32 and 40 entries (Adamite-CA
specification, section 6.5, run sizes-2).
