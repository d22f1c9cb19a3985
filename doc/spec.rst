..
   ============================================================================
   spec.rst  Specification of the adamite_ca cache slice
   ============================================================================

==========================
Adamite-CA specification
==========================

1. Design
=========

``adamite_ca`` is one 192 KB last-level cache slice of a four-socket server
processor, with the source-broadcast caching agent that keeps it coherent.
A socket carries 24 slices. The slice serves the cores through a ring stop on
the west edge and reaches the three peer sockets and the home agent through
one coherent link port on the north edge. A core miss allocates a tracker
entry, and the slice snoops the three peers directly while the home orders
the request. The block is flat, in ASAP7, and runs at 1.3 GHz.

What is seen at the ports and in the configuration registers is specified in
the Adamite-CA interface datasheet, which this document does not repeat.

1.1 Cache organization
----------------------

The cache has the organization below.

==================  ===========================================================
Item                Value
==================  ===========================================================
Capacity            12 ways x 256 sets x 64 B = 196,608 B = 192 KB
Line                64 B, two 256-bit halves (lower half is bytes 0 to 31)
States              MESIF
Physical address    46 bits
Line offset         ``PA[5:0]``
Set index           ``PA[13:6]``, because 256 sets need 8 bits
Tag                 ``PA[45:14]``, 46 - 14 = 32 bits
==================  ===========================================================

1.2 Tracker size
----------------

The parameter ``TRACKER_ENTRIES`` (default 8, legal 8 to 40) sets the number
of misses in flight and so the sustained miss bandwidth. The pipeline
carries the target rate over the whole range (section 6.5). A miss whose victim
is modified takes a second entry for the writeback. One further entry is
built, which only the writeback of a snoop can take (section 6.4). Each
entry has a 512-bit line buffer, so the parameter also sets the largest
group of cells. Each 512-bit buffer is 512 x 0.365 um2 = 187 um2 of scan
flip-flops. The entry count is reported in the low byte of the ``ID``
register, which reads 0xCA08 at the default.

The sign-off machine holds about 110,000 synthesized cells in one level,
and the plan counts on about 85,000 placed cells. Synthesis gave the counts
below. Each entry costs about 1,300 to 1,650 cells, and at 16 entries
placement added 28% to the synthesized count.

=======  =================  ==========================  ======================
Entries  Synthesized cells  Synthesis                   Layout cells
=======  =================  ==========================  ======================
8        77,029             Run route-25 at 5d9d94b     111,809 routed (route-25)
8        77,582             Run route-24 at 3791ead     114,202 routed (route-24)
8        76,877             Run route-20 at d0a34e9     115,839 routed (route-20)
8        73,393             Run route-5 at c24faaa      105,545 routed (route-8)
8        75,703             At 967a7d6
8        72,276             At 18d2683 and in route-3   105,146 routed (route-3)
8        71,068             At 664189f
16       84,251             At 664189f
16       85,473             At 20301bc                  109,197 placed (place-8b)
16       80,054             First syntheses
24       90,701             First syntheses
32       103,442            First syntheses             145,960 placed (place-3)
=======  =================  ==========================  ======================

At 32 entries the placed design had 145,960 cells, and at 16 entries it
still had 109,197, both far above the planned 85,000, so the default is 8.
The release 1.3 RTL, last changed at 5d9d94b, synthesizes to 77,029 cells,
23,156 of them registers (run route-25), and its routed layout has 111,809
standard cells without the taps and fill (run route-25). That is within the
ceiling of 170,000 but above the plan. The reports of route-25 do not count
hold buffers. The release 1.0 layout had 7,395 among
its 105,545 cells (run route-8).

2. Clocking, reset and modes
============================

2.1 Clock
---------

There is one clock, ``clk``, which enters at the centre of the north edge.
Its period is 769 ps (1.3 GHz), the rate at which the socket link moves one
256-bit flit, because 16 lanes x 20.8 GT/s = 332.8 Gb/s = 256 bits x 1.3 GHz.
There are no other clocks and no crossings.

The table derives the time left for logic and wire in one cycle at the slow
corner (SS, 0.63 V, 100 C).

====================================================  =============
Item                                                  Time (ps)
====================================================  =============
Period                                                769
Setup uncertainty                                     23
Left after uncertainty, 769 - 23                      746
Left after 5% derate of cells and nets, 746 / 1.05    710
Scan flip-flop clock-to-output and setup              about 90
Logic and wire after a flip-flop, 710 - 90            about 620
Data macro access, 218 with its 10% derate            240
Logic and wire after a data macro, 710 - 240 - 90     about 380
====================================================  =============

After a macro the 90 ps of the flip-flop is still subtracted in full, as
margin on the typical-only macro timing. A logic level costs about 23 ps and
a buffered M6 wire about 70 ps per 100 um, so 620 ps holds about 27 levels
without wire, or about 880 um of wire alone. Hold is checked at the fast
corner with 8 ps of uncertainty.

2.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the port registers
(section 9.1). The table shows what each interface leaves inside the block,
before derate and before the register's own clock-to-output or setup.

==========================  ============================  ========  ======================
Interface                   Pins                          Outside   Inside (ps)
==========================  ============================  ========  ======================
Link ``lnk_*``              North edge, west half         500 ps    769 - 500 - 23 = 246
Ring stop ``rs_*``          West edge, upper half         310 ps    769 - 310 - 23 = 436
Through buses ``ring_*``    West and east edges           350 ps    769 - 350 - 23 = 396
Other ports                 North centre and south edge   350 ps    769 - 350 - 23 = 396
==========================  ============================  ========  ======================

Every link and ring-stop port is captured or launched by a register within
20 um of its pin, which costs about 14 ps of wire. The link's 246 ps is the
reason why its ports have no logic between pin and register. In shift mode
every port has 40% of the 10 ns period outside the block.

2.3 Reset
---------

``rst_n`` is synchronous and active low and is the reset of the block's only
clock domain. It is registered at the port and passes through two more
register stages, the last of which is replicated per unit where its fanout
needs it. The timing of the reset at the ports is given in the Adamite-CA
interface datasheet, section 3.1.

A reset ends every transaction in the block. The lines held in the cache are
lost. The tracker, the fill queue, every queue, the credit counters and the
error counters are cleared, and the configuration registers return to their
reset values. The ring stations have no reset and
keep passing data, because the through buses belong to the ring.

Because ``rst_n`` resets the whole clock domain, it also resets the
slice-facing sides of the ring stop and of the link layer. A partly
transferred line or message is dropped on both sides, and both link partners
start every class at zero credits. The partners' and the home's rules for
a reset of the slice are given in the Adamite-CA interface datasheet,
section 3.1. Of the slice they need only its reset and that a response
leaves ahead of the data that it forwards. A transaction identifier is the number of a tracker entry, so the link
partner grants its first credit only when no message of an old transaction
can still reach the slice. The testbench's link and home models apply a
simpler rule. They close the slice's transactions and drop what they owe it
at the reset itself.

2.4 Initialization
------------------

When reset ends, the block writes every word of the 12 tag macros to state I
with valid check bits, one set per cycle in all 12 macros at once, which
takes 256 cycles. The 128 words of the replacement macro are written to zero
in the same period. Without this, an unwritten tag word could decode as a
valid line in any state, including M.

While initialization runs, both ring-stop ready signals are low, no credit is
returned, no flit is sent and arriving flits are dropped. The ring and link
ports register the end of initialization once more, because the signal
crosses the block, so their ready signals and first credits come one cycle
after the last tag word is written. The edges are given in the Adamite-CA
interface datasheet, section 3.2.

2.5 Modes
---------

The two sign-off modes are given in the table. Capture uses the functional
clock with ``scan_en`` low, so it is timed as ``func``.

=========  ============  ======================================  ==============
Mode       Period        Uncertainty                             ``scan_en``
=========  ============  ======================================  ==============
``func``   769 ps        23 ps setup, 8 ps hold                  0
``shift``  10 ns         23 ps setup, 8 ps hold                  1
=========  ============  ======================================  ==============

2.6 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop without asynchronous reset, because the
ASAP7 scan flip-flops have none. The 32 chains run from ``scan_in[31:0]`` to
``scan_out[31:0]`` on the south edge and are stitched by location after
placement. Each chain starts and ends on the free flip-flop nearest its scan
pins, because the functional mode times a chain's first and last flip-flop
against the port budgets (run route-2). Once the clock tree stands, each
chain is reordered leaf by leaf, keeping its flip-flops and its two ends, so
that few hops cross from one clock leaf to another and need hold buffers
(run route-3). The SRAM wrappers hold the chip enable and write enable of
every macro low while ``scan_en`` is high, so that shifting never reads or
writes a macro.

Every clock gate is an ASAP7 integrated clock gate (``ICGx2_ASAP7_75t_R``)
inside one wrapper, ``ca_clock_gate``, whose test enable is ``scan_en``.
Every gated flip-flop is therefore clocked during shift. The gated groups are
listed below.

=====================  =======================  ===============================
Group                  Gates                    Enabled when
=====================  =======================  ===============================
Tracker line buffers   2 x (entries + 1)        That half is loaded
Victim half register   1                        A victim half enters the tracker
Tracker DRS flit       1                        A tracker message flit is pushed
Fill queue lines       2 x 3                    That half of the slot is loaded
Array write data       1                        A fill or ``WB`` lookup is in A1
Tag rewrite words      1                        A lookup finds a tag error
Column head registers  4                        A read reaches stage A4
Data array output      1                        A read reaches stage A5
Ring write beat slots  6                        A beat is written to that slot
=====================  =======================  ===============================

At the default of 8 entries that is 39 gates, as synthesis counts them.

3. Units and data flow
======================

3.1 Module tree
---------------

The top ``adamite_ca`` holds the instances below. Every SRAM and clock gate
is behind a wrapper, and every module is in a file of its own under
``rtl/``.

================  ======================  ======================================================
Instance          Module                  Function
================  ======================  ======================================================
``u_reset``       ``ca_reset_pipe``       ``rst_n`` port register and two further stages
``u_link``        ``ca_link_port``        Link registers at the edge, receive queues per class,
                                          credits, transmit queues and arbiter
``u_ring``        ``ca_ring_port``        Request, write-data, read-data and response queues,
                                          configuration registers (``ca_config``)
``u_lookup``      ``ca_lookup``           Arbiter, tag macros ``u_tag_0`` to ``u_tag_11``,
                                          replacement macro ``u_repl``, tag check, way compare,
                                          MESIF decision, victim choice, tag and replacement
                                          writes, two retry places, initialization
``u_tracker``     ``ca_tracker``          ``TRACKER_ENTRIES`` + 1 entries with address match,
                                          state, line buffers and message sequencing, fill
                                          queue
``u_snoop``       ``ca_snoop_responder``  Snoop response and forwarded-data headers
``u_data_array``  ``ca_data_array``       Ways ``u_way_0`` to ``u_way_11``, each two data
                                          macros (``u_lower``, ``u_upper``), column OR
                                          chains and heads per half line
