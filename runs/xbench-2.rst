.. ============================================================================
.. xbench-2.rst  Directed cases of the release 1.1 lookup pipeline
.. ============================================================================

====================================================
Run xbench-2: directed cases of the lookup pipeline
====================================================

1. Runs
=======

The directed bench ``tb_directed`` gained eleven cases for the rules that
release 1.1 added to the lookup pipeline (specification, sections 5.3 to
5.6) and for the mutant survivors of the release 1.1 RTL. Ten of them run
in the configuration's ``[[extra_bench]]`` table beside the two cases of
run xbench-1. The eleventh, ``snoop_after_held_snoops``, fails on the
design (section 4) and is left out of the table, so ``+case=`` must name
it. A run without ``+case`` runs every case, this one included, and fails. The table gives the sign-off runs of this record, each with an output
folder of its own and at two jobs.

==================  ========  ==========================================================
Run                 Commit    Command and result
==================  ========  ==========================================================
xbench2-mutants-0   118fc10   ``signoff run --only lock,design,bench,mutants`` before
                              the new cases: passed, survivors in section 5
xbench2-1           2c30876   ``signoff run --only lock,design,bench,coverage,mutants``
                              with the new cases: coverage failed (section 1), the
                              other groups passed
xbench2-2           a35a8bc   the same groups: all passed
==================  ========  ==========================================================

The coverage build of xbench2-1 ran the hold-slot case's look for the macro
probes at time 0, before their initial blocks had counted themselves, and
failed with ``0 tag macro probes found``. Every other case passed there.
The case now looks for them after its first reset, as the others do.

Every case was also run alone, one simulation thread each and at most three
at once, in the bench that ``make extra-bench`` builds and in a build of the
RTL with the sign-off command's simulator. The Cmp_Fwd, forwarding and
victims cases were also run in the flattened design of xbench2-mutants-0,
with and without a mutant switched on.

2. Cases
========

Each case starts from its own reset and checks against the reference model
of the testbench as well as its own rules. The table names each case and
what it holds the design to.

================================  ========================================================
Case                              Checks
================================  ========================================================
``fill_behind_unresolved``        A fill of an ``RD`` miss starts in the cycle after a ring
                                  ``RD`` hit, or after a SnpData that finds M or F (rules 8
                                  and 9). The older lookup must give way at A2 and read its
                                  set again, and both lines must be whole. The older lookup
                                  is swept over 8 placements around the fill's start
                                  measured alone, and at least one placement of each kind
                                  must start the fill in the next cycle.
``ring_second_request``           The second ring request behind a head that stays (rule
                                  10). A head ``RD`` without a free entry has a ``WB``
                                  behind it, to another line and to the same line. A head
                                  ``WB`` miss has a ``WB`` behind it that hits or misses,
                                  and both lines are read back in M with no data error
                                  counted. A head with a flipped tag bit has an ``RD`` or a
                                  ``WB`` behind it, and a hit overtakes a parked head. The
                                  second request must be seen starting and cancelled at
                                  the tag macro pins.
``victims_without_hom_credit``    The partner grants no HOM credit while 0 to 6 snoop
                                  responses wait in the HOM queue. A head and a second
                                  ``RD`` then miss on sets full of M lines. Every response
                                  must leave once credits return, each victim's WbMtoI
                                  before the RspIWb of a peer snoop to it, and both misses
                                  must be answered with their lines.
``replay_beside_retry``           A parked read retries while a ring hit with a flipped
                                  tag bit reaches the head at 20 phases. No retry place may
                                  start between the head's error and its replay (section
                                  5.4), and both must be answered with their lines and one
                                  count in ``TAG_CE_COUNT``.
``config_response_full``          ``rs_rsp_ready`` held low behind 0 to 4 hits, then a
                                  ``CFG_RD`` or ``CFG_WR`` of ``INJECT_SET`` and one more
                                  hit (rule 12). Every request must be answered within 40
                                  cycles of ready's return, with the register's value.
