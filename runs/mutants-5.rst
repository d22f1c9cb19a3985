.. ============================================================================
.. mutants-5.rst  Directed case for a second Cmp_FwdCode
.. ============================================================================

=====================================================
Run mutants-5: second Cmp_FwdCode at the link port
=====================================================

1. Runs
=======

Mutant 29 of the "all" draw survived every bench in runs mutants-3,
mutants-4 and signoff-5a. It sets bit 2 of ``served_state`` to 0 in the
compare ``served_state == STATE_M`` of entry 3's ``state_after``
(``ca_tracker_entry.sv``, 450), so that the entry records S in place of I
after it has answered a Cmp_FwdCode from M. One directed case was added to
``tb_directed`` and to the run table of the configuration's
``[[extra_bench]]``. It drives the link port from the bench itself, because
the testbench's home never sends the message that reaches the mutant. The
design was not changed. The table gives the runs of this record.

===============  ========  ============================================================
Run              Commit    Result
===============  ========  ============================================================
signoff-5a       99a9a1d   PASS: all 29 of 30 (96.7%), 3 equivalent, survivor 29
mutants-5-0      38028c9   PASS: all 30 of 30 (100%), control 18 of 20 (90.0%)
===============  ========  ============================================================

Run mutants-5-0 is ``signoff run --only mutants -j 2``. Its report reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 668 s
   all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release
   note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its ``mutants/mutants.csv`` gives the catch:

.. code-block:: text

   29,all,caught,tb_directed.case=second_cmp_fwd_code,"rtl/ca_tracker_entry.sv:450:
   u_tracker.g_entry[3].u_entry.g_miss.served_state[2] stuck at 0 in 'served_state ==
   STATE_M', in the logic of u_tracker.g_entry[3].u_entry.g_miss.state_after"

The RTL is the same in both runs, so the draw is the same. The table
compares them. Run signoff-5a recorded no control figure.

=======  ================  ================  =====
Draw     signoff-5a        mutants-5-0       Bar
=======  ================  ================  =====
all      29 of 30, 96.7%   30 of 30, 100%    85%
control  not recorded      18 of 20, 90.0%   70%
=======  ================  ================  =====

2. Mutant 29
============

2.1 The second forward is legal
-------------------------------

The interface datasheet, section 6.5, lists Cmp_FwdCode among the home's
answers to any AckCnflt. An entry that a snoop met after its last AckCnflt
sends AckCnflt again after the home's answer and waits for the next one,
and every later Cmp_Fwd message is answered from the state that the first
answer left, RspS or RspI with no data. Its table 6.7 gives I after a
SnpData that finds M, and RspI from I. The specification, section 6.6,
rule 7, settles a socket's RspCnflt for request R with that socket's next
AckCnflt and then sends the socket the Cmp_Fwd message for R if R is
active. Rule 3 completes R only with the answers to every Cmp_Fwd message
sent on its behalf, from each of the other sockets, so several sockets can
be sent one for the same request. Rule 8 sends the Cmp_Fwd message of a
queued request on any AckCnflt. No rule keeps the home from naming a second
request to an entry that has already answered one.

A home that orders the slice's RdInvOwn first, then RdData from a peer P1
and RdData from a peer P2, therefore sends the slice Cmp_FwdCode for P1 on
its first AckCnflt. P2's snoop met the entry after that AckCnflt, so the
entry sends AckCnflt again, and once P1's request has completed, P2's is
active and the home answers with Cmp_FwdCode for P2. The slice must answer
RspI with no data, because its first answer gave the line to P1 in M. The
testbench's home sends P2's request to P1 alone and holds the slice's
second AckCnflt for a further answer from the slice (run mutants-3), so it
cannot produce this order.

2.2 Case
--------

``second_cmp_fwd_code`` takes the link port from the system model and plays
the home and the peers P1 and P2 itself. Every message in both directions
still passes through the reference model, which checks each answer and
each forwarded line as before. The ring stop stays with the system model.
All 8 miss entries take part at once, each with a line of its own set. The
table gives the steps for one line.

====  =====================================================================
Step  Link traffic
====  =====================================================================
1     P1's SnpData reaches the slice before its miss and gets RspI
2     Ring ``RD_OWN`` misses, and the entry sends SnpInvOwn and RdInvOwn
3     20 cycles after RdInvOwn, the home sends DataC_E with ``with_cmp``
      and ``force_ack``, and the entry fills M and sends AckCnflt
4     P2's SnpData follows the AckCnflt and gets RspCnflt
5     10 cycles after the RspCnflt, Cmp_FwdCode for P1. The entry sends
      DataC_M to P1 with the line, RspFwdI and a second AckCnflt
6     1 + 9k cycles after it for the line of set 170 + k (1 to 64 cycles),
      Cmp_FwdCode for P2
====  =====================================================================

Each entry must then have answered the second Cmp_FwdCode RspI with no data
message, sent exactly two AckCnflt with P2's RspCnflt ahead of the second,
answered the ring with the line in M, and left no way of its set holding
the line. No message may follow within 80 cycles, and every entry number
from 0 to 7 must have held one of the lines. The case takes 586 cycles.
The failing input ``second_forward_answer`` expects RspS and fails in all 8
entries on that check alone.

2.3 Mutant off and on
---------------------

The case was run in the bench build of mutants-5-0 against its flattened
design, once with no mutant on and once with switch 29 on. The table gives
the results.

=========  =====  ==========================================================
Mutant     Exit   Result
=========  =====  ==========================================================
none       0      BENCH PASS, 8 of 8 entries answered RspI
29         1      BENCH FAIL, entry 3 answered RspS, 2 errors
=========  =====  ==========================================================

The run with the mutant on reported:

.. code-block:: text

   ERROR 444: Cmp_Fwd answered RspS, state I gives RspI
   ERROR 581: second Cmp_FwdCode: entry 3 (line 000000d2ad): answered the second
   Cmp_FwdCode RspS with 0 data messages after the first gave up M, RspI expected
   NOTE 586: second Cmp_FwdCode: 7 of 8 entries answered it RspI, gaps 1 to 64 cycles
   BENCH FAIL (2 errors)

The first line is the reference model's own check of the answer and the
second is the case's.

3. Not run and weak
===================

At 38028c9, ``make extra-bench`` passed all 18 cases, and ``make
extra-bench-cases`` saw each of its 20 failing inputs fail as it must,
including the new one. ``make bench``, the coverage and gatesim groups and
the run of every case in one simulation were not run. The mutant-off and
mutant-on runs used the sign-off command's own bench build of mutants-5-0,
with one seed. The order that the case plays is read from rules 7 and 8 and
is not the output of the testbench's home, so no model of the home checks
that the rest of the system could complete it. P1's snoop arrives only
ahead of the slice's miss, and the second forward is only Cmp_FwdCode,
because a second Cmp_FwdInvOwn is answered RspI from S as from I. The
control survivors 104 and 107 are as run xbench-2 found them. The draw of
the "all" set by the design's own bench is unchanged at 83.3%, and it is
that figure which binds at a release.