``u_data_out``    ``ca_data_out``         Data-out register, SEC-DED correction per half,
                                          routing to the ring, the link and writeback buffers
``u_station``     ``ca_ring_station``     The two through-bus registers
================  ======================  ======================================================

Inside ``ca_lookup`` are the arbiter (``ca_lookup_arbiter``), one
``ca_tag_check`` per way, ``ca_victim_select`` and the initialization counter
(``ca_tag_init``). The tracker holds one ``ca_tracker_entry`` per entry and
``ca_fill_queue``. The ports build their queues from ``ca_head_queue``,
which keeps its entries behind the head in a ``ca_fifo_dual_push``. The
remaining leaf modules are ``ca_clock_gate``, ``ca_sram_data``,
``ca_sram_tag``, ``ca_sram_repl``, ``ca_data_way`` and the tag and data
SEC-DED encoders. The decoders are not modules of their own. Each
``ca_tag_check`` forms its word's syndrome from a tag encoder, and
``ca_data_out`` corrects each half from the syndrome of a data encoder.

3.2 Data flow
-------------

A ring request waits at the head of the request queue, which is the ring
input register. The arbiter starts it into the lookup pipeline, which reads
the 12 tag words and the replacement word of its set, compares the tags and
decides. A hit reads the way's two data macros. Each half is gated by way
and ORed up its column of the macro field to the column head, each half of
the data-out register ORs the heads of its two columns, and each half is
corrected and loaded into the read-data queue. The response is given with
the first beat.

A miss allocates a tracker entry. The entry sends one snoop to the three
peers and then its request to the home. The data arrives on DRS and is
loaded into the entry's line buffer, and the completion arrives on NDR or
combined with the data. The line then moves to the fill queue, whose fill
lookup writes the data macros and the tag word and returns the line to the
ring through the data-out register. A clean victim is dropped. A modified
victim's line is read through the data-out path into a second entry, which
writes it back.

A ``WB`` request enters the pipeline once both beats of its line are in the
write-data queue. A hit in M or E writes the line into the data macros. A
miss takes its line into the entry's buffer and asks the home for ownership
without data.

A peer snoop is captured in the link receive register and goes straight to
the head of the snoop queue when that queue is empty. The lookup decides the
response, the snoop responder formats the HOM response, and forwarded data
leaves on DRS from the data-out register. A configuration request leaves the
pipeline at A1 for the configuration registers, which answer on the response
queue.

4. Memories
===========

4.1 Macros
----------

The block has 37 SRAM macros, which are listed below. Their views are
typical-only, so every figure that rests on them is an estimate, and sign-off
derates them by 10%. Each macro is behind a wrapper and has a behavioural
model of the project's own.

===========  ======================  =====  ================  ==============  ==========
Use          Macro                   Count  Words x bits      Size (um)       Area (um2)
===========  ======================  =====  ================  ==============  ==========
Data         ``fakeram7_256x256``    24     256 x 256         33.25 x 84.0    67,032
Tag          ``fakeram_256x64``      12     256 x 64          16.72 x 42.0    8,427
Replacement  ``fakeregfile_128x64``  1      128 x 64, 2 port  8.36 x 33.6     281
All                                  37                                       75,740
===========  ======================  =====  ================  ==============  ==========

The data macros hold exactly the cache, 24 x 256 x 256 bits = 196,608 B.
Each way has a lower and an upper macro, addressed by the set index. The
line's check bits are kept in the tag word, so every bit of a data macro is
data.

4.2 Tag word
------------

Each tag macro holds one word per set for its way, laid out as the table
shows. The fields fill 32 + 3 + 7 + 2 x 10 = 62 of the 64 bits.

=======  ========================================================
Bits     Content
=======  ========================================================
31:0     Tag, ``PA[45:14]``
34:32    State (0 I, 1 S, 2 E, 3 F, 4 M)
41:35    SEC-DED check bits of bits 34:0
51:42    SEC-DED check bits of the line's lower half
61:52    SEC-DED check bits of the line's upper half
63:62    Unused, written 0
=======  ========================================================

4.3 Replacement word
--------------------

Replacement uses SRRIP with a 2-bit re-reference value per way. A set needs
12 x 2 = 24 bits, so one 64-bit word holds two sets and 128 words hold all
256. The word address is ``PA[13:7]`` and ``PA[6]`` selects bits 23:0 or
55:32. A write changes only its own set's bits through the bit mask. Both
ports of the macro run on ``clk``. The word is read with the tag words and
written from the A3 register of the lookup that changes it, without a slot of
the arbiter.

The values change as the interface datasheet, section 4.4, gives. The
ageing saturates because a locked way can hold a larger value than the
victim.

5. Lookup pipeline
==================

5.1 Ring hit
------------

The pipeline starts one lookup per cycle from one of its sources. The table
gives the edges of a ring hit, counted from the edge at which the request is
transferred into the ring input register (A0).

=====  ====================================================================
Edge   Ring hit
=====  ====================================================================
A0     Request in the ring input register, where the arbiter picks it and
       drives the tag and replacement read address
A1     Tag and replacement macros register the set index
A2     Raw tag compare in 12 ways, tag syndromes and tracker match, with
       the hit vector, error flags and match vector registered
A3     Data macros of the hit way register the index and the decision is
       registered, or a miss allocates its tracker entry
A4     Read halves gated by way, ORed up their columns, registered at
       the column heads
A5     Each half ORs its two column heads, registered in the data-out
       area
A6     Lower half corrected and loaded into ``rs_rdata``
A7     The testbench samples the first beat
=====  ====================================================================

The latency is 7 cycles against the bound of 8. The upper half is corrected
and loaded one cycle later. A correctable tag error takes a lookup off this
path (section 7.1), and the bounds apply to lookups without errors.

5.2 Peer snoop
--------------

A peer snoop is captured in the link receive register at S0. With its queue
empty it is written straight into the pipeline's input register at S1, which
is its A0. The table gives the rest of its timeline.

=====  =====  ===============================================================
Edge   Stage  Peer snoop hitting F or M
=====  =====  ===============================================================
S0            Snoop flit in the link receive register
S1     A0     Snoop at the head of the snoop queue, picked by the arbiter
S2     A1     Tag and replacement macros register the set index
S3     A2     Compare, syndromes and tracker match registered
S4     A3     Response kind decided and registered, data macros read
S5     A4     HOM response flit loaded into ``lnk_tx_flit``
S6     A5     The testbench samples the response, and the DRS header is
              loaded
S7     A6     Corrected lower half loaded as the first data flit
S8            The testbench samples the first data flit
=====  =====  ===============================================================

The response takes 6 cycles against the bound of 7, and the first data flit
8 against 9. Both rely on the transmit queues passing a flit straight to the
transmit register when the queue is empty and a credit is held.

5.3 Hazard rules
----------------

The rules below are the only stalls and cancellations of the pipeline. They
replace the tag bypass of the first plan. Rules 10 to 12 were added in
release 1.1, which starts a lookup in any cycle from any source, and every
lookup in flight is counted by the rules whatever its source.

1. **Same-set interlock.** The arbiter does not start a lookup whose set
   equals the set of a lookup in A1, A2 or A3, or of a pending tag write. A
   younger lookup therefore always reads the tag and replacement words after
   every older lookup to that set has written them, and the lookups in A1
   and A2 and a lookup in A3 that acts always have different sets. A lookup
   in A3 that did not proceed writes and allocates nothing, so it holds no
   set. Sets 2k and 2k + 1 share one
   word of the replacement macro, which is written through its bit mask in
   the cycle after A3. The macro's view gives no result for a read of the
   word that is being written, so a lookup of either set does not start in
   a cycle in which the lookup in A3 writes that word. The write leaves the
   other set's 24 bits as they are, so no other stall is needed for a pair.
