..
   ============================================================================
   design_review.rst  Findings of the design reviews and their tests
   ============================================================================

=========================
Adamite-CA design review
=========================

1. Plan review
==============

The plan was reviewed before design work against the requirements alone. The
review worked concrete cases through the plan in ordinary operation, at
limits, errors and mode changes, and against its budgets. Every finding is
listed below with its failing case, its severity, the fix now in the
Adamite-CA specification (or the reason for none) and the test or run that
covers it. Runs named in the last column in code type are runs of the
testbench. The two models are the message and pipeline models of the
specification, section 10.2, and a case file is a directed case description
in ``tests/cases``, which is not itself a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - A snoop invalidates way 5 of set s at A2. The next lookup, to any set,
       reads all 12 single-port tag macros at the same edge, so the write or
       the read is lost.
     - high
     - A tag write takes its own arbiter slot, in which no lookup reads the
       tags. A fill reads no tags and writes its tag word in its own start
       cycle.
     - Pipeline model (no lost tag write). ``random`` and ``stress`` runs,
       whose peer snoops invalidate lines between ring lookups.
   * - R2
     - A peer's snoop reaches the slice before the slice allocates its own
       entry for the line, so it gets RspI. The home orders the slice's
       request first, the slice completes without having seen a conflict,
       and the home has no way to make it forward the line to the peer.
     - high
     - Cmp and the combined data header carry a force-acknowledge flag. An
       entry sends AckCnflt when a snoop matched it or when the flag is set.
     - Message model. ``conflict`` run, force-acknowledge case.
   * - R3
     - Victim B, in M, is set to I at a miss. A peer's SnpData for B one
       cycle later misses both the tags and the tracker and is answered RspI
       before WbMtoI leaves, so the peer takes stale data from memory.
     - high
     - The writeback takes its own tracker entry, which holds B's address
       and line until the home's Cmp. A snoop that matches it gets RspIWb.
     - Message model. ``conflict`` run with a snoop to the victim at each
       offset from -3 to 12 cycles.
   * - R4
     - Allocating at A2 does not fit the cycle. Tag access 240 ps, then
       compare, 12-way OR, allocation and enable fan-out (about 11 levels)
       and 290 to 366 um of wire give 750 to 807 ps against 746 ps.
     - high
     - Hit vector and error flags are registered at A2 and the entry is
       allocated at A3. The same-set interlock holds a snoop to the miss's
       set at A0 until the miss has passed A3, so the snoop finds the new
       entry.
     - Pipeline model (snoop behind a miss). ``conflict`` run with a snoop
       at each offset from -4 to 10 cycles of a ring miss. Placed timing
       of the stage in every layout run. Routed timing of the final run
       route-8 and the sign-off command's slack group (run signoff-4, worst
       setup +6.8 ps at SS, at a link input).
   * - R5
     - With the snoop reaching A0 only at S2, the corrected first half
       exists at S8 and is seen at S9, on the bound of 9 with no margin.
     - medium
     - A snoop arriving at an empty snoop queue is written straight into the
       pipeline's input register (S1 is A0). Response at 6, data at 8.
     - ``latency`` run (snoop data figure 8, held to the bound of 9, run
       bench-1).
   * - R6
     - After reset the tag and replacement macros hold random words. About a
       third of the tag words look correctable, and a random state, possibly
       M, is written back.
     - high
     - Every tag and replacement word is written in 256 cycles after each
       reset. The ring stop is not ready and no credit is returned until
       that ends.
     - ``reset`` run, including a request waiting at the end of
       initialization, which must be taken at the first ready edge.
       Four-state reset check.
   * - R7
     - A write's second beat is still valid when the slice is reset and is
       taken as the first beat of the next write. Credits held at reset are
       never returned.
     - high
     - ``rst_n`` also resets the partners' slice-facing sides. Partial lines
       and messages are dropped, and both link sides restart from zero
       credits and grant full depth again.
     - ``reset`` run in mid-traffic with a held second beat, credits held
       and a data message to the block cut by the reset. Interface
       datasheet, section 3.1.
   * - R8
     - A stuck bit in the tag word of way 4, set 9. Every replay reads the
       bad bit again and replays again, so a snoop to that set is never
       answered.
     - high
     - The replay compares the corrected words of its first pass and
       ignores the error flags, so it cannot be sent back again. The error
       is counted once.
     - ``errors`` run with stuck correctable tag bits set through the
       injection registers, under ring reads and a snoop.
   * - R9
     - A miss with a modified victim sends 6 flits, so a stream of them runs
       at most 1/6 line per cycle, below the target of 0.235 at 32 entries.
     - medium
     - The target is measured on clean-victim read misses filled by the
       home, and the link-bound rate of 0.167 for modified victims is
       stated in the specification.
     - ``workload`` run (bandwidth ratio). ``wbvictim`` run reports the
       modified-victim rate.
   * - R10
     - An entry in use for 128 + 9 = 137 cycles gives a ratio of 0.934,
       below 0.94.
     - medium
     - The entry is released when data and completion are captured with no
       conflict pending. Its line waits in a fill queue that the address
       match covers.
     - ``workload`` run (bandwidth ratio).
   * - R11
     - The ceiling of 170,000 cells allows a synthesis of 125,000 cells,
       more than the about 110,000 that the sign-off machine holds.
     - medium
     - None to the ceiling, which is twice the estimate. ``TRACKER_ENTRIES``
       is lowered first. At 32 entries synthesis gave 103,442 cells and
       placement 145,960 (run place-3). At 16 entries placement still gave
       109,197 cells (run place-8b), so the default is 8. The RTL as frozen
       synthesizes to 73,393 cells (synthesis of run route-5 at c24faaa).
     - Synthesis cell counts at 8, 16, 24 and 32 entries in the
       specification, section 1.2.
   * - R12
     - A trunk from the north centre gives up to 350 ps of insertion delay
       at a far station or port register, which the output budgets cannot
       absorb.
     - medium
     - Port budgets count from the mean arrival, so common insertion
       cancels. The tree holds every port register and both stations within
       30 ps of the mean.
     - Clock tree run cts-1b (15 ps at SS and FF, way-tile field). The
       sign-off command's clocks group on route-8 (run signoff-4), with
       every port register within 21.5, 24.2 and 25.6 ps of the mean at SS,
       TT and FF. ``make clock-report`` on every routed layout.
   * - R13
     - An upgrade of a line held in S gets SnpInvOwn from a peer, answers
       RspCnflt and keeps its S copy, while the home orders the peer first.
     - medium
     - A snoop answered RspCnflt invalidates the slice's copy, whatever its
       kind. The message model showed that a downgrade alone still leaves S
       beside the snooper's E (F5).
     - Message model. ``conflict`` run with the upgrade case.

The stage rule of the first plan, six logic levels after a macro access,
was too strict and was replaced by the cycle budget of the specification,
section 2.1. No fault was found in the two sign-off modes.

