.. ============================================================================
.. xbench-1.rst  Directed bench of review rows V13 and B12
.. ============================================================================

==========================================
Run xbench-1: directed bench, V13 and B12
==========================================

1. Runs
=======

The directed bench ``tb_directed`` (``tests/bench``) runs beside the
testbench as an extra bench of the sign-off configuration, one case per run
(``+case=NAME``, every case without it). Each case starts from its own
reset, prints its figures as ``FIGURE directed_*`` lines and ends in
``BENCH PASS`` or ``BENCH FAIL`` with a fatal error. The bounds and counts
that the cases check are named once, in ``tests/bench/directed_bounds.svh``.
The sign-off command counts the bench for coverage and mutants, and does not
run it in its bench group. ``make extra-bench`` builds it as the testbench
is built and runs every entry of its table. The table gives the runs, each
with an output folder of its own, and all at two jobs.

=================  ========  =====================================================
Run                Commit    Command and result
=================  ========  =====================================================
xbench-1           3d4dc15   ``signoff run --only lock,design,bench,coverage``:
                             coverage failed to build the bench (section 4)
xbench-2           d5f2989   the same groups: all passed
xbench-3           800b879   the same groups: all passed
xbench-mutants-1   800b879   ``signoff run --only mutants``: passed
xbench-4           997338f   lock, design, bench and coverage again after a
                             rename in the bench: all passed, same figures
=================  ========  =====================================================

2. Cases
========

V13 (design review) places a correctable error in the stored tag word of
two sets at once. The injection registers reach one set only, so one bit of
the word is inverted in the tag macro model through a probe bound into it.
A SnpData to a line in S of one set and a ring ``RD`` to a line in E of
the other are placed from P = R - 3 to P = R + 3, with the flipped bit in
the tag, the state or the check bits, in ways 0 to 3. Neither lookup
changes a tag word when it acts. Each pair must answer RspS and a hit in E
as if there were no error, read 2 in ``TAG_CE_COUNT``, leave every word of
both sets as it was before the bit was flipped, and answer within 100
cycles (interface datasheet, section 7.2). The datasheet gives no latency
for a lookup with a tag error, so that limit only tells a replay loop from
a slow answer. A lookup that is deferred behind the other's replay reads
its set twice before its rewrite, which the probe sees at the macro pins.
At least one placement must show it, or the case fails as void.

B12 (design review) sends a SnpInvItoE to a line in M of another set than
a ring ``RD`` hit to a line in E, alone and from P = R - 3 to P = R + 3. The
answer must be WbMtoI, RspIWb and WbIData in that order, with RspIWb
within 7 cycles alone and at every offset but P = R, and within 8 at P = R
(interface datasheet, section 6.8). The hit must keep its bound of 8 except
at P = R - 2 and R - 1, where the datasheet lifts it behind a snoop that
reads data. Every snooped line must then miss.

The table gives the figures of xbench-3, where both cases first passed.
xbench-4 and xbench-mutants-1 gave the same.

=============================================  =====  =======  ========
Figure                                         Bound  Design   Run
=============================================  =====  =======  ========
``directed_v13_read_cycles``                   100    18       xbench-3
``directed_v13_response_cycles``               100    16       xbench-3
``directed_v13_lowest_tag_ce_count``           2      2        xbench-3
``directed_v13_deferred_offsets``              >= 1   5 of 7   xbench-3
``directed_b12_rspiwb_alone_cycles``           7      7        xbench-3
``directed_b12_rspiwb_behind_hit_cycles``      8      8        xbench-3
``directed_b12_rspiwb_other_offsets_cycles``   7      7        xbench-3
``directed_b12_hit_cycles``                    8      7        xbench-3
=============================================  =====  =======  ========

The second error was found while the first replay was pending at P = R - 3
to R + 1, with the snoop first up to P = R - 1 and the ring read first from
P = R. At P = R + 2 and R + 3 the two lookups were too far apart. A
deferred ring read took 16 to 18 cycles to its first beat, and a deferred
snoop 15 and 16 to its response. The hit beside the SnpInvItoE took 11 and
12 cycles at P = R - 2 and R - 1, and 7 elsewhere.