2. **Tag write slot.** The tag macros have one port. A lookup that changes a
   tag word (a snoop that downgrades or invalidates, an ``RD_OWN`` hit in E,
   a ``WB`` hit, the victim's invalidation at a miss, an error rewrite)
   writes it in the cycle after A3. The arbiter starts nothing in that
   cycle, so no read meets the write. A fill reads no tags. It writes its
   tag word in its own start cycle, captured at its A1 edge in place of a read,
   and writes its data and its replacement value at A3.
3. **Tracker match.** Between A1 and A2 the lookup's line is compared with
   every valid entry and every fill queue slot. Because of rule 1, a lookup
   in A1 never shares its set with the lookup in A2. A snoop one cycle
   behind a miss to its line, or to the miss's victim, therefore waits at A0
   until the miss has passed A3, where its entries exist, and then matches
   them like any other entry.
4. **Retry places.** A ring request leaves its queue only when it proceeds
   at A2 or parks. An ``RD`` or ``RD_OWN`` that fails because its line
   matches an entry, a fill or an older parked request, or because all 12
   ways of its set are locked, parks in one of two retry places if one is
   free. A place is offered 15 cycles after each attempt, and at once for
   its replay. It starts only when no ring lookup is in A1 or A2, and no
   ring request starts while a place's lookup is in A1 or A2. The head
   compares its line with every place and a place with the older one, and a
   match fails, so requests to one line keep their order. A miss without a
   free entry (two for a modified victim), a hit without room for its
   answer (rule 8), a ``WB`` and a configuration request stay at the head
   and are started again. A miss that failed for want of an entry starts
   again only when an entry is free or a miss entry has its completion and
   lower half in and no conflict, so that its next decision meets that
   entry's end and a full tracker does not spend a slot on every attempt. A ``WB`` stops behind a parked request to its line, so
   that its beats stay in order, and a configuration request waits until
   both places are empty.
5. **Held snoops.** A snoop that matches the fill queue is not answered. It
   moves into a snoop hold slot (rule 11), and the fill queue takes priority
   over snoops until that fill has written its tag. The snoop is then looked
   up again. It gets RspCnflt if the miss's entry still exists, because the
   entry waits for the answer to its AckCnflt, and is otherwise answered from
   the filled state. A snoop that matches an entry after the entry has
   answered a Cmp_Fwd message and before its state update has written the
   tag is held in the same way, and the state update goes first. A held
   snoop sets no conflict in the entry, so it causes no AckCnflt.
6. **Victim lock.** The victim way is chosen at the miss, its tag word is set
   to I in the miss's write slot, and the way stays locked until the fill
   has written it and the miss's entry has ended. A modified victim's line
   goes to the writeback entry through the data-out path. An ``RD_OWN`` or
   ``WB`` upgrade of a line in S or F locks its own way, which the fill
   rewrites in place. The lock outlasts the fill because an entry that waits
   for the home's answer to AckCnflt may still forward the line from its
   buffer. If the way were free, the line could be evicted and written back
   meanwhile, and that older writeback could reach memory after the new
   owner's. An entry that turns itself into a writeback on Cmp_FwdInvItoE
   keeps the lock until its state update has written the tag, or a miss to
   the set could choose the line as a modified victim and write it back a
   second time.
7. **Correctable tag error.** The lookup does not act. The corrected words
   of all 12 ways are saved in one register and written in the write slot,
   and the lookup is started again from its source as a replay. One replay
   is pending at a time. A lookup that finds an error while a replay is
   pending neither writes, saves nor counts, and is started again later as
   an ordinary lookup. Until the replay starts, no other source starts a
   lookup. The one exception is the replay of a state update, beside which
   the state updates of other entries still start. The replay itself is not
   held by rule 5, so a snoop that found an error and matched the fill
   queue replays first and the fill follows. The replay compares the saved
   words in place of those it reads, and ignores the error flags, so a
   stuck bit cannot make it loop. The saved words are still those of the
   macros, because every other lookup of the set either left A3 before the
   first pass started (rule 1) or starts after the replay. A state update
   of another entry writes only its own line's way, which the replaying
   update does not act on. A lookup that started before the error was
   found, from any source, still proceeds, because its set differs from the
   replay's. The ring request behind a ring request that found the error is
   cancelled by rule 10, and a snoop's replay starts from its hold slot.
8. **Reservations.** A snoop starts only when the HOM transmit queue has
   two slots beyond those that lookups in flight will fill, and three for a
   SnpInvItoE, which can push WbMtoI and RspIWb in one cycle. A snoop that
   can forward takes its DRS room at A2 (rule 9). A fill for a ring read
   starts only with two read-data beats and one response free, counting
   those in flight, and it counts a ring read in A1 or A2 as holding two
   beats and one response. Every sum counts every lookup in A1 to A6,
   several of one source among them, so a ring request behind the head
   counts the head's WbMtoI. A ring request starts when the HOM and SNP
   transmit queues have room for a miss's messages. If it hits, it takes its
   read-data beats, its response and the data-out stage at A2, counting the
   older lookups, and without them it does not proceed (rule 4). Reserving
   when the request starts let a stream of fills hold ring requests back.
   A tracker message that waits for the DRS queue holds back forwarding
   snoops from the next cycle on, and while a snoop waits at the head of
   its queue the message starts only after that cycle, so that no snoop
   started beside it can forward into its flits.
9. **Data readers.** The data-out area has one decoder, which corrects the
   lower half at A6 and the upper half at A7, so two lookups that read data
   must read the array at least two cycles apart. A ring lookup or a snoop
   knows whether it reads only at A2, and a fill that reads always does.
   A fill therefore does not start while a fill that reads is in A1, and a
   ring lookup or a snoop that would read does not proceed at A2 while the
   lookup in A3 reads data or a fill that reads is in A1. A snoop also does
   not start while a ring lookup or a fill that may read is in A1, which
   keeps the snoop latencies beside a ring hit of release 1.0. A snoop that
   can forward does not start while a forwarding snoop is in A2 or A3, and
   it gives way at A2 while a forward in A4 has flits to push or the DRS
   queue lacks room for its three flits after those still to come, so that
   DRS messages stay whole.
10. **Ring source.** The ring source offers the head of the ring request
    queue. In the cycle in which the head's lookup is in A2 it offers the
    queue's second request instead, so at most one ring lookup is in A1 and
    ring requests start at most every second cycle. The second request's
    lookup is cancelled at the end of its A1 cycle when the head did not
    leave the queue at A2, or when the head is a ``WB`` that allocated an
    entry and the second is a ``WB``, because the head's line then stays in
    the write-data queue for the entry. A cancelled lookup has no effect but
    its macro reads, and the request is offered again as the head. A ``WB``
    starts only when its line is complete in the write-data queue, as the
    queue's first line, or as its second line when the head in A2 is a
    ``WB``. Its check bits are encoded in its A1 cycle and summed in its A2
    cycle, and its line is registered for the data array in its A1 cycle,
    both from the queue's first line, which is its own by A1 because the
    head's line leaves the queue at A2.
11. **Snoop source.** A snoop leaves the receive queue in its start cycle,
    and its receive credit is returned then. A snoop that does not proceed
    at A2 (held by rule 5, without a free writeback entry, replaying, or
    finding an error while another replay is pending) moves into one of
    three hold slots. At most three snoops are outside the queue at once,
    one starting, one in A1 and one in A2, so three slots always suffice.
    While a hold slot is full, snoops start only from the hold slots, a
    replay first and otherwise the lowest full slot, which is freed at the
    start. A snoop held for want of the writeback entry starts again as
    often as the rules allow until the entry is free. The snoops in flight and in
    the hold slots always have different sets, because of rule 1 and
    because no snoop leaves the queue while a slot is full, so their order
    is free and a snoop to the line of a held snoop stays behind it.
12. **Configuration and reset.** A configuration request starts only as the
    head, with no ring lookup in A1 or A2, both retry places empty and a
    response slot free after those that the lookups in flight will fill.
    It acts at A1 and leaves the request queue at A2. Nothing starts while
    it is in A1, so every lookup after it sees its write. A reset clears every stage, hold slot, retry place, queue and
    cancellation in the same edge, and no port accepts a transfer until the
    initialization of section 2.4 has ended. A lookup in flight at the
    reset has no effect, because its partners drop their half of the
    transaction (section 2.3).

The same-set interlock was chosen over bypassing tag and replacement words
to younger lookups. It removes every bypass path, and together with the hold
of rule 7 it keeps a replay's saved words from going stale (design review,
case S4). Its cost is that lookups to one set are
started at most one every four cycles. The latency bounds hold for
uncontended requests, which never wait on it.

5.4 Arbiter
-----------

The arbiter starts at most one lookup per cycle from the sources below, in
order of priority, and skips a source that a rule holds back.

========  =========================  ==========================================================
Priority  Source                     Held back while
========  =========================  ==========================================================
1         Snoop hold slots, then     A fill or state update that it waits for has not written
          the snoop queue head       its tag (rule 5), or the ring head is starved (below)
2         Fill queue                 Read-data beats or a response are short (rule 8)
3         Tracker state update       Another update is in A1 or A2
4         Retry place                Not yet due, or a ring lookup is in A1 or A2 (rule 4)
5         Ring head, or the second   A retry place is due or in flight, its write line is
          request while the head is  incomplete, a miss's messages lack room, or a miss waits
          in A2 (rule 10)            for an entry
========  =========================  ==========================================================

A configuration request comes through the ring request queue and acts at
A1 (rule 12). A retry place is not offered while the ring head's replay is
pending, so the replay never waits for a place that the replay itself
holds back (rule 7). No lookup starts during initialization or in a
tag write slot, none whose set is busy (rule 1), and none from another
source while a replay is pending (rule 7).

Snoops win every tie, so a stream of snoops to the ring head's set, or one
that takes every freed HOM slot, could hold the ring head back for as long
as it lasted. After eight snoops have started while the ring head waits,
snoops are held until the ring head has started once. A snoop's replay is
never held, to avoid a deadlock with rule 7. A ring head that waits for an
entry (rule 4) clears the count, because the entries may wait for the very
snoops that it would hold.

Fills come before ring requests, but a ring hit takes its read-data room at
A2 and a fill at its start, so a stream of hits could keep a fill waiting
for room, and with it the entries whose lines wait in the fill queue. After
a fill has waited eight cycles for read-data or response room, ring
requests and retry places are held until a fill has started.

Release 1.0 removed a source's head only when its lookup proceeded at A2,
so each source had at most one lookup in A1 and A2 and started at most one
every three cycles (design review V9). Rules 10 and 11 remove that limit.
An earlier trial of the second request had failed two testbench runs on a
snoop answered after its entry's release. Run trial-hits rebuilt it and
found two causes that give that failure on release 1.0 as well: a stream
of ring hits could keep a fill waiting, and with it the entries whose lines
waited in the full fill queue (design review B21), and the reference model
of that time lost a RspCnflt sent after its entry's release. The hold of
ring requests behind a waiting fill, above, removes the first.

5.5 Throughput
--------------

A line's lookup slots and its data bus set each stream's rate. The table
gives the slots that each kind of lookup takes and the bound that follows.
A slot is a cycle in which the arbiter can start a lookup, and a tag write
slot is one in which it cannot.

=============================  ========================================  ==================  ==================
Stream                         Slots per line                            Other bound         Cycles per line
=============================  ========================================  ==================  ==================
Ring ``RD`` hits               1 lookup                                  One decoder, 2      2
                                                                         cycles per line
Ring ``WB`` hits               1 lookup, 1 tag write                     Write data, 2       2
                                                                         beats per line
Peer snoops that miss          1 lookup                                  None                1
Peer snoops that forward       1 lookup                                  Link, 4 flits per   4
                                                                         line
Fills of ``RD`` misses         1 lookup                                  Link, 3 flits per   3
                                                                         line received
``RD`` misses, clean victims   1 lookup, 1 victim tag write, 1 fill      Entries             3
=============================  ========================================  ==================  ==================

A ring read hit needs one slot, but the data-out decoder holds each line
for two cycles (rule 9), so hits start every second cycle. That is exactly
the rate at which rule 10 lets the ring source start, with the head in A2
and the second request in A0. A ``WB`` hit starts, writes its tag word in
the cycle after its A3 and lets the next ``WB`` start in the cycle between,
so ``WB`` hits take two slots and move a line every two cycles, the rate of
the write-data channel. Snoops that miss take one slot each and start in
every cycle, which needs the credit loop of section 5.6. Every ring lookup
that proceeds takes a second slot of its own or the decoder for two
cycles, so starting ring requests faster than rule 10 allows would not
raise any stream's rate.

A clean-victim miss takes three slots: its own lookup, the victim's
invalidation in its tag write slot and its fill. Misses can therefore start
at up to 1 / 3 = 0.333 per cycle. The target at 40 entries is 40 / 128 =
0.3125 lines per cycle, and 0.94 x 0.3125 = 0.294 with the ratio's margin,
so the slots leave 0.333 / 0.294 - 1 = 13% in hand for cycles that no
source can use. The fills of released entries come before ring requests
(section 5.4), so the victim write slots and the fills fill the cycles in
which the ring source must wait for its lookup in A1 to reach A2.

5.6 Queue depths
----------------

A queue that is reserved at one edge and released at a later one must hold
its rate times that time. The table gives the depth of each queue on the
path of a stream, derived below, against release 1.0.

=========================  ============  ======  =====  ====================
Queue                      Rate          Cycles  Depth  Release 1.0
=========================  ============  ======  =====  ====================
Ring read-data beats       1 per cycle   6 to 8  8      4
Ring responses             1 per 2       6       3      4 (kept)
Ring write-data beats      1 per cycle   5       6      4
Snoop receive (credits)    1 per cycle   4       4      4 (kept)
Snoop hold slots           Rule 11               3      None
=========================  ============  ======  =====  ====================