2. Review of the pipeline and tracker rules
===========================================

The rules that build the plan's pipeline and tracker (the specification,
sections 5 and 6) were reviewed in the same way, and six cases were found.
Each resolution below was checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Resolution
     - Covered by
   * - S1
     - A snoop matches a line that waits in the fill queue and gets
       RspCnflt. Its entry is already released and sends no AckCnflt, and
       the fill then installs the line that the snoop should have changed.
     - high
     - Fixed. The snoop is held at the head of the snoop queue, and the
       fill queue takes priority until that fill has written its tag. The
       snoop is then looked up again and answered from the updated tags. A
       fill-queue match never gives RspCnflt.
     - Pipeline model (fill-queue hold). ``conflict`` run with snoops from
       4 cycles before to 8 after a fill's data and completion.
   * - S2
     - A snoop one cycle behind a miss whose victim is in M does not see the
       victim's writeback entry, which exists only from the miss's A3.
     - high
     - Already handled. The victim is in the miss's set, so the same-set
       interlock holds the snoop at A0 until the miss has passed A3. The
       snoop then matches the writeback entry and is answered RspIWb. The
       compare with the lookup in the A2 register, first proposed for this
       case, is not built, and the pipeline model shows that it is not
       needed.
     - Pipeline model (writeback protection). ``conflict`` run with a
       snoop to the modified victim at each offset.
   * - S3
     - Thirteen misses to one set. The thirteenth chooses a way whose fill
       is still pending, and a line that has become modified is overwritten.
     - high
     - Fixed. The victim way is locked from the miss until its fill is
       written and its entry has ended. A ring read to a set with all 12
       ways locked moves to a retry place and is tried again.
     - Pipeline model (no double allocation). ``conflict`` run with 13
       ownership misses to one set. ``replacement`` run, in which three
       misses in flight in one set must each take the next unlocked way.
   * - S4
     - A replay after a tag error uses a tag word saved on its first pass,
       which another lookup to the set has changed in the meantime.
     - high
     - Fixed, by holding the set still rather than by reading it again.
       The same-set interlock replaces the tag bypass, and one replay is
       pending at a time. Until it starts, no fill, snoop or ring lookup
       starts, so the corrected words that it saved and compares are still
       those of the macros. While a state update's replay is pending, the
       state updates of other entries may still start, and each writes
       only its own line's way. The pipeline model also reads the set again
       at the replay, so it checks the hold and the re-read together.
     - Pipeline model (replay). ``errors`` run, in which twelve reads of
       one set are outstanding together with a stuck tag bit.
   * - S5
     - RspIWb is ambiguous to the home, which cannot tell whether the
       writeback that it announces is still to come or already done.
     - high
     - Fixed. WbMtoI is queued on HOM at the writeback entry's allocation,
       and a SnpInvItoE pushes WbMtoI and RspIWb in that order in one
       cycle, so WbMtoI precedes every RspIWb for its line. The home waits
       for data only while that writeback is open.
     - Message model. ``conflict`` run with snoops to a victim, whose home
       model waits only on an open writeback.
   * - S6
     - After a reset, a response to a request from before the reset reaches
       the new tracker entry that has the same number.
     - high
     - Fixed by an interface rule. The link partner drains the old
       transactions before it grants credits (interface datasheet, section
       3.1), and the testbench's link model drops them. The block does not
       detect a partner that breaks the rule.
     - ``reset`` run with misses in flight, whose link partner discards
       data and completions formed while the slice is in reset or
       initializing. Before that, seed 30 of the run showed this case
       (B10).

3. Review of the later changes
==============================

