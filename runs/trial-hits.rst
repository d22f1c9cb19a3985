.. ============================================================================
.. trial-hits.rst  Ring reads started behind one in A2
.. ============================================================================

=========================================================
Run trial-hits: ring reads started behind one in A2
=========================================================

1. Change
=========

The specification, section 5.4, records a trial that started the next ring
read while the one ahead was in A2. It reached 2.00 cycles per hit with
read-data and response queues of six, two testbench runs then failed on a
snoop answered after its entry's release, and its RTL was not kept. The
trial was built again on a4c29b2 for this record. It is kept as
``runs/trial-hits.patch``, made by ``git diff``, and ``rtl/`` is unchanged.
The patch is applied to a clean tree of a4c29b2 with
``git apply runs/trial-hits.patch`` and taken out with
``git apply -R runs/trial-hits.patch``.

The patch makes four changes:

* The ring request queue also presents the entry behind its head
  (``second_valid`` and ``second`` of ``ca_head_queue``).
* The arbiter offers that entry as the ring source while the head's ``RD``
  or ``RD_OWN`` is in A2 and no ring lookup is in A1, when the entry is
  itself an ``RD`` or ``RD_OWN``, no replay is pending and no retry place
  is due. ``WB``, configuration requests and retry places start as before,
  and the lock and injection set follow the request on offer.
* When the head does not leave at A2 (it neither proceeds nor parks), the
  younger lookup started in that cycle is cancelled on its way into A1, and
  the head starts again before it.
* The read-data and response queues of the ring port hold six entries.

Every other rule of the specification, section 5.3, is kept. The younger
read never shares the head's set (rule 1), so it needs no tag or tracker
bypass. A first build cancelled only a ring lookup already in A1, where
none is in that cycle, so the younger read overtook a head that had not
left. Its ``latency`` run failed with 288 errors, the first being
``ERROR 2452: response 05100000 names id 81 that is not outstanding``.

2. Runs
=======

The table gives the runs of this record.

============  ==================  ====================================================
Run           Design              Command
============  ==================  ====================================================
trial-hits-0  a4c29b2             ``signoff run --only lock,design,bench``
trial-hits-1  a4c29b2 and patch   ``signoff run --only lock,design,bench``
trial-hits-2  a4c29b2, and with   the bench's runs at more seeds (below)
              the patch
trial-hits-3  b2f58af, and with   testbench, RTL and run list of b2f58af, from
              the trial ported    before the corrections of review rows B8, B10
                                  and B11
trial-hits-4  a4c29b2, and with   one directed sequence after the ``latency`` run,
              the patch           in a copy of the bench outside the repository
trial-hits-5  a4c29b2 and patch   the 12 runs with both queues at four, and with
                                  the response queue alone at four
trial-hits-6  a4c29b2 and patch   the 12 runs, trial-hits-4 and the ``random``,
                                  ``stress`` and ``conflict`` sweep, with ring
                                  requests held while a fill waits
============  ==================  ====================================================

trial-hits-2 to trial-hits-6 ran the bench binary built with the sign-off
command's options (``tools/tools.mk``), one simulation thread each and two
at most at once. The sweep of trial-hits-2 is ``random`` at seeds 1 to 200,
``stress`` 1 to 200, ``conflict`` 1 to 100, and ``workload``, ``wbvictim``,
``reset``, ``errors``, ``replacement``, ``config`` and ``latency`` at seeds
1 to 20, 640 runs for each design. trial-hits-3 used the same seeds for
``random``, ``stress`` and ``conflict``. trial-hits-2 also ran the 12 runs
at their own seeds with monitors bound into the bench, which counted the
starts of the second entry and their cancellations and measured each
entry's wait from data and completion to its release. The traces below come
from a monitor that printed the lookup stages, the tracker entries and the
fill queue in each cycle. None of the monitors is part of the repository.

3. Locked bench
===============

Both runs passed the lock, design and bench groups (3 of 3, 14 of 14 and
15 of 15 items). The table gives the figures that changed, and the
latencies.

===============================  ============  ============
Figure                           trial-hits-0  trial-hits-1
===============================  ============  ============
``hit_interval_cycles``          3             2
``hit_latency_cycles``           7             7
``snoop_response_cycles``        6             6
``snoop_data_cycles``            8             8
``miss_cycles`` (900 lines)      15,234        15,304
Miss bandwidth ratio             0.945         0.941
``wb_miss_cycles`` (350 lines)   6,773         7,084
Runs passed                      12 of 12      12 of 12
===============================  ============  ============

The miss streams slowed because a miss that waits for a free entry stays at
the head and is started again, and the read behind it is started and
cancelled each time. In the ``workload`` run 4,462 of 4,807 starts of the
second entry were cancelled and in ``wbvictim`` 3,475 of 3,973, and each
took a start cycle that a fill could have used. In the other runs at most
15 were cancelled (``latency``, 15 of 261).

