.. ============================================================================
.. mutants-3.rst  Directed cases for five mutant survivors
.. ============================================================================

==================================================
Run mutants-3: directed cases for mutant survivors
==================================================

1. Runs
=======

The mutants group of the sign-off command failed at 87a8d47 with 25 of the
30 mutants of the "all" draw caught, against a bar of 26. Two directed cases
were added to ``tb_directed`` and to the run table of the configuration's
``[[extra_bench]]``, together with a probe that is bound into the clock gate
cell. The design was not changed. The table gives the runs of this record,
each ``signoff run --only mutants``.

===============  ========  ===========================================================
Run              Commit    Result
===============  ========  ===========================================================
mutants-3-0      87a8d47   FAIL: all 25 of 30 (83.3%), control 17 of 20 (85.0%)
mutants-3-1      4ea1e2b   PASS: all 27 of 30 (90.0%), control 17 of 20 (85.0%)
===============  ========  ===========================================================

The report of mutants-3-1 reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 96 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release

Each new case was also run in a build of the bench against the flattened
design of mutants-3-0, once with no mutant on and once with the survivor's
switch on. The table compares the draws before and after.

=======  ===============  ===============  =====
Draw     mutants-3-0      mutants-3-1      Bar
=======  ===============  ===============  =====
all      25 of 30, 83.3%  27 of 30, 90.0%  85%
control  17 of 20, 85.0%  17 of 20, 85.0%  70%
=======  ===============  ===============  =====

2. Survivors
============

The table lists the survivors of mutants-3-0 by their numbers in that run's
``mutants/mutants.csv``.

======  =======  ===============================================  ========================
Mutant  Draw     Change                                           Result
======  =======  ===============================================  ========================
0       all      ``!fill_reads`` stuck at 0 in                    killed by
                 ``fill_room_short`` (``ca_lookup_arbiter.sv``,   ``fill_room_write``
                 297)
23      all      ``SE`` of entry 3's lower line buffer clock      killed by ``scan_shift``
                 gate stuck at 0 (``ca_clock_gate.sv``, 12)
29      all      ``served_state == STATE_M`` in entry 3's         not reached, reason below
                 ``state_after`` with bit 2 stuck at 0
                 (``ca_tracker_entry.sv``, 450)
17      all      ``~scan_en`` in the write enable of tag macro    equivalent, reason below
                 2 with ``scan_en`` stuck at 0 (``ca_sram_tag.sv``,
                 20)
4       all      ``writeback`` after the re-answer step stuck at  equivalent, reason below
                 0 under ``if (ack_done)``, entry 0
                 (``ca_tracker_entry.sv``, 412)
104     control  ``late_tid == forward_tid`` stuck at 1, entry 4  not reached (run xbench-2)
107     control  ``late_tid != match_lookup.rtid`` stuck at 0,    not reached (run xbench-2)
                 entry 6
109     control  ``force_ack`` stuck at 0 in the data header      not reached (run xbench-2)
                 step, entry 6
======  =======  ===============================================  ========================

Mutant 0 counts the fill of a ``WB`` miss as short of read-data room, which
it never needs. After such a fill has waited eight cycles for any reason,
ring requests are then held until a fill starts, which the specification,
section 5.4, allows only behind a fill that waits for read-data or response
room. ``fill_room_write`` fills the read-data queue with four hits while
``rs_rdata_ready`` is low, which leaves one response slot free. It keeps the
set of a ``WB`` miss busy with a snoop to another line of that set every
four cycles, so that its fill waits for the set alone, and then sends an
``RD`` miss to another set. The ``RD`` must send its snoop before the fill
starts. On the design it did so 5 cycles after its transfer and 109 cycles
before the fill. With the mutant, the ring waited until eight snoops had
passed the waiting head and snoops gave way to the fill:

.. code-block:: text

   ERROR 708: RD miss beside a WB fill that waits for its set: RD transferred at 563
   sent its snoop at 600, after the fill started at 596

Mutant 23 acts only in scan shift, in which every clock gate must pass the
clock so that a gated register loads like any other. ``scan_shift`` fills
eight lines in E and M, holds ``scan_en`` high for 64 cycles with the clock
running and no traffic, and binds a probe into every instance of the clock
gate cell. Each of the 39 gates must give a gated pulse in every cycle of
the shift, no tag or replacement macro may be enabled, every tag word must
be as before, and every line must then hit with its data in its state. No
reset comes between, because initialization clears the tags. With the
mutant, one gate stayed off:

.. code-block:: text

   ERROR 686: scan shift: 64 gated cycles missing in 1 gates, first
   tb_directed.dut.u_tracker.g_entry[3].u_entry.u_lower_gate.u_icg.u_directed_gate_port

Mutant 29 changes the state that entry 3 records after answering
Cmp_FwdCode from M, S in place of I. That state is read only for a second
Cmp_Fwd answer, which follows when a snoop of another request met the entry
after its AckCnflt (specification, section 6.2), and only a second
Cmp_FwdCode then answers RspS in place of RspI. A case that did this in
every entry, with a first peer's RdData named by the Cmp_FwdCode and a
second peer's RdData as the late snoop, did not end on the design. The
testbench's home forwarded the second request to the first peer, which now
held M, and kept the slice's second AckCnflt waiting for an answer that the
slice had already sent, as run xbench-2 found with two late RdData. The home
forwards the second request to the slice only if the first peer has
completed before that request's snoop reaches it, but the first peer
completes only on the slice's forwarded data, after the window in which a
snoop can still set the entry's conflict. No input reaches the mutant with
the testbench's home as it is, so no case was added.

Mutant 17 keeps ``scan_en`` out of the write enable of tag macro 2, but the
macro's chip enable still carries it, and the macro model writes only with
its chip enable. The mutant changes the write pin alone while the macro is
disabled, so no input can show it. ``scan_shift`` holds the macros' enables
and contents to the rule in any case.

Mutant 4 changes the value that ``writeback`` takes in the completion
branch, which runs only while ``writeback`` is 0, and the step before it in
the same cycle can only set it to 0. In the flattened design the mutated
input of that multiplexer is ``answer ? 0 : writeback``, selected only
under ``completion && !writeback``, so both values are 0 and the mutant is
equivalent, as run xbench-2 found.

3. Not run and weak
===================

At 4ea1e2b, ``make extra-bench`` passed all 15 cases, ``make
extra-bench-cases`` saw each of its 17 failing inputs fail as it must, and
``make bench`` passed the lock, design and bench groups (15 of 15 bench
items). No failing input was added under ``tests/cases/extra_bench`` for
the two new checks, which were seen to fail only on their mutants. The gate probe judges the gated clock at the cell's
output and not the registers behind it, because the flattened design of the
mutant check has no path to them, and the scan case shifts no chain, since
the chains are stitched only in the layout. The coverage and gatesim groups
were not run. The draw of the "all" set by the design's own bench is
unchanged at 83.3%, and it is that figure which binds at a release.