A ring hit reserves two read-data beats and one response at its decision in
A2, counting the queue's occupancy and the beats and responses of the older
lookups in A3 to A6. Its lower beat enters the queue at A6 and leaves at A7
when ``rs_rdata_ready`` is high, and its upper beat one cycle later. With
hits deciding every second cycle, hit k finds hit k - 1 in A4 with two
beats, and hit k - 2 with its lower beat in the queue and its upper beat in
A6, so 2 + 2 + 2 = 6 beats must be free at its decision. The response of
hit k - 1 is in A4 and that of hit k - 2 in the queue, so 3 responses are
enough and the depth of 4 is kept.

A fill cannot give way once started, so it reserves its two beats at its
start, two cycles before a hit would, and holds them for 8 cycles. Fills
come in groups after a victim write slot or a wait for beats, and three
fills can start within six cycles, so a group holds 6 beats in flight and
the next fill needs 2 more. With 6 beats the ring misses at 40 entries were
held to 0.230 lines per cycle, with 7 to 0.286, and with 8 they reach the
target (section 6.5), so the depth is 8.

A ``WB`` starts in the cycle after the edge at which its second beat is
transferred, pops its line at its decision in A2, and the freed slots show
in ``rs_wdata_ready`` one edge after that. A beat therefore holds its slot
for 5 cycles from its transfer to the next transfer into that slot, and at
one beat per cycle the queue must hold 5 beats. It is built as 3 lines of 2
beats.

A snoop that starts in cycle c frees its receive slot, and its credit is
registered at the end of c. The partner sees it in c + 1 and sends a snoop
in c + 2, which is in the link receive register at the end of c + 2 and at
the queue head at the end of c + 3, ready to start in c + 4. The loop is
4 cycles, so the 4 credits carry one snoop per cycle. This needs a partner
that sends a flit in the cycle after the one in which it samples a credit
(interface datasheet, section 6.4). A partner that registers the credit
first makes the loop 5 cycles and carries 0.8 snoops per cycle. In release
1.0 the slot was freed only at A2, which made the loop 6 cycles.

The transmit queues keep their depths. Each snoop that misses pushes one
HOM flit at A3, which leaves at once while a credit is held, and a
forwarding snoop pushes 3 DRS flits at the link's rate of one per cycle.

6. Tracker
==========

6.1 Entry
---------

The tracker has ``TRACKER_ENTRIES`` + 1 entries, and each holds the fields
below. An entry's number is the transaction identifier (``rtid``) of its
messages.

=========================  ==========================================================
Field                      Content
=========================  ==========================================================
Valid, kind                ``RD`` miss, ``RD_OWN`` miss, ``WB`` miss or writeback
Address                    ``PA[45:6]``
Ring identifier            The ring request's ``id``
Sent                       Snoop sent, home request sent
Received                   Data halves, completion, ``force_ack``
Conflict                   A snoop matched the entry, AckCnflt sent, the socket and
                           ``rtid`` of a snoop that matched after the last AckCnflt
Fill                       Installed state, set, locked way
Line buffer                2 x 256 bits, each half behind its own clock gate
=========================  ==========================================================

The line buffer halves load from one shared 256-bit write bus, whose
sources are a DRS data flit, a ring write beat and a corrected victim half
from the data-out path.

6.2 Miss
--------

A miss allocates its entry at A3. The entry sends a snoop to the three other
sockets and then its request to the home. Data and completion may arrive in
either order. With both in, and with no conflict and no ``force_ack``, the
line is copied into the fill queue and the entry is released in the same
step.

With a conflict or ``force_ack``, the line is also copied to the fill queue,
but the entry stays, sends AckCnflt and keeps its buffer until the home
answers with Cmp or a Cmp_Fwd message. It acts on a Cmp_Fwd message only
after its own fill has been written, so that the state change reaches the
slice's copy. It then sends the response and, once the response is on the
HOM queue, the forwarded data from its buffer, so that the link port sends
the response first. It starts a state-update lookup that changes the
slice's copy, and ends. A snoop that matches the entry between that answer and the state
update is held (section 5.3, rule 5) and answered from the updated copy.

A peer snoop that matches the entry of a miss is answered RspCnflt and
invalidates the slice's copy of the line, whatever the snoop's kind. A
downgrade alone is not enough. An upgrade of a line in F that keeps S after
a conflicting SnpData would hold S while the home grants E to the snooper.

An entry is not released while a snoop that matched it in A1 is in A1 or
A2. The match sets the entry's conflict flag as the snoop leaves A2, so the
entry sends AckCnflt. Otherwise the snoop would be answered RspCnflt by an
entry that ends without acknowledging it, and the home would wait for ever.
A snoop whose lookup finds a tag error does not act (section 5.3, rule 7),
so its match sets no conflict and records no requester, and the entry goes
on as if the snoop had not come. The replay is matched again like any other
snoop. The flag is taken at A2 because the tag check of A1 runs from the tag
macros' outputs, too late for the match logic of every entry.

A snoop can match the entry after it has sent AckCnflt. The snoop is
answered RspCnflt, and whatever the home then answers, Cmp or a Cmp_Fwd
message, the entry sends AckCnflt once more and keeps its buffer until the
next answer. The home could not have known of that snoop. After Cmp the
modified line would otherwise be lost, and after a Cmp_Fwd message the
snooper's request would wait at the home for ever. The entry sends no
further AckCnflt when every such snoop came from the request that the
Cmp_Fwd message named, because the home already holds the entry's answer for
it. After a Cmp_Fwd answer the entry answers every later Cmp_Fwd message
from the state that the first answer left, with RspS or RspI and no data,
because its buffer no longer holds the only valid copy. An entry that
converted itself into a writeback on Cmp_FwdInvItoE sends its next
AckCnflt after the home's Cmp for that writeback.

The same rule covers an entry that would end in the cycle in which a snoop
match against it registers. The Cmp or Cmp_Fwd message is acted on, and the
match then asks for another AckCnflt.

The entry holds its AckCnflt for the cycle in which a matching snoop is in
A2, so that the snoop's RspCnflt is pushed onto the HOM queue first, or in
the same cycle on the first push port. The home settles a RspCnflt with the
next AckCnflt from the same socket (section 6.6, rule 7), which is only
correct in this order.

6.3 Fill queue
--------------

The fill queue has 3 slots. Each holds a line whose entry is released or
waiting, with its address, tag word, way, ring identifier and request kind.
The address match covers it. A slot is freed when its fill passes A5, where
the data-out register takes its line for the ring response.

6.4 Writeback entry
-------------------

A miss whose victim is in M allocates a second entry for the writeback at
A3. The entry takes the victim's address and receives the victim's halves
through the data-out path at A6 and A7. It queues WbMtoI on HOM at
allocation, which is before any snoop response that can name the victim,
because HOM flits leave in the order in which they were formed. WbIData
follows once both halves are in the buffer, and the entry ends at the
home's Cmp. Until then a snoop that matches it is answered RspIWb.

A SnpInvItoE that finds the line in M writes it back in the same way rather
than dropping it. The lookup allocates a writeback entry, pushes WbMtoI and
RspIWb onto the HOM queue in that order in one cycle, and the entry sends
WbIData. Entry number ``TRACKER_ENTRIES`` is kept for such a writeback and
offered only to a snoop in A2. Without it, a SnpInvItoE that finds M with
every entry held by misses would wait at the head of the snoop queue, and
the misses could not end without the peers' snoops queued behind it. Misses
still have all ``TRACKER_ENTRIES`` entries, so the miss bandwidth is
unchanged. A snoop writeback ends only at the home's Cmp, so the extra entry
is always freed. An entry that answers Cmp_FwdInvItoE from a line it
installed in M turns itself into a writeback entry. Dropping the line would
leave memory stale for any request that the home orders before the
``InvItoE``. Such an entry sends WbMtoI and then RspIWb, and it starts
WbIData only after both are on the HOM queue, so that the link port sends
them first.

A writeback entry holds the line's address, the two halves of its line
buffer and three flags (lower half in, upper half in, WbIData sent). It sends
WbIData once both halves are in and ends at the home's Cmp. It takes no
conflict, because a matching snoop is answered RspIWb, and its line never
goes to the fill queue, so it needs no check bits and no fill state. Entry
``TRACKER_ENTRIES`` is built with this state alone, and it ends on any
completion, because the home answers a writeback with Cmp only. Every other
entry can hold a miss or a victim's writeback, and a miss can become a
writeback on Cmp_FwdInvItoE, so those entries keep the whole miss state.

6.5 Miss bandwidth
------------------

The target is 0.94 x ``TRACKER_ENTRIES`` / 128 lines per cycle. At the
default of 8 entries that is 0.94 x 8 / 128 = 0.0588 lines per cycle, one
line every 17.0 cycles, and at 32 entries 0.235, one line every 4.26
cycles. An entry in use for L cycles gives ``TRACKER_ENTRIES`` / L lines per
cycle, so L must not exceed 128 / 0.94 = 136.2 cycles. The remote round trip
takes 128 of them, which leaves 8 cycles for the slice's own steps, and
128 / (128 + 8) = 0.941 meets the target. Nine cycles would give
128 / 137 = 0.934. The entry is therefore released as soon as data and
completion are captured with no conflict pending, and the fill proceeds from
the fill queue.

The target is measured on ``RD`` misses with clean victims. Such a miss
sends 2 flits and receives 3, within one flit per cycle each way even at
0.235 misses per cycle. A modified victim adds 4 flits sent (WbMtoI and the
three flits of WbIData), so a stream of misses that all evict modified lines
is bound by the link at 1 / 6 = 0.167 lines per cycle. That is above the
target at 8 and 16 entries but below it at 32. The testbench reports that
rate separately.

The pipeline also bounds the rate. In release 1.0 ring requests started at
most one every three cycles. A clean-victim miss wrote its victim's
invalidation in the cycle after its A3, in which the next ring request
could have started, and the fill of an earlier miss, which comes before
ring requests, took the next cycle too. Misses from the ring therefore
started one every five cycles, 0.200 lines per cycle, and the target
reached that bound at 0.200 x 128 / 0.94 = 27.2 entries. Release 1.1 starts
misses at up to 0.333 per cycle (section 5.5), which covers the target at
40 entries.

``make miss-sizes`` measures the bound. It builds the testbench's
``workload`` run at 8, 16, 32 and 40 entries, each from a copy of the top
whose ``TRACKER_ENTRIES`` default is replaced, and fails on a size that
misses the target unless ``signoff/pending`` lists it. The table gives its
figures for release 1.1 (run sizes-2) beside those of release 1.0 (run
sizes-1), 900 lines in each window.

=======  ===============  ===============  ======  ===========  ================
Entries  Target (lines    Measured         Ratio   Result       Release 1.0
         per cycle)       (lines / cycle)                       ratio
=======  ===============  ===============  ======  ===========  ================
8        0.0588           0.0591           0.945   met          0.945
16       0.1175           0.1175           0.940   met          0.946
32       0.2350           0.2372           0.949   met          0.800
40       0.2938           0.2940           0.941   met          0.640
=======  ===============  ===============  ======  ===========  ================

