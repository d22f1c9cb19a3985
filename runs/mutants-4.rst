.. ============================================================================
.. mutants-4.rst  Directed cases for the upper half and the retry interlock
.. ============================================================================

=========================================================
Run mutants-4: upper half correction and retry interlock
=========================================================

1. Runs
=======

The mutants group of the sign-off command failed at e1cd682 with 25 of the
30 mutants of the "all" draw caught, against a bar of 26. Two directed cases
were added to ``tb_directed`` and to the run table of the configuration's
``[[extra_bench]]``, together with a probe that is bound into the data
macro model. The design was not changed. The table gives the runs of this
record, each ``signoff run --only mutants``.

===============  ========  ===========================================================
Run              Commit    Result
===============  ========  ===========================================================
mutants-4-0      e1cd682   FAIL: all 25 of 30 (83.3%), control 18 of 20 (90.0%)
mutants-4-1      2916ad1   ERROR: the bench did not start (``Text file busy``)
mutants-4-2      2916ad1   PASS: all 27 of 30 (90.0%), control 18 of 20 (90.0%)
===============  ========  ===========================================================

Run mutants-4-1 stopped before any mutant ran, because the command could not
execute the run script that it had just written for the first directed case:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 125 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench1/case=v13_two_sets.sh: Text file busy

The same command on the same commit then ran to the end. The report of
mutants-4-2 reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 153 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: all: 76.7% by the design's own bench alone, which is what binds at a release

Each new case was also run in a build of the bench against the flattened
design of mutants-4-0, once with no mutant on and once with the survivor's
switch on. The table compares the draws before and after.

=======  ===============  ===============  =====
Draw     mutants-4-0      mutants-4-2      Bar
=======  ===============  ===============  =====
all      25 of 30, 83.3%  27 of 30, 90.0%  85%
control  18 of 20, 90.0%  18 of 20, 90.0%  70%
=======  ===============  ===============  =====

2. Survivors
============

The table lists the survivors of mutants-4-0 by their numbers in that run's
``mutants/mutants.csv``.

======  =======  ===============================================  ========================
Mutant  Draw     Change                                           Result
======  =======  ===============================================  ========================
7       all      ``upper_syndrome[8]`` stuck at 1 in the compare  killed by
                 of ``upper_corrected`` (``ca_data_out.sv``,      ``upper_half_error``
                 180)
16      all      bit 7 of ``third.line`` inverted in              killed by
                 ``third.line[7:0] == set`` of ``retry_ready``    ``retry_beside_snoop``
                 (``ca_pkg.sv``, 202)
4       all      ``writeback`` after the re-answer step stuck at  equivalent (mutants-3)
                 0 under ``if (ack_done)``, entry 0
                 (``ca_tracker_entry.sv``, 412)
18      all      ``~scan_en`` in the write enable of tag macro    equivalent (mutants-3,
                 2 with ``scan_en`` stuck at 0                    there numbered 17)
                 (``ca_sram_tag.sv``, 20)
29      all      ``served_state == STATE_M`` in entry 3's         not reached (mutants-3)
                 ``state_after`` with bit 2 stuck at 0
                 (``ca_tracker_entry.sv``, 450)
104     control  ``late_tid == forward_tid`` stuck at 1, entry 4  not reached (run xbench-2)
107     control  ``late_tid != match_lookup.rtid`` stuck at 0,    not reached (run xbench-2)
                 entry 6
======  =======  ===============================================  ========================

Mutant 7 acts on one of the 256 syndrome compares of the upper half, the one
of data bit 34, whose column is 0x070. With bit 8 of the syndrome forced to
1 the compare never matches, so a single error in bit 34 of the upper half
leaves the decoder uncorrected, while the error is still counted. The error
injection of ``INJECT_CTRL`` reaches only the low 65 bits of the lower half,
so no earlier run had an error in the upper half. ``upper_half_error``
flips each of the 256 bits of the upper half in turn, through a probe in the
data macro model, under a line in M. The line is read from the ring and
then forwarded to a peer by a SnpData, and both must carry the line
corrected (interface datasheet, section 7.1). ``DATA_CE_COUNT`` must then
read 512. Every bit is tried because the mutated compare belongs to one bit
alone. With the mutant, the read and the forward of bit 34 were wrong:

.. code-block:: text

   ERROR 4370: upper half error in bit 34: read of line 0000040a3e returned 20e7122d4591f8b4..,
   latest 20e7122d4591f8b4..
   ERROR 4411: upper half error in bit 34: socket 1 holds 20e7122d4591f8b4.. in M, latest
   20e7122d4591f8b4..
   NOTE 30545: upper half error: 256 bits read and forwarded, 2 failed, DATA_CE_COUNT 512

Mutant 16 changes the same-set interlock of a retry place against the
lookup in A3 (specification, section 5.3, rule 1). A lookup in A3 that
writes a tag word holds the tag write slot, in which no source starts, and
one that rewrites the replacement word holds the set through the pair term
of the interlock, which the mutant leaves as it is. The mutant therefore
shows only beside a lookup that proceeds at A3 without a write, such as a
snoop that answers RspI, and then only as a retry place that starts one
cycle early. Its tags and the tracker are the same in that cycle, so the
outcome of the place's lookup does not change, and the case checks the
start cycle that rule 1 fixes. ``retry_beside_snoop`` parks a ring RD behind
a miss to its line with a home round trip of 280 cycles, so that the place
is offered every 19 cycles. Fourteen SnpData to absent lines of the set then
arrive 13 cycles apart. Each snoop's tag read is found from its RspI, which
leaves 5 cycles after the read, and no read of the set may come within 3
cycles of it. The case is void unless a place attempt was delayed by one
cycle with the snoop in A3, which happened 4 times on the design. With the
mutant, the place started in each of those cycles:

.. code-block:: text

   ERROR 650: retry place beside a snoop: set 90 read at 86, 3 cycles after the RspI snoop's
   read at 83
   ERROR 650: retry place beside a snoop: set 90 read at 125, 3 cycles after the RspI snoop's
   read at 122

Both reads of the parked line must also return it whole, the parked one in
E.

Survivors 4, 18 and 29 and the control survivors 104 and 107 are as run
mutants-3 and run xbench-2 found them. No legal input was found for 29,
because the system model's home still cannot send a second forward request
after an answer from M.

3. Not run and weak
===================

At 2916ad1, ``make extra-bench`` passed all 17 cases, and ``make
extra-bench-cases`` saw each of its 19 failing inputs fail as it must,
including the two new ones, which raise the per-bit count of
``upper_half_error`` and the delayed attempts that ``retry_beside_snoop``
needs. ``make bench`` passed the lock, design and bench groups. The check
of ``retry_beside_snoop`` is a cycle check of rule 1 and not of a result,
because no result of the place's lookup differs under the mutant. It also
depends on the RspI leaving a fixed 5 cycles after the snoop's read, which
the case measures on a snoop alone and checks on every later snoop. The
coverage and gatesim groups were not run. The draw of the "all" set by the
design's own bench is unchanged at 76.7%, and it is that figure which binds
at a release.