``snoop_hold_slots``              Read data held back so that fills wait (rules 5 and 11):
                                  a held snoop with snoops of other sets in the next two
                                  cycles, three snoops held at once, a snoop with a tag
                                  error behind two held ones, two snoops of one held line
                                  in their order, and two SnpInvItoE that find M in
                                  consecutive cycles while misses hold every entry. Each
                                  part starts from its own reset.
``fill_starvation``               Four ``RD`` misses, then 64 ``RD`` hits, with read data
                                  taken on every cycle and on half of them. A SnpData to
                                  each missed line, sampled 13 cycles after its data and
                                  completion, must be answered RspS from the filled E
                                  (interface datasheet, section 6.5).
``paired_set_stall``              A stream over sets 60 to 63 of hits, misses, ``WB`` hits
                                  and snoops of absent lines. A probe bound into the
                                  replacement macro model sees both ports, and no read of a
                                  word may start in a cycle that writes it (rule 1).
``forwarding_snoop_stream``       32 SnpData to M lines in 32 sets, all waiting for SNP
                                  credits. The forwarded headers must leave at most 4.0
                                  cycles apart on average, the link's four flits a line
                                  (specification, section 5.5).
``cmp_fwd_late_snoops``           Every entry installs M and is answered Cmp_FwdInvItoE
                                  after AckCnflt, with a late snoop from the named request
                                  alone or from a second peer. Each entry must write its
                                  line back once and send AckCnflt once, or twice after
                                  the second peer's snoop (specification, section 6.2).
``snoop_after_held_snoops``       After three held snoops have been answered, fills wait
                                  again and a snoop of an absent line in another set must
                                  be answered meanwhile (section 4).
================================  ========================================================

The tag and replacement macro probes are bound into the macro models, so
the cases run unchanged in the flattened design of the mutant check. Each
probe record now carries the bench cycle.

3. Figures
==========

The table gives the figures that the cases print, from the ``make
extra-bench`` run at a35a8bc. The sign-off command's simulator gave the same
figures except where noted.

=================================================  =======  =======  ==================
Figure                                             Bound    Design   Note
=================================================  =======  =======  ==================
``directed_fill_behind_hit_placements``            >= 1     1        of 8 placements
``directed_fill_behind_snoop_placements``          >= 1     4        of 8 placements
``directed_pair_clashes``                          0        0
``directed_pair_reads_after_write``                >= 1     19       17 in the sign-off
                                                                     simulator
``directed_forward_line_cycles``                   4.00     4.00
``directed_starve_snoop_after_data_cycles``        13       13       RspS in every
                                                                     round
``directed_victims_started_without_credit``        >= 1     6        of 7 trials
``directed_replay_place_due_trials``               >= 1     4        of 20 phases
=================================================  =======  =======  ==================

With 6 responses queued the two misses started only after the credits came
back, so that trial checks the order alone and accepts RspI from a
writeback that closed before the snoop. Parked reads retried 19 cycles
apart, from one read of their set to the next. The interface datasheet,
section 4.5, gives 15 cycles after each attempt without saying where an
attempt ends, so the figure was not held to it. The interface datasheet,
section 8.2, still gives the figures of release 1.0 (3.00 cycles per ring
hit and 4.00 per forwarded line).

.. code-block:: text

   NOTE 2751: replay beside a retry place, phase 12: head error at 44 and replay at 48,
   place attempts 19 cycles apart, one due during the replay
   NOTE 1183: paired sets: 108 reads and 71 writes of the replacement macro, 19 reads in
   the cycle after a write of their word

4. Fault of the design
======================

``snoop_after_held_snoops`` fails on the RTL at 118fc10, in both
simulators:

.. code-block:: text

   ERROR 790: snoop after held snoops: snoop of an absent line in another set answered
   nothing while two fills waited for read-data room, RspI expected