The margins at 16 and 40 entries are small, 0.0002 and 0.001 of the
ratio. At 40 entries the fills' read-data room (section 5.6) sets the
rate.

6.6 The home and the peers
--------------------------

The slice relies on the home agent and the peer sockets to follow the rules
below. The message model checks them together with the slice's rules for two
requesting sockets, and leaves out races among three (section 10.2). The
testbench's home and peer models implement them, except the Cmp_FwdInvItoE
of rule 8 and the notice of rule 9 (section 2.3). Where an AckCnflt also settles a RspCnflt for another request,
the testbench's home sends Cmp_FwdCode and leaves that RspCnflt unsettled,
so the other request waits for the sender's next answer. The home works per
address.

1. The home takes ``RdData``, ``RdInvOwn`` and ``InvItoE`` one at a time,
   in order of arrival. A request for which the home holds a RspFwdS or
   RspFwdI is served before any other request to the address, and no other
   request completes while it waits, because its requester already holds
   the line and memory may be stale.
2. WbMtoI opens a writeback at once, without waiting in that order.
   WbIData may arrive before its WbMtoI, because DRS is not ordered with
   HOM. The home accepts it, and closes the writeback with Cmp when both
   have arrived.
3. The request from R completes when the home holds, from each of the
   three other sockets, its response to R's snoop and its answer to every
   Cmp_Fwd message sent on R's behalf. An answer to Cmp_Fwd adds to the
   snoop response and never replaces it.
4. A RspIWb from socket P makes the home wait for P's WbIData while P's
   writeback is open. WbMtoI always precedes RspIWb on P's HOM channel, so
   the writeback is open by then.
5. If any response or answer was RspFwdS or RspFwdI, the home sends Cmp.
   Otherwise it sends the data from memory with the completion combined.
   ``RdData`` gets DataC_S if some response was RspS, else DataC_E.
   ``RdInvOwn`` gets DataC_E, and ``InvItoE`` gets Cmp alone.
6. ``force_ack`` is set on the completion if any response for R was
   RspCnflt, or if another request to the address is queued.
7. A RspCnflt that socket A sent for request R is settled by the next
   AckCnflt that A sends after it on HOM, whichever request the home names
   in its answer to that AckCnflt. A's HOM channel is ordered, so the home
   sees which AckCnflt comes next, and the slice sends a RspCnflt before
   the AckCnflt that its snoop causes (section 6.2). R then needs no further
   message from A and completes from the answers it holds once it is
   active, because an answer that names another request leaves A with no
   copy (rule 8). While R holds an unsettled RspCnflt from A and A has no
   request queued, R is not completed, and the home waits for A's next HOM
   message. On A's request, R completes with ``force_ack``. On A's
   AckCnflt, the RspCnflt is settled and the home sends A the Cmp_Fwd
   message for R if R is active. The home never waits on a socket to which
   it has already sent a Cmp_Fwd message for R, because that socket's
   answer stands for its RspCnflt.
8. On R's AckCnflt, if a request Q to the address is queued, the home sends
   R the Cmp_Fwd message of Q's kind (Cmp_FwdCode for ``RdData``,
   Cmp_FwdInvOwn for ``RdInvOwn``, Cmp_FwdInvItoE for ``InvItoE``) naming
   Q, and R's answer counts toward Q. If no request is queued but the
   acknowledging socket answered RspCnflt to a request that has not yet
   reached the home, the home waits for the next request to the address
   and then does the same. Otherwise it sends Cmp. Where the AckCnflt also
   settles a RspCnflt for a request other than Q that has not completed
   (rule 7), the home sends Cmp_FwdInvItoE in place of Cmp_FwdCode, so that
   R keeps no copy. An AckCnflt that arrives after R's request has
   completed without ``force_ack`` is accepted in the same way. The next
   request becomes active only after that answer.
9. The home acts on a reset of the slice at the link partner's reset notice,
   which follows every message that the slice sent before the reset
   (Adamite-CA interface datasheet, section 3.1). The slice's open requests
   are closed. A closed request keeps its place and completes from its
   responses and answers as usual, but sends the slice nothing and does not
   wait under rule 7. Rule 8 never names a closed request. Where it would,
   or where an AckCnflt settles a RspCnflt given for a closed request and no
   other request is queued, the home sends Cmp_FwdInvItoE naming the
   acknowledging request itself. The link partner answers RspI for the slice
   to each snoop and Cmp_Fwd message that it delivered before the reset and
   the slice left unanswered, and to each Cmp_Fwd message that it discards,
   so the home waits for every response and answer as usual. A request whose
   forwarded data the reset cut gets memory's data, with its completion or,
   if the completion has been sent, alone.

The peers behave like the slice at message level. Channel HOM is ordered
from each sender to the home. SNP, NDR and DRS are not ordered between
messages, but the three flits of one DRS message travel together.

7. Error handling
=================

7.1 Tag
-------

Each tag word carries a Hsiao SEC-DED code (42,35) over its tag and state
(odd-weight columns, lightest first and in ascending value within a weight).
The syndromes of all 12 words of a set are formed between A1 and A2, and A2
holds the words as read, which every lookup without an error uses. The words
are corrected from the syndromes between A2 and A3, where only the rewrite
uses them. A lookup that finds a correctable error in any of them does not
act. The corrected words are written back in its write slot, and the lookup
is replayed from its source. One replay is pending at a time, and it holds
back every other source (section 5.3, rule 7). The replay compares the
corrected words saved by its first pass and ignores the error flags, so a
stuck bit cannot make it loop. The pipeline model found that saved words go
stale if a fill to the same set starts between the rewrite and the replay
(section 11, Q1). Fills, snoops and ring lookups are therefore held back
while a replay is pending. The pipeline model of release 1.1 replays from
the saved words, as the RTL does, and checks that they still equal the tags
when the replay starts. Each erroring lookup counts once in
``TAG_CE_COUNT``, when it rewrites the words.

An uncorrectable tag error invalidates that way and counts in
``TAG_UE_COUNT``. A modified line held in the way is lost.

7.2 Data
--------

Each 256-bit half has its own Hsiao SEC-DED code (266,256), with its columns
chosen as for the tag code (odd-weight columns, lightest first and in
ascending value within a weight). Its rows are not balanced and hold 46 to
114 ones. The 10 check bits are stored in the tag word. The data-out area
has one decoder, which corrects the lower half at A6 and the upper half at
A7, so data readers start at least two cycles apart (section 5.3, rule 9). A
single-bit error is corrected on every read and counted in
``DATA_CE_COUNT``. A double-bit error is counted in ``DATA_UE_COUNT``, and
the line is returned to the ring with ``poison`` set. Forwarded data and
writebacks carry the corrected line, or a half as read where its error is
uncorrectable, because the link has no poison field.

7.3 Counters and injection
--------------------------

The four error counters are 16 bits wide, saturate and clear on a write.
Error injection is controlled by ``INJECT_CTRL`` and ``INJECT_SET``. It
inverts one or two bits of a tag word or of a lower half on the read path,
so it acts as a stuck bit for as long as it is enabled. The registers are
specified in the Adamite-CA interface datasheet, section 5.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of about 1.4 to 1, with its long sides north and
south. Its core is 473.85 x 338.58 um in a die of 478.17 x 342.90 um, and
it is frozen. It was derived for a starting utilization of 56% (cells, taps
and macros over the core) from the release 1.0 netlist, 73,393 cells and
21,471 registers (synthesis of run route-5 at c24faaa), with the scan
flip-flops counted at their own size and the taps as 0.53% of the row area
beside the macros. The table gives that derivation.

========================================================  ================
Item                                                      Value
========================================================  ================
Cell area of the synthesized netlist                      10,888 um2
The same with the scan flip-flops                         13,618 um2
Macros (section 4.1)                                      75,740 um2
Core, (13,618 + 0.9947 x 75,740) / (0.56 - 0.0053)        160,369 um2
Core on the row and site grid, 473.85 x 338.58 um         160,436 um2
Die with its 2.16 um margin, 478.17 x 342.90 um           163,965 um2
Tap cells as inserted                                     578 um2
Utilization, (13,618 + 578 + 75,740) / 160,436            56.06%
Macro share of the core, 75,740 / 160,436                 47.2%
Area per synthesized cell, 13,618 / 73,393                0.19 um2
========================================================  ================

The die area of 163,965 um2 is held as a sign-off goal. The release 1.3
netlist is larger, and the same derivation would give it a die above that
goal, so the floorplan keeps the frozen outline. It still derives the core
from the netlist, but only reports it beside the starting utilization at the
frozen outline. The release 1.3 netlist of 77,029 cells and 23,156
registers would need a core of 475.96 x 339.93 um and starts at 56.47% on
the frozen one (run route-25). After routing it covers 93,924 um2, 59% of
the core (run route-25).

The first estimate of the plan, a core of 475 x 340 um, left 14,700 um2 for
cells and taps at 56%. That could not hold the 32-entry design, whose
34,000 scan flip-flops alone take 12,400 um2 (design review, V15).

8.2 Macro field
---------------

The data macros form a field of 4 columns by 3 rows of tiles in the
south-east, organized by half lines. A column carries one 256-bit half of
six ways, as the table gives, and a tile holds that half of two
neighbouring ways, way 2k on the west side, mirrored, and way 2k + 1 on the
east, with their pins facing one shared channel of 15.12 um. Each column
has three tiles, with ways 0 and 1 (or 6 and 7) at the south.

======  ========================  ====================================
Column  Content                   Position
======  ========================  ====================================
0       Lower halves, ways 0-5    West end of the field
1       Lower halves, ways 6-11   West of the station channel
2       Upper halves, ways 0-5    East of the station channel
3       Upper halves, ways 6-11   East end of the field
======  ========================  ====================================

Each way keeps a read select register per half. Every tile ORs its two
macros' gated halves into the bit coming from the tile below with one cell
per bit in its channel, and the nets between tiles are kept through
synthesis, so that a bit runs straight north up its column. The column's
head registers and their clock gate sit in a strip 10.8 um deep just north
of its channel. Each half of the data-out register and of the write-data
register sits between the head strips of its two columns, so write data
comes down the channels from the north.

A tile is 2 x 33.25 + 15.12 = 81.62 um wide and 84 um tall. The field is
4 x 81.62 = 326.48 um of tiles, plus the 15.12 um station channel between
the second and third columns and two gaps of 1.08 um, which makes 343.76 um.
It is 3 x 84 + 2 x 0.54 = 253.08 um tall, because stacked macros stand two
rows apart to keep M4 spacing at their lowest pins. Both channel widths are
above 14 um because narrower rows beside a macro get no tap cells. The
field stands 16.2 um clear of the east edge of the core, which leaves a
west band of 473.85 - 16.2 - 343.76 = 113.9 um and a north band of
338.58 - 253.08 = 85.5 um for the logic.

The field was first built of way tiles, each holding one way's two macros,
so that every column carried the whole line. Global routing then overflowed
in the way channels over their whole height (design review, G1). The
tracks of one channel are given below. M5 loses about 22 tracks to the
straps that cross a channel, and the route stage's adjustments are applied
last.