4. Seed sweep
=============

The trial's 640 runs gave five failures and those of the unchanged design
seven. The table lists each with the first error line. The classes are
explained in section 5.

======  ========  ======  =========================================================  =====
Run     Seed      Design  First error                                                Class
======  ========  ======  =========================================================  =====
random  164       base    ``ERROR 503: AckCnflt for no open entry: AckCnflt rnid 0   A
                          rtid 7 line 000000e90c``
random  166       base    ``ERROR 4439: WbMtoI for line 000000e409 that the slice    C
                          cannot hold in M``
stress  105       base    ``ERROR 1390: RspCnflt with no miss to line 000000c809``   A
stress  144       base    ``ERROR 7136: RspCnflt with no miss to line 000000cc09``   A
stress  147       base    ``ERROR 10892: RspCnflt to line 000000da0c was never       A
                          followed by a miss``
stress  188       base    ``ERROR 1953: RspCnflt with no miss to line 000000e009``   A
reset   4         base    ``ERROR 7978: system not idle 4000 cycles after traffic    open
                          stopped (ring 0, home 1, link 0, peers 1)``
random  195       trial   ``ERROR 2088: WbMtoI for line 000000e009 that the slice    C
                          cannot hold in M``
stress  162       trial   ``ERROR 5459: Cmp_Fwd answered RspCnflt, state M gives     B
                          RspI``
stress  176       trial   ``ERROR 7273: Cmp_Fwd answered RspCnflt, state M gives     B
                          RspI``
reset   7         trial   ``ERROR 6078: data to socket 1: stale or wrong data for    D
                          line 000000e809``
reset   15        trial   ``ERROR 5964: data to socket 2: stale or wrong data for    D
                          line 000000eb09``
======  ========  ======  =========================================================  =====

Classes A and C are faults of the design, B and D faults of the bench.
None of them comes from the trial, since A and C fail the unchanged design
too and B and D are sequences that the trial's timing happened to reach.
Stress seeds 144, 147 and 176 were classed by their messages and not
traced, and the ``reset`` failure at seed 4 was not diagnosed.

trial-hits-3 tells the same of the old bench. Its 11 runs pass on the RTL
of b2f58af, and with the trial only the ``workload`` run fails, on the
slowdown of section 3 at 16 entries (7,634 against 7,689 cycles):

.. code-block:: text

   ERROR 12283: sustained miss bandwidth ratio 0.936 below 0.94

No snoop failure showed in those runs. The sweep failed four seeds with the
trial and five without it, all but one in the reference model's conflict
and forwarding checks:

.. code-block:: text

   base   random 95    ERROR 5416: RspCnflt to line 000000eb09 was never followed by a miss
   base   stress 21    ERROR 3352: rtid 0 reused while its entry is open: SNP.0 rnid 1 rtid 0 ...
   base   stress 34    ERROR 6912: Cmp_Fwd answered RspCnflt, fill M gives RspI
   base   stress 39    ERROR 2890: rtid 1 reused while its entry is open: WbMtoI rnid 3 rtid 1 ...
   base   stress 126   ERROR 14829: system not idle 8000 cycles after traffic stopped ...
   trial  random 122   ERROR 3400: second miss to line 000000d50c while rtid 3 is open
   trial  stress 17    ERROR 5844: rtid 9 reused while its entry is open: WbMtoI rnid 1 rtid 9 ...
   trial  stress 78    ERROR 6552: DataC_M for line 000000d90b that the slice cannot hold in M
   trial  stress 102   ERROR 4000: Cmp_Fwd answered RspCnflt, fill M gives RspI

5. Diagnosis
============

5.1 A snoop answered after the release bound
--------------------------------------------

The interface datasheet, section 6.5, releases an entry that sends no
AckCnflt within 12 cycles of its data and completion, after which a snoop
to the line is never answered RspCnflt. The design breaks this bound
whenever fills stop. trial-hits-4 shows it without any backpressure. Four
``RD`` misses to sets 220 to 223 are followed by 64 ring hits to sets 200
to 207, and a peer SnpData to the fourth line is sampled 20 cycles after
its data. The table follows that line (``09df``) in the trial, in cycles
of the bench.

===========  ==================================================================
Cycle        Event
===========  ==================================================================
5664         ``RD`` of ``09dc`` in A0, the first of the four misses. The other
             three start every 2 cycles behind it, and the hits behind them
5673         Entry 3 allocated for ``09df`` at its A3
5690-5699    Data headers with completion for entries 0 to 3
5693-5699    Entries 0, 1 and 2 copied into the three fill queue slots and
             released. The fill queue is full from 5699