The changes that followed the second review (retry places, held snoops, the
extra entry, the second AckCnflt and the half-line field among them) were
reviewed against the RTL as built. Seventeen cases were found. Four of them
were already handled by the design, and three are open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Resolution
     - Covered by
   * - V1
     - Three requesters on one line. After its first AckCnflt the entry
       meets a snoop of a third requester and answers RspCnflt. The home
       answers the AckCnflt with a Cmp_Fwd message for the second
       requester, the entry forwards and ends, and the third requester's
       request waits at the home for ever.
     - high
     - Fixed. After any answer the entry sends AckCnflt again when a snoop
       of another request matched it after its last AckCnflt, and answers
       every later Cmp_Fwd message from the state that the first answer
       left, with no data.
     - ``conflict`` run: a third requester's snoop after the first
       AckCnflt, answered by Cmp_FwdInvOwn and by Cmp_FwdInvItoE, with one
       more AckCnflt between the answers and none after (run bench-1). Case
       file ``review/V1.txt``.
   * - V2
     - Every entry holds a miss when a SnpInvItoE finds a line in M. The
       snoop finds no entry for the writeback and waits at the head of the
       snoop queue, and the misses cannot end without the peers' snoops
       queued behind it.
     - high
     - Fixed. Entry ``TRACKER_ENTRIES`` is kept for the writeback of such a
       snoop.
     - ``stress`` run: a SnpInvItoE finds M while all eight entries hold
       misses, and is answered WbMtoI, RspIWb and WbIData through the extra
       entry before any miss ends (run bench-1). Case file
       ``review/V2.txt``.
   * - V3
     - A ring hit and a forwarding snoop read the data array one cycle
       apart, and the single decoder is needed by both.
     - low
     - Already handled. Data readers start at least two cycles apart
       (specification, section 5.3, rule 9).
     - ``latency`` run: a ring hit and a forwarding snoop to one set from
       3 cycles before to 3 after, each line whole and unpoisoned, and the
       forwarded data flits back to back (run bench-1). Case file
       ``review/V3.txt``.
   * - V4
     - A fill for a ring read and a ring hit start close together when the
       read-data queue has room for one line, and one line could be
       overwritten.
     - medium
     - Already handled. A starting fill counts a ring read in A1 or A2 as
       holding two beats and one response.
     - ``stress`` run: a fill's data from 8 cycles before to 8 after a ring
       hit while read data is held back, every line whole and in order (run
       bench-1). Case file ``review/V4.txt``.
   * - V5
     - A snoop meets a line in the fill queue while its entry waits for the
       answer to AckCnflt, and must get RspCnflt, never the filled line.
     - high
     - Already handled in the slice, where the held snoop gets RspCnflt
       while the entry lives. The second AckCnflt that may follow is the fix
       of V1. The home settles each RspCnflt with the next AckCnflt from the
       same socket (specification, section 6.6, rule 7).
     - ``conflict`` run: a snoop from 2 cycles before to 8 after the data
       header of an entry waiting on AckCnflt gets RspCnflt and no data,
       and a second AckCnflt follows (run bench-1). Case file
       ``review/V5.txt``. Pipeline model (fill-queue hold).
   * - V6
     - An entry answered with Cmp_FwdCode meets a snoop within 6 cycles of
       that answer, answers RspCnflt and ends without another AckCnflt.
     - high
     - Fixed. An entry that a snoop matched after its last AckCnflt sends
       AckCnflt again after any answer (V1), a match in the cycle in which
       the entry would end keeps it (Q2), and a snoop between a Cmp_Fwd
       answer and the state update is held (Q3).
     - ``conflict`` run for the Cmp answer and for the Cmp_FwdCode answer,
       with a peer's snoop from 4 cycles before to 14 after it, and every
       RspCnflt after the first AckCnflt is followed by another AckCnflt
       (run bench-1). Case file ``review/V6.txt``. Pipeline model (Q2).
   * - V7
     - Misses from the ring start at most one every four cycles, because
       the victim's invalidation takes the write slot in which the next
       ring request could start. The target of 0.94 x ``TRACKER_ENTRIES``
       / 128 exceeds 0.25 lines per cycle above 34 entries.
     - medium
     - Fixed in release 1.1. In release 1.0 the fill of an earlier miss
       also took the cycle after the write slot, so misses started one
       every five cycles (0.200 lines per cycle) and the target held up to
       27 entries only. With the ring's second request, three slots per
       miss and eight read-data beats, misses start at up to 0.333 per
       cycle (specification, sections 5.5 and 5.6).
     - ``make miss-sizes``: 0.945, 0.940, 0.949 and 0.941 at 8, 16, 32 and
       40 entries (run sizes-2), against 0.945, 0.946, 0.800 and 0.640 in
       release 1.0 (run sizes-1).
   * - V8
     - A ring read to a line with a miss in flight waits at the head of the
       ring queue for the whole miss, and every hit behind it waits too.
     - medium
     - Fixed. Such a read, or one whose set has all ways locked, moves into
       one of two retry places, and requests to one line keep their order.
     - ``latency`` run, in which a hit behind a read parked on its line's
       miss must answer before that miss's data and completion arrive (11
       cycles measured). ``errors`` run, with hits behind a read and an
       ``RD_OWN`` parked on one miss (run bench-1). Case file
       ``review/V8.txt``.
   * - V9
     - A stream of ring hits to different sets gets one hit every 3 cycles
       (93 cycles for 32 hits), where the read-data channel carries one
       line every 2 cycles (66 cycles).
     - medium
     - Fixed in release 1.1. A source had at most one lookup in A1 and A2.
       The ring source now offers its second request while the head is in
       A2, and snoops leave their queue at their start (specification,
       section 5.3, rules 10 and 11). The trial that had failed was rebuilt
       and its cause found (run trial-hits, B21).
     - ``latency`` run: 2.00 cycles per ring read line, 1.00 per snoop
       lookup and 2.00 per ring write line (run bench-4), against 3.00,
       3.00 and 4.00 in release 1.0 (run bench-1). Case file
       ``review/V9.txt``.
   * - V10
     - A ring read to a set that peer snoops stream into, one every 4
       cycles, is answered only after the last of 100 snoops, 369 cycles
       after its transfer.
     - medium
     - Fixed. After eight snoops have started ahead of a waiting ring head,
       snoops are held until it starts once (41 cycles in the case).
     - ``latency`` run: snoops stream into a set one every 4 cycles and a
       ring read to the set waits behind 8 of them, 40 cycles (run
       bench-1). Case file ``review/V10.txt``.
   * - V11
     - A snoop that reaches the pipeline behind a ring lookup to its set
       waits up to three cycles, so its response takes 9 cycles and its
       data 11, beyond the bounds of 7 and 9.
     - medium
     - Open. The case is counted as contended and its latencies are given
       in the interface datasheet, section 6.8, which the testbench holds
       as bounds. The bounds of 7 and 9 are met only on that reading.
     - ``latency`` run: a snoop at 0 to 3 cycles behind a ring hit and
       behind a ring miss to its set, response 9, 8, 7 and 6 cycles and
       first data flit 11, 10, 9 and 8, the datasheet's table (run
       bench-1).
   * - V12
     - After a reset of the slice, other sockets' requests wait for
       messages that the slice owed before the reset and will never send.
     - high
     - Fixed by interface rules. The link partner answers the snoops and
       Cmp_Fwd messages that the slice left unanswered, and the home closes
       the slice's requests and takes the rest of what it owed as given
       (interface datasheet, section 3.1).
     - ``reset`` run, whose link and home models apply the simpler rule of
       specification section 2.3. Both models leave out a reset.
   * - V13
     - Two lookups of different sources find tag errors in different sets
       while both are in flight. The second overwrites the words saved by
       the first, whose replay then compares another set's words.
     - high
     - Fixed. One replay is pending at a time. A lookup that finds an
       error while a replay is pending neither writes, saves nor counts,
       and starts again later.
     - Directed case ``v13_two_sets``, which places errors in two sets at
       once through the tag macro model and finds the second error during
       the first replay at 5 of 7 offsets (runs xbench-3 and bench-4). The
       injection registers select one set only. Case file
       ``review/V13.txt``.
   * - V14
     - A snoop finds a tag error in a set while its line waits in the fill
       queue, and the replay and the fill hold could wait on each other.
     - medium
     - Already handled. A replay is not held by the fill hold, and the fill
       starts once the replay has gone.
     - ``errors`` run: a snoop with a tag error in its set from 3 cycles
       before to 8 after its line's fill gets exactly one answer, and the
       tracker empties (run bench-1). Case file ``review/V14.txt``.
   * - V15
     - The plan's core of 475 x 340 um leaves 14,700 um2 for cells and taps
       at 56%, while the 34,000 scan flip-flops of the 32-entry design alone
       take 12,400 um2.
     - high
     - Fixed. The floorplan derives the core from the synthesized netlist
       at every run, with flip-flops counted at the size of their scan
       cells. The RTL as frozen gives a core of 473.85 x 338.58 um at
       56.06% (synthesis of run route-5 at c24faaa).
     - Floorplan of every layout run. Floorplan check (utilization).
   * - V16
     - The drops of the block and of the top level add, so a block that
       uses the whole 3% per rail leaves nothing for the chip's grid.
     - medium
     - The block takes 2% per rail, measured from its M9 pins, and leaves
       1% to the top level's grid (specification, section 9.3). The limits
       file and the flow's own drop check hold the 2%.
     - Sign-off IR group against 2% (runs signoff-6 and signoff-7),
       ``make ir`` (runs ir-1 to ir-3).
   * - V17
     - The reset rules of V12 lose other sockets' data. A peer that
       answered RspCnflt to the slice's request, which the reset closed,
       ends on Cmp and drops its only modified copy. The home acts on the
       reset before the slice's RspFwdI arrives and serves another request
       from memory while the line goes to a third socket. A writeback that
       answers a Cmp_FwdInvItoE for a closed request is not awaited.
     - high
     - Fixed by interface rules. The home acts at the link partner's reset
       notice. A closed request keeps its place, waits for its answers and
       is never named in a Cmp_Fwd message, and a conflict given for it is
       settled so that a modified line is forwarded or written back. The
       link partner grants credits only after the home's closing count
       (interface datasheet, section 3.1).
     - No test. The models leave out a reset, and the testbench's link and
       home models apply the simpler rule of specification section 2.3.