The specification, section 5.3, rule 5, gives the fill queue priority over
snoops until the fill that a held snoop waits for has written its tag, and
section 5.4 holds a snoop back while "a fill or state update that it waits
for has not written its tag". After the three held snoops of the case had
been answered and every fill had been written, ``fill_priority`` of the
lookup pipeline still read 1 with every hold slot empty, as a hierarchical
reference showed in a run of the case that is not kept. The arbiter
(``rtl/ca_lookup_arbiter.sv``, line 263) holds every snoop while that flag
and a waiting fill are both set, and ``rtl/ca_lookup.sv``, lines 1273 to
1277, clears the flag only when a fill retires. The next fills then waited
for read-data room and no snoop started for the 40 cycles of the check, to
any set. While the ring stop holds ``rs_rdata_ready`` low, snoops that wait
for no fill are therefore not answered at all. The RTL was not changed. The
same state first made the replay part of ``snoop_hold_slots`` fail when its
parts shared one reset, so each part now starts from its own.

5. Coverage and mutants
=======================

xbench2-2 reached 1,512 of 1,519 lines (99.5%) and 556 of 559 branches
(99.5%) with the testbench and the directed bench together. Its mutants
group caught 26 of 30 mutants and 17 of 20 control mutants, against 26 and
16 in xbench2-mutants-0, and mutant 92 was caught first by
``case=forwarding_snoop_stream``. The uncovered branches are a wrap of the
dual-push FIFO's second pointer, ``closed && conflict`` in the tracker
entry, and the answer to Cmp_FwdInvOwn from F.

xbench2-mutants-0 left the survivors below. The numbers are those of that
run's ``mutants/mutants.csv``, and each survivor was run again with its
switch on in the flattened design, as its ``mutants/runs/NUMBER.log.cmd``
does, with the new bench.

======  =======  ===============================================  ========================
Mutant  Draw     Change                                           Result
======  =======  ===============================================  ========================
92      control  ``decision.tag_write != '0`` stuck at 1 in       killed by
                 ``decision.acts`` (``ca_lookup.sv``, 1109)       ``forwarding_snoop_stream``
104     control  ``late_tid == forward_tid`` stuck at 1 in        not reached, reason below
                 ``covered``, entry 4
107     control  ``late_tid != match_lookup.rtid`` stuck at 0     not reached, reason below
                 in ``late_many``, entry 6
109     control  ``force_ack`` stuck at 0 in ``force_ack |        not reached, reason below
                 data_flit[HDR_FORCE_ACK]``, entry 6
4       all      ``writeback`` after the re-answer step stuck at  equivalent, reason below
                 0 under ``if (ack_done)``, entry 0
0       all      ``!fill_reads`` stuck at 0 in                    not tried
                 ``fill_room_short``
17, 23  all      scan enable of a tag macro write, test enable    not tried
                 of a line buffer clock gate
======  =======  ===============================================  ========================

Mutant 92 keeps the set of a lookup that gave way busy in A3. With it the
forwarding stream moved a line every 5.00 cycles:

.. code-block:: text

   ERROR 1708: forwarding stream: 32 lines in 155 cycles, 5.00 cycles a line, bound 4

Mutants 104 and 107 differ from the design only when two snoops that meet
one entry, or a late snoop and the request that a Cmp_Fwd message names,
come from one socket with different transaction identifiers for the same
line. A socket has one request to a line at a time, as the slice's own
address match and the testbench's peers keep it, and the home does not
complete a request before it holds the slice's answer to its snoop
(specification, section 6.6, rule 3). Two such identifiers are therefore
never in flight together.
``cmp_fwd_late_snoops`` passes with either switched on.

Mutant 109 drops an earlier ``force_ack`` when a data header with the
completion arrives. The flag is cleared at allocation and set only by a
completion, and a data header with ``with_cmp`` is the entry's only
completion (interface datasheet, section 6.5), so the flag is always 0
there.