================  ==========  ===========================  =============
Layer             Pitch (um)  Tracks across 15.12 um       Share kept
================  ==========  ===========================  =============
M3                0.036       420                          0.6
M5                0.048       293                          0.7
M7                0.064       236                          0.8
All layers                    949
After adjustment              646
================  ==========  ===========================  =============

A way tile's channel carried about 1,050 vertical nets (the 512-bit read
chain, 512 bits of write data and the address), 163% of the 646 tracks. A
half-line channel carries about 530 (256 read bits, 256 write bits, the 8
address bits, the write enable, the way enables and the read selects),
which is 82%. Detours and pin access can also use M5 and M7 over the macros,
which block only M1 to M4. A channel of 19.44 um was tried and gained
nothing (run field-1, D), while it took 17 um from the west band.

The north band holds, from west to east, the data-out area with the SEC-DED
decoder, the tracker with its line buffers under the link pins, and the
lookup pipeline. The tag row runs along the north edge at the band's east
end. It holds six mirrored pairs of tag macros, each pair
2 x 16.72 + 15.12 = 48.56 um wide with its pin channel, and the replacement
macro, about 306 um in all. Its macros are 42 um tall, so the lookup
pipeline and the east part of the tracker sit in the 43.5 um below them. The
west band holds the ring-stop queues and the configuration registers under
the ring-stop pins, with the through buses' entry and exit below them.

The north band above columns 0 and 1, the 43.5 um between the field and the
tag row, is the most crowded part of the block. It holds the data-out
correction, the lookup registers and the write-data multiplexer beside the
field's heads and data registers. On the 16-entry netlist of run place-7,
where the strip was 47 um deep, global route left 18,311 tracks of
overflow, about 14,000 of them in that strip and the rest along the pin
edges of column 0's channel (run field-1, H).
On the release 1.0 netlist the first global route of route-8 left 8,991
tracks over the adjusted capacity, 5,569 of them in the north band east of
x = 160 um and most of the rest in the way channel of column 0. The west
band below y = 140 um stays empty, because every unit that could move there
has at most 42 ps of setup slack into it or out of it, and 100 um of wire
costs about 70 ps. Regions for the tracker's line buffers and the link's
queues, a corridor for the through buses' repeaters and a lower placement
density each routed with more overflow than this floorplan (run place-9).
The release 1.3 netlist leaves 2,189 tracks over the adjusted capacity on
1,860 gcell edges, and none of them is short of physical tracks (run
route-25).

8.3 Pins
--------

The pins are placed as the table gives. Pins on the north and south edges
use the vertical layers M5 and M7, and pins on the west and east edges the
horizontal layers M4 and M6.

==================================  ==================================  =====  ==============
Group                               Edge                                Pins   Edge used (um)
==================================  ==================================  =====  ==============
Link ``lnk_*``                      North, west half                    526    25 on M5
``clk``, ``rst_n``                  North, centre                       2
Ring stop ``rs_*``                  West, upper half                    632    30 on M4
``ring_e_in``, ``ring_w_out``       West, level with the middle row     576    37 on M6
``ring_w_in``, ``ring_e_out``       East, at the same height            576    37 on M6
Scan ``scan_*``                     South                               65
==================================  ==================================  =====  ==============

The widths assume one pin per track, at 48 nm on M4 and M5 and 64 nm on M6,
so every group fits its edge with room for spacing. The link pins end short
of the tag row, because no register can stand under it, and the ring-stop
pins end 20 um below the top of the west edge, which leaves the north-west
corner to the link. Each interface's registers are placed in boxes 20 um
deep under 12 um stretches of its pins, and the floorplan check holds every
port register within 20 + 2.16 + 2 = 24.2 um of its pin, which allows for
the core margin and the cell. All 2,345 link and ring-stop port registers
were within that reach in run route-25, the release 1.3 layout. A register in a box's far corner can
stand (12^2 + 22.16^2)^0.5 = 25.2 um from a pin at the other end of its
stretch, so the place stage draws any register beyond the reach along the
line to its pin and legalizes it again (one link register in run route-9d).

8.4 Through buses
-----------------

The two 288-bit through buses enter and leave at the same height on the west
and east edges and run over the middle row of macros on M6, above the
macros' obstructions, which end at M4. Their 576 wires take
576 x 0.064 = 37 um of the row's 84 um of M6 tracks, 44%, and the M6 power
straps share the rest. They meet their station in the station channel,
about 290 um from the west edge and 190 um from the east edge. The
station's 576 scan flip-flops take about 576 x 0.365 = 210 um2 of the
channel's 15.12 x 84 = 1,270 um2 beside the middle row.

The longer stage, 290 um of buffered M6, costs about 200 ps of the 396 ps
that the 350 ps budget leaves inside. Repeaters stand in the west band and
in the tiles' channels, at most 81.62 um apart.

8.5 Bus plan
------------

Every bus longer than a quarter of the die's long edge, 478.17 / 4 =
119.5 um, is listed below. Lengths are estimates from the
outline of section 8.1, and the wire estimate is for the longest
register-to-register stage at 70 ps per 100 um. The last column gives the
worst routed stage slack at SS in the bus report of run route-25, which
times the final database with its extracted parasitics. A slack marked (e)
belongs to a stage that starts or ends at a macro pin and is an estimate,
because the macro views are typical only. The Adamite-CA bus plan gives the
stages and repeaters of every bus. In route-25 every stage that the bus
report keeps meets setup at SS by +1.5 ps at least and hold at FF by
+9.8 ps at least, both on the port stage of the link receive flit.

============================  =========  ======  ========  ===================  ==========  =========  =============
Bus                           Bits       Length  Layers    Repeaters            Stations    Wire (ps)  Routed slack
============================  =========  ======  ========  ===================  ==========  =========  =============
Ring eastbound                288        480 um  M6        West band, channels  1, channel  200        +6.5 ps
Ring westbound                288        480 um  M6        West band, channels  1, channel  200        +10.2 ps
Column read, each column      256        252 um  M5, M7    Tile channels        None        175        +8.0 ps (e)
Write data, each half         256 + 22   300 um  M5, M7    Channels             None        210        +27.7 ps (e)
Tag read data                 768        306 um  M4, M5    North band           None        110        +10.5 ps
Ring write data               256        250 um  M4, M5    West band            None        175        +10.6 ps
Ring read data                256        150 um  M4, M5    West band            None        105        +10.6 ps
Link receive and transmit     256        200 um  M5, M6    North band           None        140        +1.5 ps
============================  =========  ======  ========  ===================  ==========  =========  =============

Three stages need care.

* The column read stage starts at a data macro. Its 175 ps of wire, the way
  gating and one OR cell per tile (about 70 ps) must fit the 380 ps left
  after a macro. The OR of each tile sits in its channel and acts as the
  repeater.
* The tag read stage also starts at a macro. With the compare logic at the
  middle of the 306 um row, its 110 ps of wire and the syndrome and compare
  trees must fit the same 380 ps, which is why the decision waits for A3.
* The write data and address stage runs from the write-data register above
  a column pair down to the southmost tile and must fit the 620 ps left
  after a register.

Each half of the data-out register ORs the heads of its own two columns and
sits between them, so no 512-bit bus runs along the north band of the
way-tile field. The heads still reach the data-out register and the
syndrome registers over 178.9 um, with +7.5 ps of setup at SS and +25.5 ps
of hold at FF (run route-25, Adamite-CA bus plan, section 3.3). A half's
write bus carries its 256 data bits, the 8-bit set index, 12 way selects,
the write enable and the access strobe. The port registers are boxed under
their pins because the through buses' ports missed by 88 ps and 243 ps in
the first placements, and by only 32 ps once they were boxed (run place-8b).

9. Clock and power
==================

9.1 Clock tree
--------------

The clock enters at the north centre and feeds the north band, the way
columns and the station through a balanced trunk. The macros' clock pins are
on the register tree. A trunk of this size can put up to 350 ps of insertion
delay at a far port register. Port budgets count from the mean arrival, so
the insertion common to both sides cancels, and the tree holds every port
register and both stations within 30 ps of the mean arrival of its
interface. The station has a branch of its own and the port leaves are
balanced, which brought every port register within 15 ps of its mean at the
slow and fast corners, with a builder skew of 36.8 ps (run cts-1b, on the
way-tile field). On the routed half-line field the station registers stood
30.9 ps from the mean in the clock report of run route-2, and 37.4 ps on
the routed database of run route-5, because the tree was balanced on
estimated wires. The timing ECO therefore brings each early port register
leaf back to the mean on the extracted wires with a delay buffer, which put
the station registers 21.9 ps from the mean on route-5's database.

The clock report of run route-25 gives the arrivals below, in ps, on the
final database with its parasitics. The mean is that of all 23,156
registers, and each interface's figure is its port register furthest from
that mean.

=====================  =========  =========
Figure                 SS         FF
=====================  =========  =========
Mean arrival           348.1      221.7
Spread, all registers  61.9       39.0
Link                   14.2       8.0
Ring stop              11.4       9.0
Stations               6.5        10.7
Scan                   9.9        7.9
=====================  =========  =========

A macro whose inputs miss setup while its outputs have slack gets its clock
pin delayed by the timing ECO (section 9.4), so the macros' clock pins no
longer all sit at the registers' arrival. The ECO of run route-25 added 68
of these buffers.

9.2 Power grid
--------------

The grid has rails on M1 and M2, straps on M5 and M6 over the macros' M4
supply pins, straps on M7 under those of M9, and a mesh on M8 and M9, which
carry no signal. The block's supply pins are the M9 straps. The core straps
stand 5.4 um apart on M5 and M6, and the M7 straps and the mesh 21.6 um
apart. Each M7 strap is 0.544 um wide and centred under its 1.6 um M9 strap,
and a pair takes about 20 of the 337 M7 tracks in 21.6 um (6%). Without
them, the via stack from M6 to M9 left a 1.6 um wide M7 pad at every
crossing, over the kit's 640 nm limit on M7's horizontal width. The V6 cuts from M6 to M7 stand at a pitch of 78 nm
along the strap and 80 nm across it, 46 and 48 nm apart against the 45 nm
that the kit requires. Under the 288 nm M6 straps the default vias were bars
288 nm long, which stood only 34 nm apart. The cuts from M7 up to M9 are at
a 114 nm pitch.

Rows stop a halo short of each macro wherever the core straps fall, so an
18 nm rail could run up to 4 um past its last strap. Every row end beside a
macro therefore gets a pair of M5 straps of its own, 26 pairs in run ir-2
and 20 in run route-5, each stopped half a row short of the ends of its run
of rows so that the pairs of two runs never touch. A way channel then
carries four or five pairs, which take about 15 of its 315 M5 tracks (run
ir-2).