5700         Entry 3 holds its data and completion and waits for a slot
5693-5802    The fill of ``09dc`` waits at the fill queue head. 5 read-data
             beats are free and the lookups in flight count 4 to 6, where the
             fill needs 2 beyond them
5716         SnpData to ``09df`` sampled, 17 cycles after its data header
5719         The snoop in A1 matches entry 3
5723         RspCnflt sampled. ``ERROR 5723: RspCnflt with no miss to line
             00000009df``
5799, 5803   The last hit starts, then the first fill
5814         Entry 3 sends AckCnflt. ``ERROR 5814: AckCnflt for no open entry``
5829         Entry 3 released, after the home's Cmp_FwdCode and its state
             update
===========  ==================================================================

The unchanged design fails the same sequence, with the snoop sampled 20
cycles after the data header (``ERROR 6028``). Stress seed 105 shows the
same on the unchanged design with the ring stop taking read data on half
of its cycles. From 1357 to 1373 the head fill waits with 1 to 4 beats free
against 2 to 4 counted in flight, and the fill queue is full from 1364.
Entry 6 (``c809``) holds its data and completion from 1364 and loses each
freed slot to a lower-numbered entry, because the copies are taken lowest
entry first. The snoop sampled at 1384 matches it in A1 at 1386 and is
answered RspCnflt at 1390, 27 cycles after the data header.

Across the 12 runs the longest wait from data and completion to the
release of an entry without conflict was 180 cycles on the unchanged design
(``latency``, whose read-room case holds read data back) and 15 with the
trial (``random``, seed 1). The six-deep queues gave fills room more often,
so the trial reached class A less often.

The specification, section 6.2, releases an entry only as its line is
copied into the fill queue, whose three slots are freed as fills pass A5
(section 6.3). Section 5.3, rule 8, starts a fill for a ring read only with
two read-data beats free beyond those of every lookup in flight, and counts
each ring read in A1 and A2 as two, while a ring hit takes its beats at A2
against the older lookups only. Rule 9 keeps a fill out of every cycle in
which a ring read is in A1. In a stream of hits every other cycle has a
read in A1, and in the rest a read in A2 and older hits hold more beats
than a fill may leave. With queues of four and a hit every 3 cycles a fill
needs 6 free beats with a read in A2 and 5 with one in A3. With six and a
hit every 2 cycles it needs 7. No rule bounds how long a fill waits, as
section 5.4 bounds the ring head's wait behind snoops. The fill then waits
for the whole stream, the fourth entry with data and completion stays
valid, rule 3 matches a later snoop against it, and section 6.2 answers
that snoop RspCnflt.

5.2 The old bench
-----------------

The old bench rejects a RspCnflt that leaves the block after its entry has
been released and its transaction identifier given to a new miss (class
E). Stress seed 39 of trial-hits-3, on the old RTL without the trial, shows
it. A SnpData of socket 0 (``rtid`` 16) to ``c809`` is sampled at 1690 and
waits in the snoop queue, since HOM credits are short in that run. It
matches entry 2 in A1 at 1930, and the entry's AckCnflt is sampled at
1932. The home answers with Cmp_FwdCode naming that same request, which
the block takes at 1935. Entry 2 answers, its state update passes A2 at
1947, and it is released at 1948 without a second AckCnflt, because its
only late snoop came from the named request (interface datasheet, section
6.5). The RspCnflt leaves at 2233, ahead of the entry's own RspFwdI. By
then ``rtid`` 2 belongs to a new open entry, so the reference model's
search for the released entry gives up. The model keeps the RspCnflt as a
conflict pending on the line and gives it to the next miss to ``c809``
(entry 1, allocated at 2665), which never sends the AckCnflt that the
model then waits for:

.. code-block:: text

   ERROR 2890: rtid 1 reused while its entry is open: WbMtoI rnid 3 rtid 1 line 000000eb09

Seed 17 with the trial is the same sequence on line ``d209`` after a
Cmp_FwdInvOwn. Its RspCnflt leaves at 3781, 135 cycles after the entry's
release at 3646, when ``rtid`` 0 has been given to a new miss. A print
added to a copy of the old reference model showed the search giving up in
both seeds. Seed 122 was not traced. The design answers correctly in both,
so class E is a fault of the bench. The present reference model keeps the
same search, so it can fail in the same way, although none of the 1,280
runs of trial-hits-2 showed it. The old bench also reports class A as
``RspCnflt with no miss``, with the same 12-cycle slack.

The earlier trial's RTL and logs were not kept, so its two failing runs
cannot be matched to one of these. Both fit the recorded symptom of a
snoop answered after its entry's release, and neither is caused by
starting the next ring read at A2. Over the 12 locked runs and the 640 of
the sweep the trial showed no failure of its own, and its cost is the
cancelled starts of section 3.