4. Model findings
=================

Every counterexample of the two models was a fault of the rules then
written, and each rule was corrected in the model and in the specification.
Both models pass as corrected (``make model``, specification, section
10.2). The message model's findings are F1 to F8 and the pipeline model's
Q1 to Q4. Q4 came from the release 1.1 model, where the plan's text and
not the RTL was at fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - F1
     - WbIData overtakes its WbMtoI, because DRS is not ordered with HOM,
       and the home takes it as unexpected.
     - high
     - The home accepts WbIData first and closes the writeback with Cmp
       when both have arrived.
     - Message model. Case file ``writeback_data_before_wbmtoi.txt``.
   * - F2
     - A SnpInvItoE drops a modified line. The slice's next read is ordered
       before the InvItoE and is filled from stale memory.
     - high
     - The slice writes the line back (WbMtoI, RspIWb, then WbIData).
     - Message model. Case file ``snpinvitoe_modified_line.txt``.
       ``random`` runs, whose peers send InvItoE.
   * - F3
     - An entry meets a conflicting snoop after the home has completed it
       without ``force_ack``, and its AckCnflt is not expected by the home.
     - high
     - The home accepts a late AckCnflt and answers it, and does not
       complete a request holding RspCnflt from a socket without a queued
       request.
     - Message model. Case file ``late_ackcnflt.txt``.
   * - F4
     - A late snoop response replaces a Cmp_Fwd answer, and the home sends
       memory data to a requester that was already forwarded the line.
     - high
     - An answer to Cmp_Fwd adds to the snoop response and never replaces
       it.
     - Message model. Case file ``late_snoop_after_forward.txt``.
   * - F5
     - A conflicting SnpData leaves an upgrading slice in S while the home
       grants E to the snooper.
     - high
     - A conflicting snoop invalidates the slice's copy.
     - Message model. ``conflict`` run, upgrade case. Case file
       ``conflict_snoop_invalidates.txt``.
   * - F6
     - A slice forwards the line and then reaches the home first with its
       own request, so it later forwards the line a second time.
     - high
     - The requester that was forwarded to is served first.
     - Message model. Case file ``forward_before_own_request.txt``.
   * - F7
     - A line is evicted while its entry waits after AckCnflt, and its old
       writeback reaches memory after the new owner's.
     - high
     - The way stays locked until the entry ends.
     - Message model. Case file ``victim_lock_until_entry_ends.txt``.
   * - F8
     - A snoop after AckCnflt gets RspCnflt, the home answers Cmp, and the
       modified line is lost.
     - high
     - The entry sends AckCnflt again.
     - Message model. ``conflict`` run with a second snoop about the home's
       Cmp. Case file ``snoop_after_ackcnflt.txt``.
   * - Q1
     - A replay uses the words saved by its first pass after a fill to the
       set has changed it.
     - high
     - The model's replay reads the set again. The RTL keeps the saved
       words and holds fills, snoops and ring lookups back until the replay
       starts (S4).
     - Pipeline model. Case file ``replay_after_fill_same_set.txt``.
   * - Q2
     - A snoop matches an entry in the cycle of its release and gets
       RspCnflt that no AckCnflt follows.
     - high
     - A match in that cycle keeps the entry, which then sends AckCnflt.
     - Pipeline model. ``conflict`` run about the fill's data. Case file
       ``snoop_match_at_release.txt``.
   * - Q3
     - A snoop starts between an entry's Cmp_Fwd answer and its state
       update, gets RspCnflt, and the entry ends without acknowledging it.
     - high
     - Such a snoop is held until the state update has written the tag, and
       a held snoop sets no conflict.
     - Pipeline model. ``conflict`` run, the V6 sweep about a Cmp_FwdCode
       answer (run bench-1). Case file ``snoop_after_cmp_fwd_answer.txt``.
   * - Q4
     - A ring head finds a correctable tag error while a retry place is
       about to fall due. The replay waits for the due place, and the place
       waits for the replay, so nothing starts again.
     - high
     - The plan's arbiter table held the head back while a place was due.
       The RTL already offered no place during the head's replay, and the
       plan now says so (specification, section 5.4). Review finding P3 is
       the same case.
     - Pipeline model, which fails with the old rule (``make model``).
       Directed case ``replay_beside_retry`` (run bench-4). Case file
       ``ring_replay_behind_due_retry_place.txt``.

5. Faults found in simulation
=============================