A core strap set that lies on the row's rails within the pair's spacing
serves the row end in its place. A set over the macro's halo joins no rail,
so the pair moves into the row past it and keeps the 72 nm spacing of wide
M5 from it. On the release 1.0 netlist the grid adds 24 pairs, four of them
moved, and three row ends are served by core sets, so every rail end beside
a macro lies within 0.51 um of a strap of its net (run route-9d). The grid
of route-8 dropped the pair at all seven of those ends, and at four of them
a rail ran 5.1 to 5.4 um to its first strap (design review, G24).

The replacement and tag macros along the north edge get straps of their own
on top of the core's. M5 pairs stand every 1.08 um over the replacement
macro and every 1.8 um over each tag macro, on lattices in phase with the
core straps, so that they skip the core's own places and keep its spacing.
They stay 0.5 um clear of each macro's pin edge, where the pins are reached
on M4. M7 pairs stand every 5.4 um over the same macros, between the pairs
under the M9 mesh. A second pass of the grid generator joins them to the
macros' M4 stripes, the rails, M6 and M8. The grid has 76 such pairs on M5
and 22 on M7 (run ir-3).

After routing, every row is filled with the kit's spacer cells of all three
threshold flavours, widest first: the decap cells of 22 to 4 sites, then the
fillers of 2 and 1. The fillers alone had made 2,134,231 cells and a final
database of 779 MB (run route-8). In run route-25 the taps, decap cells and
fillers number 320,883 together (SLVT check of the final layout).

9.3 IR drop
-----------

The requirements limit static IR drop to 3% of the supply per rail at the
cells, and share that limit between the levels of a hierarchy, because
their drops add. ``adamite_ca`` takes 2% per rail at the slow corner (12.6
mV at 0.63 V), measured from its own M9 supply pins, and leaves 1% (6.3 mV)
to the top level's grid down to those pins. Each macro is counted with its
own power at the workload's activity and, on top of it, the allowance
below, with every data macro active, which bounds any placement of the
active way's pair.

===================  =====  ===========  ==========
Macro                Count  Each (mW)    Total (mW)
===================  =====  ===========  ==========
Data                 24     3.0          72.0
Tag                  12     0.8          9.6
Replacement          1      0.4          0.4
All                  37                  82.0
===================  =====  ===========  ==========

The allowance alone draws 82.0 / 0.63 = 130 mA. For sign-off the cells'
power comes from the activity of the testbench's sustained workload run.
The flow's own analysis (``make ir``) reads the clock-tree database, gives
every cell an activity of 0.1, and gives each macro the power that
sign-off's power group found for it on the workload, allowance included
(6.6 mW for each data macro, 4.5 mW for a tag macro and 7.5 mW for the
replacement macro). It holds the same 2%. Before the tree a clock gate
draws the clock current of all its registers at one point, which no built
layout does, so the placed database is not judged.

The replacement macro draws 7.5 mW in 8.36 x 33.6 um, the densest load of
the block. With the core straps alone its current entered M5 through single
V4 cuts into one pair of straps and ran along M6 to the one M7 strap of
each rail over it, and sign-off read 2.15% on VDD and 2.46% on VSS there
(run signoff-5). The straps over the north macros of section 9.2 multiply
the cuts and shorten the M6 runs. In the flow's analysis of the release 1.1
clock-tree database they took the worst drop from 2.63% and 3.20% to 1.47%
and 1.66% (run ir-3).

On the release 1.3 layout, route-25, the sign-off command reads 1.39%
(8.77 mV) on VDD and 1.41% (8.90 mV) on VSS at a total power of 263.5 mW,
of which the macros draw 219.8 mW (run signoff-7). That is 0.61% and 0.59%
under the block's 2%. The flow's own check of that layout reads 1.43% and
1.66%, both at the replacement macro.

9.4 Routing and timing ECO
--------------------------

Signals are routed on M2 to M7 and the clock on M4 to M7. Global route
keeps part of each layer free for detailed routing (adjustments of 0.5 on
M2, 0.4 on M3, 0.3 on M4 to M6 and 0.2 on M7). Hold repair before routing
works with a margin of -1 ps, so that it pads no end that meets hold
narrowly. A clock gate more than 30 um from its tree driver
is fed through a buffer beside it, so that the long stretch is a trunk net
on the clock layers. Every repair from placement on may spend 20% of area
for each 1% of the period that it gains. About 40% of the core is free, and
at the default price the routed repair of run route-23 stopped with paths
still failing.

After detailed routing a timing ECO stage works on the routed database with
wires extracted by OpenRCX, with the kit's rules and the platform's via
resistances, as sign-off extracts them. The layout tool's own extraction
had read a ring input 14 ps faster than sign-off. The stage takes out hold buffers on setup-failing paths where the
hold slack at the path's end covers their delay at the fast corner, gives
each repeater or logic gate on a failing path whose routed output slew
passes 60 ps the next size of its own function and threshold voltage, and
repairs setup, hold and slew. It also brings each early port register leaf of the clock tree
back to the mean arrival with a delay buffer (section 9.1). A macro whose
inputs miss the setup margin while its outputs have more slack gets a delay
buffer ahead of its clock pin. A further one follows only while the last
one raised the inputs, left the outputs at least the inputs' slack and kept
the inputs' hold margin. A buffer that fails this test stays, and the
repair that follows makes up what it cost, because taking such buffers out
left -0.6 ps of setup slack in run route-21. The margins of
10 ps for setup and 1 ps for hold leave room for what still differs from
sign-off's timing, and input ports are held to 6 ps of hold, because sign-off reads
them a few picoseconds worse. Slew is repaired with the scan enable's case
analysis lifted, because sign-off checks slew on nets held constant too.
Only the nets whose cells changed are routed again. The stage runs in five
rounds, each on the extraction of the one before, and reads the
constraints again after each extraction so that the port budgets start
from the same register as sign-off's. In run route-25 the stage took the routed
setup slack at SS from -143.2 to +2.3 ps, with +5.8 ps of hold at FF in both
modes, and added 68 macro clock buffers, of which 43 passed their test.

10. Verification
================

10.1 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
Adamite-CA interface datasheet, with a reference model of the slice and a
model of the home and the three peers. Each run ends with a pass or fail
line. The runs are listed below.

===============  ==================================================================
Run              Covers
===============  ==================================================================
``latency``      The three latency bounds, worst over uncontended ring hits to
                 lines in E, M, F and S and snoops to lines in every state, with
                 the design's figures checked exactly, and a hit behind a read
                 parked on its line's miss, which must answer within 40 cycles
``workload``     Sustained clean-victim ``RD`` misses, miss bandwidth and power
                 activity
``conflict``     Snoops against a ring miss at each relative cycle, snoops to a
                 modified victim at each offset, ``force_ack``, upgrade of an S
                 line against SnpInvOwn, snoops from four cycles before to eight
                 after a fill's data, every entry answering each kind of
                 Cmp_Fwd, a second peer's snoop about the home's Cmp to an
                 AckCnflt at every entry, replacement history compared across
                 four sets, 13 ownership misses to one set
``errors``       Single and double tag and data errors by injection, every bit
                 of every way's tag word stuck in turn, a double error in each
                 way, tags of mostly ones, counters read back
``replacement``  Every victim predicted from the replacement rules in six sets,
                 three misses in flight in one set, and a ``WB`` upgrade of an F
                 line waiting for an entry while a peer's snoop reads the line
``reset``        Reset alone with a request waiting for initialization to end,
                 credit pulses during reset, resets in mid-traffic with a
                 half-sent line and credits held, and a reset that cuts a data
                 message to the block, with the link partner and the home
                 following the rules of section 6.6, rule 9
``stress``       Misses held with no snoop credit, a hit with three snoops
                 queued and no snoop credit, then back-pressure and zero
                 credits on every class for long spells
``config``       Every register, reserved request codes, ``STATUS`` with a miss
                 in flight, and writes in mid-traffic
``wbvictim``     Misses with modified victims, rate reported
``random``       Random traffic from the cores and the peers, seeds 1 to 3
===============  ==================================================================

10.2 Protocol models
--------------------

Two Murphi models are checked before the RTL of their units. The message
model has two requesting slices, one home and one address, with the cores'
``RD``, ``RD_OWN`` and ``WB`` requests and clean and modified evictions at
each slice, and every message that a state does not expect counts as an
error. The pipeline model steps the lookup pipeline of release 1.1 cycle by
cycle, in which a lookup may start in every cycle from any source. It holds
the tag and replacement tables, the tracker, the fill queue, the ring
request queue with its retry places and the snoop queue with its hold
slots, and has only the stalls and cancellations of section 5.3. Both check
ownership, data, order and freedom from deadlock. ``make model`` runs them
outside CI, with 4 threads and a limit of 300 seconds each. Each
counterexample is written up as a test case for the testbench, and the
findings of release 1.0 are listed in section 11. The results of ``make
model`` at a289c5b, with 4 threads, are given below. The whole target took
3 minutes 16 seconds with the compiles.

========  =========================================  ==========  ===========  =====  ==========================
Model     Size                                       States      Rules fired  Time   Result
========  =========================================  ==========  ===========  =====  ==========================
Message   2 slices, 1 home, 1 line, 3 data values    200,979     573,713      3 s    Passes, findings F1 to F8
Pipeline  3 sets of 1 way, 4 lines, 2 entries and    17,362,109  32,563,057   161 s  Passes with the fix of Q4,
          the spare, 1 fill slot, 3 hold slots, 2                                    findings Q1 to Q4
          retry places, 3 requests a run (4 snoops
          without ring requests), 2 tag errors
========  =========================================  ==========  ===========  =====  ==========================

The message model checks that the line has a single owner, that every copy
holds the latest written value, that modified data is never lost and that
every request completes. The pipeline model checks that no tag write is
lost, that no replacement read meets a write of its word, that a snoop
behind a miss or a modified victim finds its entry, that a snoop on a line
waiting for its fill is held, that every RspCnflt is acknowledged, that no
way is allocated twice and that a replay cannot loop. For release 1.1 it
also checks that the snoops in flight and held always have different sets,
that a snoop that does not proceed finds a free hold slot, that a cancelled
lookup has no effect, that no snoop or ring request is lost or answered
twice, and that snoops and ring requests to one line keep their order. It
checks progress by its deadlock search and by a bound of 20 cycles, within
which a request must be answered, an entry ended or a fill written once the
link has delivered every message. It fails if one of the cases that release
1.1 makes possible is never reached: snoops in A1, A2 and A3 at once, a
snoop that fails at A2 with younger snoops in flight, the ring's second
request behind a head that stays, parks, replays or allocates, two snoops
that need the spare entry in consecutive cycles, and all three hold slots
full. With two hold slots it fails, so three are needed as well as enough.
With 4 requests in every run it explored 64.1 million states without an
error before a limit of 600 seconds stopped it, which is not a pass, so
that size is not run by ``make model``.

