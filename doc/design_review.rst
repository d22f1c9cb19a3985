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
covers it. Runs named in the last column are runs of the testbench, and the
two models are the message and pipeline models of the specification,
section 10.2.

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
     - Pipeline model. ``stress`` and ``random`` runs with snoop
       invalidations followed by lookups to other sets.
   * - R2
     - A peer's snoop reaches the slice before the slice allocates its own
       entry for the line, so it gets RspI. The home orders the slice's
       request first, the slice completes without having seen a conflict,
       and the home has no way to make it forward the line to the peer.
     - high
     - Cmp and the combined data header carry a force-acknowledge flag. An
       entry sends AckCnflt when a snoop matched it or when the flag is set.
     - Message model with this order of events. ``conflict`` run.
   * - R3
     - Victim B, in M, is set to I at a miss. A peer's SnpData for B one
       cycle later misses both the tags and the tracker and is answered RspI
       before WbMtoI leaves, so the peer takes stale data from memory.
     - high
     - The writeback takes its own tracker entry, which holds B's address
       and line until the home's Cmp. A snoop that matches it gets RspIWb.
     - Message model. ``conflict`` run with a snoop to a victim at every
       cycle offset.
   * - R4
     - Allocating at A2 does not fit the cycle. Tag access 240 ps, then
       compare, 12-way OR, allocation and enable fan-out (about 11 levels)
       and 290 to 366 um of wire give 750 to 807 ps against 746 ps.
     - high
     - Hit vector and error flags are registered at A2 and the entry is
       allocated at A3. The same-set interlock holds a snoop to the miss's
       set at A0 until the miss has passed A3, so the snoop finds the new
       entry.
     - Pipeline model. ``conflict`` run with a snoop one cycle behind a miss
       (RspCnflt expected). Placed timing of the stage.
   * - R5
     - With the snoop reaching A0 only at S2, the corrected first half
       exists at S8 and is seen at S9, on the bound of 9 with no margin.
     - medium
     - A snoop arriving at an empty snoop queue is written straight into the
       pipeline's input register (S1 is A0). Response at 6, data at 8.
     - ``latency`` run (snoop data figure).
   * - R6
     - After reset the tag and replacement macros hold random words. About a
       third of the tag words look correctable, and a random state, possibly
       M, is written back.
     - high
     - Every tag and replacement word is written in 256 cycles after each
       reset. The ring stop is not ready and no credit is returned until
       that ends.
     - ``reset`` run, including an access in the first cycle after
       initialization. Four-state reset check.
   * - R7
     - A write's second beat is still valid when the slice is reset and is
       taken as the first beat of the next write. Credits held at reset are
       never returned.
     - high
     - ``rst_n`` also resets the partners' slice-facing sides. Partial lines
       and messages are dropped, and both link sides restart from zero
       credits and grant full depth again.
     - ``reset`` run in mid-traffic with a half-sent line and credits held.
       Interface datasheet, section 3.1.
   * - R8
     - A stuck bit in the tag word of way 4, set 9. Every replay reads the
       bad bit again and replays again, so a snoop to that set is never
       answered.
     - high
     - The replay compares the decoder's corrected words and ignores the
       error flags, so it cannot be sent back again. The error is counted
       once.
     - ``errors`` run with a persistent correctable tag error set through
       the injection registers.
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
       placement 145,960, so the default is now 16 (80,054 cells).
     - Synthesis cell counts at 16, 24 and 32 entries, recorded in the
       table of runs.
   * - R12
     - A trunk from the north centre gives up to 350 ps of insertion delay
       at a far station or port register, which the output budgets cannot
       absorb.
     - medium
     - Port budgets count from the mean arrival, so common insertion
       cancels. The tree holds every port register and both stations within
       30 ps of the mean.
     - Clock tree run, arrival spread per interface. Sign-off clock check.
   * - R13
     - An upgrade of a line held in S gets SnpInvOwn from a peer, answers
       RspCnflt and keeps its S copy, while the home orders the peer first.
     - medium
     - A snoop answered RspCnflt invalidates the slice's copy, whatever its
       kind. The message model showed that a downgrade alone still leaves S
       beside the snooper's E.
     - Message model. ``conflict`` run with the upgrade case.

The stage rule of the first plan, six logic levels after a macro access,
was too strict and was replaced by the cycle budget of the specification,
section 2.1. No fault was found in the two sign-off modes.

2. Review of the pipeline and tracker rules
===========================================

The rules that build the plan's pipeline and tracker (the specification,
sections 5 and 6) were reviewed in the same way, and six cases were found.
Each is listed below with its resolution in this design and its test.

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
     - The snoop is held at the head of the snoop queue, and the fill takes
       priority until it has written its tag. The snoop is then answered
       from the filled state. A fill-queue match never gives RspCnflt.
     - Pipeline model. ``conflict`` run with a snoop held on a fill.
   * - S2
     - A snoop one cycle behind a miss whose victim is in M does not see the
       victim's writeback entry, which exists only from the miss's A3.
     - high
     - The victim is in the miss's set, so the same-set interlock holds the
       snoop at A0 until the miss has passed A3. The snoop then matches the
       writeback entry and is answered RspIWb. The compare of the victim way
       with the lookup in the A2 register, first proposed for this case, is
       not needed and is not built.
     - Pipeline model. ``conflict`` run with a snoop behind a miss with a
       modified victim.
   * - S3
     - Thirteen misses to one set. The thirteenth chooses a way whose fill
       is still pending, and a line that has become modified is overwritten.
     - high
     - The victim way is locked from the miss until its fill is written and
       its entry has ended. A miss to a set with all 12 ways locked is
       retried.
     - Pipeline model. ``conflict`` run with 13 ownership misses to one
       set.
   * - S4
     - A replay after a tag error uses a tag word saved on its first pass,
       which another lookup to the set has changed in the meantime.
     - high
     - The same-set interlock replaces the tag bypass, and the replay reads
       the set again instead of carrying saved words. The pipeline model
       showed that saved words still go stale without the re-read, because
       a fill to the set can start between the rewrite and the replay.
     - Pipeline model. ``errors`` run.
   * - S5
     - RspIWb is ambiguous to the home, which cannot tell whether the
       writeback that it announces is still to come or already done.
     - high
     - WbMtoI precedes any RspIWb for its line on the ordered HOM channel.
       The home waits for data only while that writeback is open.
     - Message model. ``conflict`` run with snoops to a victim.
   * - S6
     - After a reset, a response to a request from before the reset reaches
       the new tracker entry that has the same number.
     - high
     - The link partner drains the old transactions before it grants
       credits (interface datasheet, section 3.1). The testbench's link
       model drops them in the same way.
     - ``reset`` run with misses in flight.