Mutant 4 changes the value that ``writeback`` takes in the completion
branch, which runs only while ``writeback`` is 0, and the step before it in
the same cycle can only set it to 0. Both values are 0, so the mutant is
equivalent. ``cmp_fwd_late_snoops`` drives that step in every entry and
passes with it.

Mutant 0 counts a ``WB`` fill as short of read-data room, which only holds
ring requests back a few cycles and breaks no stated rule, and 17 and 23
act only in scan shift, which the benches do not run. A mutant of the
Cmp_FwdInvItoE conversion test in entry 3 was not drawn at 118fc10. The
Cmp_Fwd case converts every entry, entry 3 included, and requires one
WbMtoI from each.

6. Failing inputs
=================

Each new check was seen to fail once in ``make extra-bench-cases``. The
table gives the cases under ``tests/cases/extra_bench`` that this record
added, with the first error and the number of error lines, all of which
hold the expected text.

==========================  ============================================================  ======
Case                        First error                                                   Errors
==========================  ============================================================  ======
fill_behind_reads           ``fill behind a ring hit at placement 0: the older lookup     1
                            read its set 2 times, 3 expected as it gives way``
fill_behind_placements      ``fill behind a ring hit: 1 placements started the fill in    2
                            the next cycle, 9 needed``
second_tag_count            ``RD behind a head with a tag error: register 3 reads 1, 2    2
                            expected``
victims_held_trials         ``victims without HOM credit: both misses started while       1
                            credits were held in 6 of 7 trials, 7 needed``
replay_place_trials         ``replay beside a retry place: a place fell due during the    1
                            replay in 4 trials, 5 needed``
config_answer_limit         ``configuration read behind 0 hits: request id 10 answered    30
                            3 cycles after rs_rsp_ready returned, limit 2``
hold_tag_count              ``replay behind held snoops: register 3 reads 1, 2            1
                            expected``
fill_starvation_answer      ``fill starvation round 0: snoop of line 00000050dc sampled   8
                            13 cycles after its data and completion answered RspS, RspI
                            from the filled E expected``
paired_set_gap              ``paired sets: word 30 (sets 60 and 61) read at cycle 942,    5
                            1 cycles after its write, at least 2 expected``
forwarding_line_bound       ``forwarding stream: 32 lines in 124 cycles, 4.00 cycles a    1
                            line, bound 3``
cmp_fwd_late_acks           ``Cmp_FwdInvItoE with late snoops from 1 other peers: entry   8
                            of line 000000c9a0 sent 1 WbMtoI and 2 AckCnflt, 1 and 3
                            expected``
==========================  ============================================================  ======

The release bound itself could not be lowered into a failure, because the
snoops are placed only once the data and completion are seen and no entry
outlived them by more than 2 cycles, so the fill-starvation check was shown
failing on a wrong expected answer. The fault of section 4 is its case's
own failing input.

7. Not run and weak
===================

The order checks of ``ring_second_request``, the WbMtoI and RspIWb order of
the victims and SnpInvItoE parts, the held snoops' answers and the data
checks were not seen to fail, since no input reaches them without a fault
in the design. Late snoops from two peers after AckCnflt were left out of
``cmp_fwd_late_snoops``. With two RdData, and in the sign-off command's simulator also
with two RdInvOwn, the testbench's home kept the slice's second AckCnflt
waiting for an answer that the slice had already sent, and the run did not
end. The paired-set check covers lookups that read the replacement word,
and not fills, whose start cannot be told at the macro pins from a tag
write slot. The fill-behind sweep reached the hit's placement once and the
snoop's four times. Mutants 0, 17 and 23 were not run. The bench build of
``make extra-bench`` fails an RTL assertion of the snoop receive queue
(``ca_head_queue.sv``, line 108) in the first cycle when started with
random initial values, which that target does not use. The gatesim group
was not run.