The faults below showed in simulation, in the testbench's runs, in the
mutant check and in the four-state reset check. B4, B8, B11 and B13 were
faults of the testbench itself, B9 a fault of the mutant check's tools, and
B10 and B22 sets of faults of the testbench's partner and reference models.
B12 is open. B14 to B23 were found in building release 1.1, B19 to B21 of
them in release 1.0's logic as well.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - B1
     - The clean-victim miss stream reached 0.853 of the target rate at 16
       entries, because fills took the read space and data-out stage that
       ring requests waited for at issue.
     - medium
     - A ring request reserves its answer at A2 when it hits, against the
       older lookups only. The ratio rose to 0.939.
     - ``workload`` run.
   * - B2
     - At 0.939 the stream was still below 0.94, because an entry waited a
       cycle for its upper half before its copy into the fill queue.
     - medium
     - The copy starts while the upper half is being written, which ends
       each entry a cycle sooner. The ratio rose to 0.943.
     - ``workload`` run.
   * - B3
     - A snoop held on a fill whose lookup had already left before the hold
       was registered waited for unrelated traffic.
     - medium
     - A held snoop tries again as soon as no fill or state update waits to
       start.
     - ``conflict`` run about the fill's data.
   * - B4
     - The ``stress`` run failed at cycle 5091 with RspI where the testbench
       expected RspCnflt. The snoop had waited in the block's snoop queue
       until the entry had ended, which the datasheet allows.
     - low
     - Testbench corrected. RspCnflt is required only of an entry still
       waiting when the answer leaves. The design is unchanged.
     - ``stress`` run.
   * - B5
     - An entry's AckCnflt took the HOM port one cycle ahead of the RspCnflt
       of the snoop that caused it, so the home could not settle that
       RspCnflt. The ``conflict`` runs showed it 22 times over seeds 1 to 5.
     - high
     - The entry holds its AckCnflt for the A2 cycle of a matching snoop,
       so the RspCnflt leaves first or on the first push port of the same
       cycle.
     - ``conflict`` run. Case file ``review/B5.txt``.
   * - B6
     - A four-state simulation from reset showed ``lnk_tx_class`` unknown
       until the first flit.
     - medium
     - The class register is reset to SNP with ``lnk_tx_valid`` low.
     - Four-state reset check, with the case ``reset_x/tx_class_unreset``,
       which must fail it.
   * - B7
     - The RTL's own assertions fired in the first two edges of a
       four-state run from an unknown start.
     - low
     - The assertions are held off while the reset is unknown as well as
       asserted.
     - Four-state reset check, run with the assertions on.
   * - B8
     - The testbench's reference model rejected a slice message with
       ``rtid`` equal to ``TRACKER_ENTRIES``, which the snoop writeback's
       WbMtoI may carry (V2). The ``reset`` run of the mutant check's
       unchanged design and the ``stress`` run with changed tracker timing
       failed on it.
     - low
     - Testbench corrected. The entry number ``TRACKER_ENTRIES`` is
       accepted in the snoop writeback's WbMtoI. The design is unchanged.
     - ``reset`` and ``stress`` runs.
   * - B9
     - The mutant check simulates the RTL as it re-emits it, where a
       variable part-select on the left of an assignment gets a negative
       offset, which its simulator takes as 0. Odd sets then never wrote
       their replacement bits, so two mutants of the replacement write
       data could never be caught.
     - medium
     - The RTL writes the replacement data and masks with shifts, the same
       function. Unit tests and the testbench give the same results.
     - Mutant check. ``replacement`` run, which predicts every victim from
       the replacement rules.
   * - B10
     - The ``reset`` run failed for seeds 8, 9, 10, 19 and 30 of 1 to 40,
       each on the testbench's models of the partners at a reset of the
       slice. The golden line fell back to memory while a peer held the
       slice's forwarded data for an open request, the home completed a
       requester whose forwarded data the reset had cut with a Cmp alone,
       and a peer's answer to a Cmp_Fwd message of the reset's cycle
       reached the new entry with the same ``rtid``.
     - medium
     - Testbench corrected as the interface datasheet, section 3.1, gives.
       The home sends memory's line for data that the slice owed, and the
       link partner discards data and completions formed while the slice
       is in reset or initializing. The design is unchanged.
     - ``reset`` run. Seeds 1 to 60 passed in a sweep at 168bc2a, outside
       the testbench's runs.
   * - B11
     - The reference model rejected the second AckCnflt that an entry sends
       after a Cmp_Fwd answer when a snoop of another request met it after
       its first AckCnflt (V1), and the home model never settled that
       snoop's RspCnflt after a Cmp_FwdInvOwn or Cmp_FwdInvItoE answer, so
       the V5 case hung.
     - medium
     - Testbench corrected as the interface datasheet, section 6.5, gives.
       The design is unchanged.
     - ``conflict`` run, V1, V5 and V6 cases (run bench-2).
   * - B12
     - A SnpInvItoE that finds M in another set, sampled in the cycle of a
       ring hit's transfer (P = R), waits a cycle for the data-out area
       and answers RspIWb after its WbMtoI in 8 cycles, one over the
       bound of 7. Alone it takes 7. The interface datasheet had said that a
       snoop to another set is not delayed.
     - low
     - Open. The case is counted as contended, and the interface
       datasheet, section 6.8, gives its figure. Release 1.1 keeps it,
       because a snoop still waits behind a ring lookup that may read.
     - ``latency`` run, a SnpInvItoE to a line in M alone and from 3 cycles
       before to 3 after a ring hit to another set (run bench-2). Directed
       case ``b12_rspiwb_behind_hit``: 7 cycles alone and 8 at P = R (runs
       xbench-3 and bench-4).
   * - B13
     - Once the testbench's checks followed the datasheet's bounds instead
       of the design's cycle counts, a control mutant that holds every
       lookup back in the cycle after another starts survived (run
       mutants-1), because each latency it lengthens stays within its
       bound.
     - medium
     - Testbench corrected. A ring hit beside one snoop to another set that
       sends no data must keep the bound of 8 at every offset, which the
       interface datasheet, section 6.8, now states. With the mutant the
       hit takes 9 cycles at P = R - 1.
     - ``latency`` run (run bench-2). Mutant check (run mutants-2).
   * - B14
     - In the first build of release 1.1, two snoops that forward and
       started two cycles apart pushed their DRS messages into each other,
       and the peer took a mixed line.
     - high
     - Fixed in the RTL. A snoop that can forward does not start behind a
       forwarding snoop in A2 or A3, and gives way at A2 while a forward in
       A4 has flits to push or the DRS room is short (specification,
       section 5.3, rule 9).
     - ``stress`` and ``random`` runs, which failed on the forwarded data
       before the fix (run bench-3). Forward stream at 4.00 cycles per line
       (``latency`` run, run bench-3).
   * - B15
     - A ``WB`` started as the second request took its check bits from the
       queue's second line in its start cycle, and the tracker's copy of a
       ``WB`` miss's line then took check bits of the wrong line, so lines
       came back poisoned.
     - high
     - Fixed in the RTL. The check bits are encoded in the A1 cycle and
       summed in A2, from the queue's first line, which holds the lookup's
       own line from A1 on.
     - ``replacement``, ``config``, ``stress`` and ``random`` runs, which
       failed with poisoned and stale lines before the fix (run bench-3).
   * - B16
     - With the second request, a miss that found no entry started again
       behind a cancelled second, and the ratio at 8 entries fell to 0.938.
       Waiting for a free entry instead added three cycles to each reuse
       and gave 0.924.
     - medium
     - Fixed in the RTL. A waiting miss starts again when an entry is free
       or a miss entry has its completion and lower half in, so that its
       decision meets that entry's end (rule 4).
     - ``workload`` run, 0.945 (run bench-3), and ``make miss-sizes``
       (run sizes-2).
   * - B17
     - At 40 entries the misses were held to 0.230 lines per cycle, ratio
       0.737, because fills reserve their read-data beats at their start
       and six beats held the fills back.
     - high
     - Fixed in the RTL. The read-data queue holds 8 beats. Seven gave
       0.286 lines per cycle (specification, section 5.6).
     - ``make miss-sizes``: 0.941 at 40 entries (run sizes-2).
   * - B18
     - A ring head that waited for an entry never started, so the count of
       snoops ahead of it never cleared, and snoops were held while the
       entries waited for their answers. Stress seeds 57 and 111 stopped.
     - high
     - Fixed in the RTL. A head that waits for an entry clears the count
       (specification, section 5.4).
     - ``make bench-sweep`` (runs sweep-1 and sweep-2).
   * - B19
     - Release 1.0 fault. An entry that turned itself into a writeback on
       Cmp_FwdInvItoE dropped its way lock before its state update, and a
       miss to the set chose the line as a modified victim and wrote it back
       a second time (random seed 166).
     - high
     - Fixed in the RTL. The lock holds until the state update has written
       the tag (rule 6).
     - ``make bench-sweep``, random seed 166 (run sweep-2).
   * - B20
     - Release 1.0 fault. Such an entry answered a queued SnpInvItoE with
       RspIWb at once, and the RspIWb left in the same cycle as its WbMtoI
       on the other HOM port, ahead of it (stress seed 30).
     - high
     - Fixed in the RTL. The entry holds matching snoops until its state
       update, which follows its WbMtoI (rule 5).
     - ``make bench-sweep``, stress seed 30, which then fails only on a
       testbench fault (B22, run sweep-2).
   * - B21
     - Release 1.0 fault. A stream of ring hits could keep a fill waiting
       for read-data room, and the entries whose lines waited in the full
       fill queue were not released. A later snoop to such a line got
       RspCnflt, beyond the release bound of the interface datasheet,
       section 6.5. Run trial-hits reproduced the failures of the earlier
       ring-hit trial (specification, section 5.4) with this fault, and
       with a fault of the old reference model, which lost such a late
       RspCnflt.
     - high
     - Fixed in the RTL. After a fill has waited eight cycles for room,
       ring requests and retry places are held until a fill starts.
     - Run record trial-hits. Directed case ``fill_starvation``, 64 ring hits ahead of four misses (runs xbench2-2 and bench-4).
   * - B22
     - Faults of the testbench's reference and system models, shown by the
       seed sweep: the RspIWb of an entry turned writeback is paired with a
       later snoop of the same request (stress seeds 30 and 35), data
       forwarded from an entry's kept line is checked against the slice's
       copy (seed 64), a hit whose response waits for its beats is
       taken for a later miss to its line (seed 89), and a RspCnflt that
       leaves after its entry's number has been reused leaves a conflict
       pending on the line for the next miss to it (seed 13).
     - low
     - None, because the models are held fixed. On the release 1.3 RTL
       stress seed 13 meets the last of them, and ``signoff/pending``
       lists it.
     - ``make bench-sweep``, 399 of 400 passed and the one miss listed
       (run sweep-5). Run record sweep-1.
   * - B23
     - Fills kept their priority over snoops after every held snoop had
       been answered, because the flag cleared only when a fill retired.
       With ``rs_rdata_ready`` low a fill waited for read-data room, and
       snoops to other sets were not answered until it started.
     - high
     - Fixed in the RTL. Fills go first only while a snoop that waits for
       one is in a hold slot (rule 5).
     - Directed case ``snoop_after_held_snoops``, which failed before the
       fix (run xbench2-2) and passes after it (run bench-4).