.. code-block:: text

   NOTE 1787: V13 at P-R = -1: bits 38 and 5 of ways 2 and 2, read 18 cycles,
   response 10, TAG_CE_COUNT 2, 2 rewrites, one error deferred behind the other's replay
   NOTE 941: B12 at P-R = 0: RspIWb in 8 cycles, bound 8

3. Coverage and mutants
=======================

xbench-3 and xbench-4 reached 99.6% of lines (1,413 of 1,418) and 99.6%
of branches (517 of 519), against 516 of 519 for the testbench alone. The branch added
is the one in which a lookup finds a tag error while a replay is pending
(``ca_lookup.sv``, line 824), which no earlier run had reached.
xbench-mutants-1 built and passed both cases on the flattened design of the
mutant check, and caught 28 of 30 mutants and 19 of 20 control mutants, as
mutants-2 did. Survivors 2, 32 and 104 remain. Every mutant caught was
caught first by a run of the testbench.

4. Faults of the bench
======================

xbench-1 failed in the coverage build of the bench, where the C++ compile
of the generated model rejected an ``inside`` test of the case name against
the dynamic array of case names. The build of ``make extra-bench`` had
accepted it. The name is now looked up in a loop.

The bench of xbench-2 reached the tag macros and two flags of the lookup
pipeline by hierarchical paths inside the block. The mutant check simulates
a flattened copy of the design, in which the macro instances are named
``\u_lookup.u_tag_0.u_macro`` in the top and those flags do not exist, so
the bench could not have been built there. The words are now reached by a
probe module bound into the tag macro model, which both forms keep, and
which takes its way from the instance name. The deferred error is seen at
the macro pins in place of the flags, and gave the same 5 offsets. The
probe's requests, 24 reads and 2 writes before each pair in one time step,
then exceeded the simulator's limit of passes over the active region on the
flattened design. A set's 12 words are now read in one request, and each
request ends at the next falling edge. The bench then passed both cases on
the flattened design of an earlier mutant run, before xbench-3.

5. Failing inputs
=================

Each check that a bench input can reach was seen to fail once. The six
cases of ``tests/cases/extra_bench``, run by ``make extra-bench-cases`` (in
CI), give plusargs that replace a bound or count, and each run must fail
with every error line on that check. The table gives the first error of
each.

====================  ===============================================================  ======
Case                  First error                                                      Errors
====================  ===============================================================  ======
b12_alone_bound       ``B12 alone: RspIWb in 7 cycles, bound 6``                       7
b12_behind_hit_bound  ``B12 at P-R = 0: RspIWb in 8 cycles, bound 7``                  1
b12_hit_bound         ``B12 at P-R = -3: hit in 7 cycles, bound 6``                    5
v13_count             ``V13 at P-R = -3: TAG_CE_COUNT 2, 3 expected``                  7
v13_answer_limit      ``V13 at P-R = -3: read answered in 16 cycles and snoop in 10,   4
                      limit 15``
unknown_case          ``no case named no_such_case``                                   1
====================  ===============================================================  ======

The V13 fault itself was put back in a copy of the RTL outside the tree,
so that every lookup that finds an error rewrites and saves its words even
while a replay is pending. The case then failed with 14 errors. At
P = R - 3 to R - 1 the snoop's set was left with a word whose data check
bits differ from those before the error, at P = R and R + 1 the ring read
was answered in S with stale data and with poison, the data error counters
were left at 3 and 1, and no error was deferred. A copy of the bench
without the bound probe failed with ``0 tag macro probes found, ways
000000000000, 12 expected``. A make call whose run list held the wrong
count failed, and so did one of ``extra-bench-cases`` whose case passes.

6. Not run and weak
===================

The B12 order of WbMtoI, RspIWb and WbIData and the hit's state and line
checks were not seen to fail, since no input reaches them without a fault
in the design. V13 covers a snoop and a ring read, and not two state
updates, whose replays other entries' updates may start beside. Every error
lies in the way that holds the looked-up line. The limit of 100 cycles is
the bench's own, since the datasheet gives none. The gatesim group, which
does not run extra benches, was not run.