The pipeline model found that the rules of release 1.1 can stop the
pipeline (finding Q4). A ring head that finds a correctable tag error waits
for its replay, section 5.4 holds the ring head back while a retry place is
due, and rule 7 holds the place back while the replay is pending. A place
that falls due between the head's start and its replay therefore waits for
the replay, and the replay for the place. With the 15-cycle retry delay
this happens when the head starts 11 to 14 cycles after the place's
attempt, and snoops stop with the rest. The Adamite-CA protocol models,
section 5.1, give the trace. The smallest fix lets the head's replay start
while a retry place is due, and the place then follows the replay, as rule
7 requires. The model runs with this fix, which rule 7 and section 5.4 do
not state yet.

Writing the pipeline model required the readings below.

* A lookup's outcome at A2 takes effect at the A3 edge, so the arbiter does
  not see it in that A2 cycle. The ring source therefore starts the second
  request before it knows whether the head stays, and a lookup that starts
  in the A2 cycle of a lookup with a tag error is not held back by its
  replay.
* The tracker and retry-place match is registered at A2 from the tables of
  the A1 cycle, and the decision at A3 uses the free entries and locks of
  the A2 cycle.
* A snoop from a hold slot frees the slot when it starts. A held snoop
  waits only for the fill or state update of its own line.
* A snoop writeback takes the spare entry only.
* Ring lookups that proceed and fills write the replacement word from their
  A3 register, and snoops, state updates and error rewrites leave it.
* The entry condition of rule 4 applies to the head alone and counts each
  ring lookup in A1 or A2 as one claim.

The models leave out the following. The testbench's runs cover the reset,
credits, flit timing and configuration requests, and its ``conflict`` and
``random`` runs put three requesters on one line.

* Both models leave out a reset of one slice, credits, flit timing and
  configuration requests.
* The message model has one line and two requesting sockets, so it leaves
  out races among three sockets, such as design review case V1 and those
  that rule 1 and the Cmp_FwdInvItoE answer of rule 8 (section 6.6) guard
  against. Waits that one line's traffic causes for another through
  shared queues, credits or entries are left out too.
* The pipeline model leaves out ``WB`` requests, with the write-data queue
  and the ``WB`` cases of rule 10, snoop kinds other than SnpInvOwn and
  SnpInvItoE, ``force_ack`` without a conflict, the reservations of rule 8,
  the data readers of rule 9, the replacement values, uncorrectable errors
  and the bound on snoops ahead of the ring head. It has one way per set, at
  most 3 requests in a run (4 snoops in a run without ring requests) and at
  most 2 tag errors. It offers a retry place 3 cycles after its attempt,
  where the design waits 15. State updates of other entries beside the
  replay of a state update need 4 requests and are not reached.

10.3 Latency counting
---------------------

Latency is counted from the edge at which the testbench samples the
request's transfer to the edge at which it samples the first valid beat,
response or flit. A registered input feeding a registered output directly
counts 2.

10.4 Checks of the project
--------------------------

The project's own checks cover what the sign-off command does not.

* A scan shift simulation flushes a pattern through every chain.
* A short four-state simulation shows no unknown on any control output after
  reset.
* The share of SLVT cells is held to 35%.
* The floorplan check holds the placed design to the utilization, keep-outs,
  pin sides, macro orientation, scan chains and routing layers of section 8.
* The clock check holds the arrival spread at the registers of each
  interface to 30 ps around its mean.

Each of these checks must be seen to fail once on a bad input, and a check
that cannot run counts as failed.

10.5 Figures
------------

The figures are filled from the runs as the design closes, and each
measured figure names the run that gave it. The testbench's runs were made
at 979a848, on the RTL as frozen at c24faaa, with the default of 8 tracker
entries, and all 12 runs passed. The throughput and contended figures come
from run bench-1 at feae100 and the ratios by size from run sizes-1.
Layout runs are described in ``runs/``. The layout figures are those of
run route-25, the release 1.3 layout at 5d9d94b with 8 entries. The
modified-victim rate is bound by the entries, because each such miss holds
two, and not by the link. Every timing figure rests on the typical-only
macro views and is an estimate, and those before detailed routing also
rest on wire estimates of placement or global route.

==========================  ============  ======  ==================================================
Figure                      Bound         Design  Measured
==========================  ============  ======  ==================================================
Ring hit latency            8 cycles      7       7 (``latency``)
Snoop response latency      7 cycles      6       6 (``latency``)
Snoop data latency          9 cycles      8       8 (``latency``)
Miss bandwidth ratio        0.94 or more  0.941   0.945, 900 lines in 15,234 cycles at 8 entries
                                                  (``workload``)
Modified-victim miss rate   reported      0.167   0.052, 350 lines in 6,773 cycles (``wbvictim``)
Miss ratio at 16, 32, 40    0.94 or more          0.946, 0.800 and 0.640 (``make miss-sizes``, run
entries                                           sizes-1)
Ring read-data interval     2 cycles      3       3.00 cycles per line (``latency``, run bench-1)
Lookup interval             1 cycle       3       3.00 cycles per snoop lookup (``latency``, run
                                                  bench-1)
Contended snoop, P = R      9 and 11      9, 11   9 and 11 cycles (``latency``, run bench-1)
Synthesized cells           110,000               77,029 at 5d9d94b (run route-25)
Cells in layout             170,000       85,000  111,809 routed (run route-25)
SLVT share                  35%                   16.0% of the routed layout, 17,845 of 111,809
                                                  cells (run route-25)
Setup slack, SS, ``func``   0 ps                  +2.3 ps in the flow after the timing ECO (run
                                                  route-25)
Hold slack, FF, ``func``    0 ps                  +5.8 ps in the flow (run route-25)
Hold slack, ``shift``       0 ps                  +5.8 ps in the flow (run route-25)
Port register spread        30 ps                 14.2 ps at SS at the link's registers and
                                                  10.7 ps at FF at the stations' (run
                                                  route-25)
Insertion delay             reported              348.1 ps at SS, 221.7 ps at FF (run route-25)
Global route overflow       0                     None against the real capacity, 2,189 tracks
                                                  over the adjusted capacity on 1,860 gcell
                                                  edges, all with free tracks (run route-25)
Router DRC markers          0                     0 (run route-25)
Static IR drop per rail     2%                    1.39% VDD, 1.41% VSS in sign-off on the
                                                  routed layout of route-25 with the workload's
                                                  activity (run signoff-7); 1.43% and 1.66% in
                                                  the flow's check (run route-25)
Scan chain length                                 723 to 724 flip-flops in 32 chains, 23,156 in
                                                  all (run route-25)
==========================  ============  ======  ==================================================

The run cts-1b was made on the way-tile field, before the half-line field
of section 8.2. The sign-off run signoff-7 built route-25's layout in a clean clone
and passed every group, with +2.2 ps of setup at SS and +5.8 ps of hold at
FF in both modes. The release 1.2 layout route-24 passed every check in run
signoff-6. The release 1.1 layout route-20 passed every
check in run signoff-5 and the release bars in run release-3, and the
release 1.0 layout route-8 passed every check in run signoff-4.
Placement repeats exactly for the same inputs, but any change of an input
draws another placement, which moved the routed slack before the ECO from
-54.0 ps (run route-5) to -188.7 ps (run route-6) on the same netlist.

11. Decisions
=============

The reviews of the plan and of the later changes, the models and the
derivations of this document forced the decisions below. The Adamite-CA
design review gives the failing case of each finding: the reviews (R, S and
V), the message model (F), the pipeline model (Q), simulation (B) and
synthesis and layout (G). D marks a choice that the message model's writer
had to make.

=============================================  ===============  ==========================
Decision                                       Forced by        Where
=============================================  ===============  ==========================
Tag write in its own arbiter slot              R1               Section 5.3, rule 2
``force_ack`` on the completion                R2               Interface datasheet, 6.5
Writeback entry answers RspIWb                 R3               Section 6.4
Allocation at A3, snoop held by the interlock  R4               Section 5.3, rules 1 and 3
Snoop enters the pipeline at S1                R5               Section 5.2
Tag initialization after reset                 R6               Section 2.4
Partners reset with the block                  R7               Section 2.3
Replay compares corrected words                R8               Section 7.1
Bandwidth measured on clean victims            R9               Section 6.5
Early release and fill queue                   R10              Sections 6.2 and 6.3
Default of 8 entries                           R11              Section 1.2
Port registers within 30 ps of the mean        R12              Section 9.1
Conflicting snoop invalidates the copy         R13, F5          Section 6.2
Snoop held on a fill-queue match               S1               Section 5.3, rule 5
Snoop waits for the miss to pass A3            S2               Section 5.3, rules 1 and 3
Victim lock until the fill                     S3               Section 5.3, rule 6
Same-set interlock instead of a bypass         S4               Section 5.3, rule 1
WbMtoI before any RspIWb                       S5               Section 6.4
Old transactions drained before credits        S6               Section 2.3
Fill writes its tag in its own start cycle     Bandwidth bound  Section 6.5
Home accepts WbIData before WbMtoI             F1               Section 6.6, rule 2
SnpInvItoE on M writes the line back           F2               Section 6.4
Home waits for the conflicting socket          F3               Section 6.6, rules 7 and 8
Cmp_Fwd answers add to snoop responses         F4               Section 6.6, rule 3
Forwarded-to request served first              F6               Section 6.6, rule 1
Victim lock until the entry ends               F7               Section 5.3, rule 6
AckCnflt again after a late snoop              F8, V1           Section 6.2
Cmp_Fwd acted on after the own fill            D1               Section 6.2
No other source starts before a replay         Q1, S4           Section 5.3, rule 7
Entry kept while a snoop matches it            Q2, V6           Section 6.2
Snoop held until a Cmp_Fwd update              Q3               Section 5.3, rule 5
Later Cmp_Fwd answered from the state left     V1               Section 6.2
Home settles RspCnflt with the next AckCnflt   V1, V5           Section 6.6, rule 7
RspCnflt sent before the AckCnflt it causes    B5               Section 6.2
Extra entry for a snoop writeback              V2               Section 6.4
Data readers two cycles apart                  V3               Section 5.3, rule 9
Fill counts ring reads in A1 and A2            V4               Section 5.3, rule 8
Held snoop gets RspCnflt while entry lives     V5               Section 5.3, rule 5
Miss bound of 0.25, at most 34 entries         V7               Section 6.5
Two retry places for ring reads                V8               Section 5.3, rule 4
Ring hits one every three cycles (open)        V9               Section 5.4
Snoops held after eight ahead of the ring      V10              Section 5.4
Same-set snoop latency counted as contended    V11              Interface datasheet, 6.8
Home closes a reset slice's transactions       V12              Section 6.6, rule 9
Reset acted on at the partner's notice         V17              Section 6.6, rule 9
One replay pending at a time                   V13              Section 5.3, rule 7
A replay is not held by a fill                 V14              Section 5.3, rule 7
Core sized from the synthesized netlist        V15              Section 8.1
Block's IR drop share 2%, top level's 1%       V16              Section 9.3
Data field organized by half lines             G1               Section 8.2
=============================================  ===============  ==========================