6. Faults found in synthesis and layout
=======================================

The faults below were found in synthesis, placement, the clock tree,
routing and the power analysis. The run records in ``runs/`` give their
reports. G25 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - G1
     - With way tiles, each 15.12 um way channel carried the whole line,
       about 1,050 vertical nets against 646 adjusted tracks. Global route
       overflowed by 334,794 tracks, 24% of the die over capacity, so
       detailed routing could not start.
     - high
     - The data field is organized by half lines, so a channel carries
       about 530 nets. The nets between tiles are kept through synthesis,
       and the column heads and each half's data registers are drawn into
       strips above their columns. Overflow fell to 4,484 tracks on the
       first netlist. Global route of the 16-entry flow run still left
       24,783 tracks over the adjusted capacity after repair, all with free
       tracks, and at 8 entries detailed routing completed with no marker.
     - Runs grt-1, field-1 (0 to H) and field-1k. Runs route-1 to
       route-5.
   * - G2
     - The placer drew the 576 station registers into the west band, 300 um
       from the east pins, and ``ring_e_out`` missed by 206 ps.
     - high
     - The station is fenced into its channel over the middle row, and the
       port registers are boxed under their pins. Both through-bus outputs
       now miss by 32 ps.
     - Runs place-1, place-3 and place-8b.
   * - G3
     - Every ``SDF*`` cell was barred in all stages, so placement repair
       could not size or re-threshold any register after the scan swap.
     - high
     - Scan cells are barred in synthesis alone. Placed WNS went from
       -238.5 to -152.8 ps on one netlist.
     - Run place-4.
   * - G4
     - Inside one region per interface, 221 of 505 port registers stood
       beyond 24 um of their pins, and the link pins ran on over the tag
       row, under which no register can stand.
     - medium
     - Each 12 um stretch of pins has its own register box, the link pins
       end short of the tag row, and the floorplan check holds every port
       register within 24.2 um.
     - Run place-8 (0 of 808 beyond 24 um). Floorplan check.
   * - G5
     - The first clock tree put the station 76 ps and the ring-stop
       registers 60 ps from the mean arrival, beyond the 30 ps window.
     - high
     - The station has a branch of its own, and leaves of port registers
       that miss the mean are moved or delayed. Every port register is
       within 15 ps at SS and FF.
     - Run cts-1 on the way-tile field. For the routed half-line field see
       G16.
   * - G6
     - On the placed grid the static drop reached 2.86% on VDD and 3.03% on
       VSS at 16 entries (run ir-1), and 4.27% and 6.39% at 8 entries, above
       the block's 2%. Rails ran up to 4 um bare past their last M5 strap
       where rows stop beside a macro, and before the clock tree a clock
       gate drew the clock current of all its registers at one point of
       such a rail.
     - high
     - Every row end beside a macro gets a pair of M5 straps, and the drop
       is judged on the clock-tree database. The drop fell to 1.10% on VDD
       and 1.12% on VSS. Denser straps over the logic met 2% too, but cost
       up to 2,459 tracks of global route overflow.
     - Runs ir-1 and ir-2, activity 0.1. The sign-off command's IR group
       with the workload's activity (run signoff-4, 2.15% and 2.47%, G23).
   * - G7
     - Detailed routing left 292 markers, with via enclosures to the
       register file's pins landing on its supply stripes, and M4 spacing
       markers at the lowest pins of stacked data macros.
     - medium
     - M5 is blocked along the register file's pin edge before global
       route, so its pins are reached on M4, which left 32 markers. Stacked
       data macros stand two rows apart, which cleared the M4 markers.
     - Route stage of the layout runs at 5361687 and d5362ee. Runs route-1
       to route-5 ended with no marker.
   * - G8
     - Rows were filled with the filler cells of one threshold flavour,
       while the placer needs one for each implant.
     - low
     - Every row is filled with the spacer cells of each flavour, widest
       first: the decap cells of 22 to 4 sites, then the fillers of 2 and 1
       (runs route-9c and route-9d).
     - Final stage of every layout run that reaches it.
   * - G9
     - Synthesis stopped on a net of ``ca_lookup`` with two drivers
       (``decision``, written by two ``always_comb`` blocks).
     - high
     - The RTL was corrected. Run place-1 was made from a mended copy.
     - Every synthesis since.
   * - G10
     - Setup slack at SS in ``func`` missed its targets, -38 ps placed and
       0 ps at sign-off. The worst paths were logic depth in the RTL (the
       half-line correction into the queue heads, the tag address, tracker
       messages).
     - high
     - Registered selects, one-hot choices, balanced trees and the
       syndrome registered at A5 took the placed WNS from -315.1 ps (run
       place-1, 32 entries) to -91.6 ps (run place-8b, 16 entries). At 8
       entries the routed WNS went from -67.1 ps (run route-1) to -5.6 ps
       after the timing ECO (run route-5), through G11, G13, G14 and the
       RTL changes from 967a7d6 to 0492adc, and to +1.0 ps with three ECO
       rounds in the final run (run route-6c). Setup is met in the flow's
       own timing. On the final run route-8 the flow reads +3.6 ps and
       the sign-off command +6.8 ps (run signoff-4).
     - Timing of every layout run, routed from run route-1 on. The sign-off
       command's slack group on route-8 (run signoff-4, +6.8 ps at SS).
   * - G11
     - Chains were cut into strips across the die, so the eastern ones
       started and ended over 300 um from their scan pins on the south-west
       edge. The functional mode times a chain's ends against the port
       budgets, and ``scan_out[31]`` missed by 186 ps after the tree.
     - medium
     - Each chain starts and ends on the free flip-flop nearest its scan
       pins. The routed WNS went from -67.1 to -47.5 ps and the TNS from
       -16.6 to -10.4 ns.
     - Runs route-1 and route-2. Scan flush of every chain.
   * - G12
     - Clock gates more than 30 um from their tree driver were reached by
       long leaf nets, 8 gates in the first routed run.
     - low
     - Each such gate is fed through a buffer beside it, so the long
       stretch is a trunk net on the clock layers.
     - Clock tree stage of every layout run from run route-1 on.
   * - G13
     - Run route-2 ended with 13,455 hold buffers, 12% of its cells. The
       chains were ordered by location before the clock tree, so 11,217
       hops crossed from one clock leaf to another, and repair padded every
       end that met hold narrowly.
     - medium
     - The clock tree stage orders each chain leaf by leaf, keeping its
       ends, and the hold margins before routing stop the padding. Leaf
       changes fell to 3,224 and hold buffers to 7,349.
     - Run route-3. The scan flush of route-3's final netlist was not run.
   * - G14
     - After routing, link receive paths kept hold buffers that repair had
       put in on estimated wires (-33.6 ps), and ``ring_w_out`` ran through
       chains of small repeaters with slews of 100 to 115 ps (-22.8 ps).
     - medium
     - A timing ECO stage on the routed database removes hold buffers that
       the hold slack at the path's end does not need, sizes up slow
       repeaters on failing paths, repairs and routes the changed nets
       again.
     - Runs eco-2 and route-3.
   * - G15
     - In the first full sign-off run, legalization left one ring-stop
       register standing over the edge of its placement region.
     - low
     - The placement regions are drawn on the site and row grid.
     - The sign-off command's placement group on route-8 (run
       signoff-4).
   * - G16
     - The clock report of run route-2 put the station registers 30.9 ps
       from the mean arrival, over the 30 ps window, and on the routed
       database of run route-5 they stood 37.4 ps from it. The tree was
       balanced on estimated wires.
     - medium
     - The timing ECO brings each early port register leaf back to the
       mean arrival on the extracted wires with a delay buffer. On route-5's
       routed database 64 leaves took one, and the station registers came
       to 21.9 ps from the mean.
     - ``make clock-report`` on the routed layout, which CI now runs with
       its failing case. In run route-6c every port register is within
       21.4 ps of the mean at SS and FF.
   * - G17
     - In the first full sign-off run, the scan enable tree missed the
       320 ps slew limit on 92 of its pins and buffers, by up to 120 ps.
       Sign-off checks slew on nets held constant too, and the repair
       passed over the tree, which case analysis holds constant.
     - medium
     - Slew is repaired at global route and in the timing ECO with the scan
       enable's case analysis lifted. On the routed database of run D, at
       de1c5d1 with the scan order and region fixes, the tree's 73 slew
       misses, up to 439 ps, fell to none with 3 nets buffered.
     - The sign-off command's electrical group on route-8 (run signoff-4,
       13 of 13 items).
   * - G18
     - Hold at FF misses at the link inputs, -24.5 ps in the shift mode
       (run route-5) and -8.5 ps in sign-off run signoff-1c, where the
       flow read -3.0 ps. The flow read its constraints before the
       extraction, so the register that the port budgets start from, the one
       nearest the mean clock arrival, was chosen on unrouted wires, while
       sign-off chooses it on the extracted ones. Input registers at the
       north edge are also clocked about 15 ps after the mean at FF and
       12 ps before it at SS, so the data delay that hold needs at FF costs
       more than twice as much at SS.
     - medium
     - The ECO and the final stage read the constraints after each
       extraction. The ECO's hold repair holds input ports to a margin of
       6 ps, the setup repair counts input paths within its 10 ps margin,
       and an input register left under the port margin gets the smallest
       delay cell that its setup slack can pay for. Sign-off run signoff-2a
       on route-7d read +2.0 ps of hold at FF, where the flow read +5.6 ps.
       On run route-7l the flow read +3.1 ps and sign-off run signoff-2b
       +1.7 ps in both modes. On the final run route-8, whose wires are
       extracted as sign-off extracts them (G22), both read +4.0 ps.
     - Hold of the final stage in both modes and the sign-off command's
       slack group (``runs/route-7.rst``, ``runs/route-8.rst``).
   * - G19
     - In the first full sign-off run, the kit's DRC deck found 2,000
       markers of its V6 spacing rule and 158 of M7.W.2 in the grid's via
       stacks from M6 to M9. Under the 288 nm M6 straps the default V6 cuts
       are bars 288 nm long, which stood 34 nm apart against the 45 nm
       required, and a stack through bare M7 pads left each pad 1.6 um
       wide against M7's limit of 640 nm. A wider cut pitch given to the
       whole stack (route-6 to route-6c) did not reach the V6 bars.
     - medium
     - M7 straps 0.544 um wide lie under the M9 straps, and each layer pair
       above M6 has its own connection. The V6 cuts are 32 nm squares, 46 nm
       apart along the strap and 48 nm across it.
     - The sign-off command's drc group on route-7d (signoff-2a) and on the
       final run route-7l (signoff-2b).
   * - G20
     - A ring-stop register failed the placement check of the database that
       sign-off reads back from DEF (signoff-1c). The boxes of the link
       registers along the north edge and of the ring-stop registers along
       the west edge shared a corner, and a register in the shared part
       belonged to one region while lying in both.
     - low
     - A port register region stops where a region of another edge begins.
     - The sign-off command's placement group on route-7d (signoff-2a) and
       on the final run route-7l (signoff-2b).
   * - G21
     - The clock tree and global route stages let setup repair use the
       delay cells that hold repair needs. 1,021 of them stood on setup
       paths as buffers at about 65 ps each at SS, among them on the paths
       from the column heads to the syndrome registers, which then missed
       by up to 19 ps after the last ECO round.
     - medium
     - The delay cells serve hold repair only, in every stage. The global
       route stage then read -98.6 ps where it had read -302.0 ps.
     - Runs route-7d and route-7j (``runs/route-7.rst``).
   * - G22
     - Sign-off run signoff-2b read setup at SS -4.0 ps from
       ``ring_e_in[257]`` to the through-bus station, where the flow read
       +13.7 ps for that path on the same layout. The layout tool's own
       extraction gave the path's nets the same total resistance and
       capacitance as sign-off's OpenRCX but a different network, and
       each stage came out 3 to 5 ps faster. Its output did not change with
       a resistance limit or with resistances on the cut layers.
     - medium
     - The ECO rounds and the final stage extract the routed block with
       OpenRCX, the kit's rules and the platform's via resistances, as
       sign-off does. On route-7l the SPEF so written equals sign-off's.
       On the final run route-8 the flow reads +3.6 ps of setup and
       sign-off +6.8 ps (signoff-3a, signoff-3c).
     - Run route-8 and the sign-off command's slack group
       (``runs/route-8.rst``).
   * - G23
     - The sign-off command's static IR drop of the routed layout, with
       the workload's activity and every M9 pin shape of a rail as an ideal
       source, was 2.15% on VDD and 2.46% on VSS (signoff-5), over the
       block's 2% share of V16. Both worst points lay at the replacement
       macro, whose 7.5 mW entered M5 through single V4 cuts into one pair
       of straps and ran along M6 to one M7 strap per rail. The flow's own
       check had read about 1.1%, because it gave each macro only the
       specification's allowance.
     - high
     - M5 pairs every 1.08 um over the replacement macro and every 1.8 um
       over the tag macros, in phase with the core straps and clear of the
       pin edges, and M7 pairs every 5.4 um over the same macros. The
       flow's check gives each macro sign-off's power on the workload and
       holds 2%.
     - Run ir-3 (flow, 3.20% to 1.66% on VSS) and the sign-off command's
       IR group (runs signoff-6 and signoff-7, 1.37% and 1.43%, then
       1.39% and 1.41%).
   * - G24
     - The flow gives every row end beside a macro a pair of M5 straps,
       but drops the pair where a core strap lies within 0.38 um of it,
       even where that strap runs over the macro's halo and meets no rail.
       Seven pairs are dropped on route-8. At the top row west of the tag
       row, at x = 181 um, the rails then run 5.1 um to their first strap,
       and VSS reads 11.1 mV there against 8.3 mV 5 um east (signoff-3c).
     - low
     - The clearance is tested only against strap sets that lie on the
       row's rails, which then serve the row end. A pair blocked by a set
       over the halo moves into the row past it. Four of the seven pairs
       are back and three row ends are served by core sets, so every rail
       end beside a macro lies within 0.51 um of a strap of its net. The
       place stage holds every port register to the floorplan check's
       reach, which the placement of the new grid had broken by 0.4 um
       (run route-9a).
     - The layout log's ``pdn:`` lines: no ``no strap pair`` line on run
       route-9d, against seven on route-8, with 0 router markers. The
       sign-off command's ``ir/VSS.voltage.csv`` was not read on route-9d.
   * - G25
     - The Liberty views are written without the block's 5% derate on
       their delay arcs. Their clock-to-output figures are 13.8 to 38.3 ps
       from the block's derated timing (up to 38.3 ps late, 36.8 ps early),
       while setup and hold include the derate. Their setup tables keep the
       delay of an input's own net at its value for a step, so at a 40 ps
       input slew the setup is up to 3.96 ps optimistic (``rs_req[24]``).
     - medium
     - The integration notes, section 2.3, require the top level to derate
       the model's delay arcs by 5% and to keep up to 4 ps of setup in hand
       at inputs driven with slow edges. The layout tool folds the derate
       into the views' checks alone and has no option that puts it on their
       delay arcs (run view-1), so the rule stays.
     - ``make view-report`` (view report of commit f5d6f7e on route-8).
       Run view-1.