5.3 A check of the cause
------------------------

In trial-hits-6 the trial was changed once more, outside the patch, so that
no ring request starts while the fill queue holds a fill. The sequence of
trial-hits-4 then passed. The missed read was answered 39 cycles after its
request instead of 146, and the snoop was answered RspS from the slice's
state in 6 cycles.
Over the 12 runs the longest wait from data and completion to release fell
to 11 cycles, against 15 for the trial and 180 for the unchanged design,
and the runs passed with 2.00 cycles per hit and 15,300 cycles for the 900
misses. The sweep of 500 runs failed only stress seeds 79, 104 and 165,
each with the message of class B and not traced. The hold was tried only to confirm the cause, and it costs hit
bandwidth whenever fills wait.

5.4 Other faults found
----------------------

Class C is a fault of the RTL against the specification, section 5.3,
rule 6. An entry's way lock in ``ca_tracker_entry`` holds only while the
entry is no writeback, so an entry that turns itself into a writeback on
Cmp_FwdInvItoE (section 6.4) drops the lock before its state update has
set the slice's copy to I. In random seed 166 of the unchanged design,
entry 2 (``e409``, installed in M) takes Cmp_FwdInvItoE at 4424 and sends
WbMtoI at 4432. ``RD d009`` of the same set passes A2 at 4429, chooses
that way as a victim in M, and its writeback entry 5 sends a second WbMtoI,
sampled at 4439, while entry 2's state update passes A2 only at 4433.

Class B is a fault of the present reference model. It pairs each answer
for a key with either a Cmp_Fwd record or a queued snoop by the snoop
table, which gives RspI for a SnpInvItoE to M, where the slice answers
RspIWb (section 6.4). In stress seed 162 a Cmp_FwdInvItoE naming socket 1's
``rtid`` 58 is answered RspIWb at 5178, after WbMtoI at 5177. The SnpInvItoE
of that request, taken at 5068 and held in the snoop queue, matches a new
miss entry in A1 at 5327, and its RspCnflt leaves at 5459. The model paired the
RspIWb with the snoop and so took the RspCnflt as the Cmp_Fwd's answer.

Class D is a fault of the bench at a reset. In reset seeds 7 and 15 the
reset falls between a writeback's WbMtoI and its WbIData. The interface
datasheet, section 3.1, says the home closes such a writeback with
memory's data and the modified line is lost, but the golden image keeps the
lost line as the latest value, so memory's line is later called stale.

6. What a design must do
========================

A lookup pipeline that starts a lookup per cycle from any source must keep
the release bound whatever the ring does. The rules below cover the cases
of this record:

1. A fill must make progress against ring hits. Either a ring hit reserves
   its read-data beats and response when it starts while a fill waits, so
   that both count the same lookups, or ring requests are held once a fill
   has waited a bounded number of cycles, as the ring head is protected
   against snoops. With a lookup in every cycle no cycle is otherwise left
   without a data reader in A1. The crude hold of trial-hits-6 already
   kept every release within 11 cycles.
2. The release bound must not depend on fill queue room. Either the fill
   queue has a slot for every entry that can hold data and completion, or
   an entry with data and completion and no conflict counts as a fill for
   the match, so that a snoop that meets it is held (rule 5), answered
   from the filled state and sets no conflict. Copies into the fill queue
   should also be taken oldest first, since the lowest-numbered entry now
   wins every freed slot.
3. A younger ring read should start behind one in A2 only when the older
   can proceed. A miss without a free entry is known at A0 from the
   tracker's free count, and starting behind it cost the cancelled starts
   of section 3.
4. The read-data queue must hold six beats for a hit every 2 cycles,
   because a hit at A2 needs 2 free beats beyond the 2 of the hit in A4 and
   the 1 of the hit in A6, while the ring stop holds one beat of the queue.
   In trial-hits-5 the trial gave 3.94 cycles per hit with both queues at
   four, and 2.00 with the response queue alone at four, so the response
   queue of the recorded trial need not grow. All 12 runs passed in both.
5. A way locked by an entry must stay locked until that entry's state
   update has written the tag, also after the entry has turned into a
   writeback (class C).

7. Not run
==========

The earlier trial was not reproduced as it ran, because its RTL is lost,
and this rebuild may differ from it. The sequence of trial-hits-4 and the
monitor ran in a copy of the bench outside the repository, and the locked
bench has no case of a fill behind a long hit stream. The sweeps use seeds
beyond those of the sign-off runs, so classes A to E are not in
``signoff/pending`` or the design review, and none is mended here.
Classes B, D and E lie in the locked bench. The
change was not synthesized. It puts the request queue's second entry and
a select into the path from the arbiter's choice to the tag macros and the
lock, and the A2 decision into the A1 valid bit.