7. Review of release 1.1
========================

The release 1.1 plan (specification, sections 5.3 to 5.6, as first written)
was reviewed against the requirements alone, case by case, before its RTL
was written. Seven faults were shown. The plan was corrected for each, and
the RTL follows the corrected plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - P1
     - Rule 9 tested for a data reader in A1 before any lookup there knows
       whether it reads. A fill started one cycle behind a ring ``RD`` that
       then hits overwrites the hit's upper half in the data-out register.
       Counting every ring lookup and snoop as a reader instead holds
       snoops to one every two cycles and misses to 2 / 7 = 0.286 per
       cycle, below the 0.294 needed at 40 entries.
     - high
     - Fixed. A ring lookup or snoop that would read gives way at A2 when
       the lookup in A3 reads or a fill that reads is in A1. A fill waits
       only for a fill that reads in A1, because it cannot give way.
     - Directed case ``fill_behind_unresolved``: a fill behind a ring hit and behind a forwarding snoop, both lines correct (runs xbench2-2 and bench-4).
   * - P2
     - The ring start check did not count the ring lookup in flight. Two
       misses with modified victims, head and second, with one HOM slot
       free: both push WbMtoI and the queue overflows.
     - high
     - Already covered by rule 8, which counts every lookup in A1 and A2,
       several of one source among them. The text now says so.
     - Directed case ``victims_without_hom_credit`` (runs xbench2-2 and bench-4).
   * - P3
     - A ring head's tag-error replay waits while a retry place is due, and
       the place waits for the replay: nothing starts again.
     - high
     - Already covered: a place is not offered while the head's replay is
       pending. The arbiter section now says so.
     - Directed case ``replay_beside_retry``, swept over the offsets of model finding Q4 (runs xbench2-2 and bench-4). Pipeline model (``make model``).
   * - P4
     - The four-cycle credit loop of section 5.6 assumes a partner that
       sends in the cycle after it samples a credit. A partner that
       registers the credit first makes the loop five cycles and carries
       0.8 snoops per cycle.
     - medium
     - The turnaround is stated as a partner requirement in the interface
       datasheet, section 6.4, with the rate of a registered partner. The
       four credits are kept.
     - ``latency`` run with the testbench's partner, which sends in the
       next cycle: 1.00 cycles per lookup (run bench-3). A registered
       partner was not run.
   * - P5
     - A configuration request reserved no response slot. With
       ``rs_rsp_ready`` low and four responses queued, its answer is lost.
     - medium
     - Already covered: a configuration request starts only with a
       response slot free after those of the lookups in flight. Rule 12
       now says so.
     - Directed case ``config_response_full`` (runs xbench2-2 and bench-4).
   * - P6
     - The plan gave 27 entries as the largest size in section 1.2 and 40
       in section 6.5.
     - low
     - Fixed in sections 1.2, 5.5 and 6.5 from the measured sizes.
     - ``make miss-sizes`` (run sizes-2).
   * - P7
     - A fill's replacement write read as taking effect at edge A3, where
       the pair check of rule 1 does not see it.
     - low
     - A fill writes its replacement value from its A3 register, in the
       cycle after A3, like every other lookup, so the pair check covers
       it. Section 5.3, rule 2, says so.
     - Directed case ``paired_set_stall``, which checks every start against the replacement write in A3 (runs xbench2-2 and bench-4). Pipeline model.
