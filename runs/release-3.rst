.. ============================================================================
.. release-3.rst  Release bars on the release 1.1 layout
.. ============================================================================

=====================================================
Run release-3: release bars on the release 1.1 layout
=====================================================

1. Run
======

release-3 is ``make signoff SIGNOFF_ARGS=--release`` on commit 4cde6de. The
lock is compared in the project's tree (``LOCK PASS``), a clean clone is
built to GDS, ``signoff run --release`` runs every check on it with six
jobs, and the project's own checks follow. Commit 4cde6de holds the flow and
RTL of signoff-5, the figures that signoff-5 recorded in
``runs/signoff.csv``, and the directed case of run mutants-5, which does not
count at a release.

The run started at 23:20 UTC on 2026-12-23. The clone gave the same final
DEF as route-20 and signoff-5, MD5 316b595111d248c1c139662f7e9f3a00. The
sign-off run took 7,760 s, and the project's own checks ended at 01:48.

2. Verdict
==========

release-3 ended in ``SIGNOFF PASS`` with the release bars: 28 groups passed
and none failed. The verdicts in the order printed, with the notes and the
clone's lock line (not applicable there) left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 117 s
   PASS  bench        15 of 15 items passed, 131 s
   PASS  crossings    2 of 2 items passed, 173 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  grid         7 of 7 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  electrical   13 of 13 items passed, 1011 s
   PASS  parasitics   3 of 3 items passed, 1011 s
   PASS  slack        36 of 36 items passed, 1015 s
   PASS  corners      11 of 11 items passed, 1015 s
   PASS  rtl          7 of 7 items passed, 1159 s
   PASS  macros       15 of 15 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1354 s
   PASS  power        3 of 3 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1687 s
   PASS  routing      5 of 5 items passed, 2241 s
   PASS  mutants      2 of 2 items passed, 3712 s
   PASS  drc          3 of 3 items passed, 3855 s
   PASS  exceptions   3 of 3 items passed, 7758 s
   PASS  clocks       10 of 10 items passed, 7759 s
   PASS  constrained  19 of 19 items passed, 7759 s
   PASS  sdc          20 of 20 items passed, 7760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS adamite_ca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record group found each of the 31 figures of signoff-5 again within
its tolerance, the slacks, power and bench figures equal. The project's
checks after the run all passed: ``scan-flush`` and its cases, ``reset-x``,
``check-slvt`` (24.4%), ``clock-report``, ``check-floorplan`` (20 of 20),
``check-route`` (7 of 7), ``bus-report`` and ``eqcheck-final``
(equivalent).

3. Release bars
===============

At a release the coverage and mutant bars count the locked testbench
alone. The table gives those figures against signoff-5, where the directed
bench counted too.

=================  =========================  =========================  =====
Figure             signoff-5 (both benches)   release-3 (locked alone)   Bar
=================  =========================  =========================  =====
Lines              99.5%                      99.5%                      90%
Branches           99.7%                      99.3%                      90%
Mutants, all       29 of 30, 96.7%            26 of 30, 86.7%            85%
Mutants, control   18 of 20, 90.0%            17 of 20, 85.0%            70%
=================  =========================  =========================  =====

The release draw set aside mutants 18 and 24 by the command's rule (a RAM's
idle pins, unused reads or order of words, or scan mode) and drew others in
their place, so its "all" draw differs from signoff-5's, in which the locked
testbench alone caught 83.3%. The survivors of the locked testbench are
mutants 0, 7, 16 and 29 of the "all" draw and 92, 104 and 107 of the control
draw. The directed cases catch all but 104 and 107 in the draw of signoff-5: 0
by ``fill_room_write``, 7 by ``upper_half_error``, 16 by
``retry_beside_snoop`` and 92 by ``forwarding_snoop_stream``, and 29 by
``second_cmp_fwd_code`` in run mutants-5. Control mutants 104 and 107 are
unreachable by legal traffic (run xbench-2).

4. Not run and weak
===================

``signoff/pending`` still holds the two rows of ``make bench-sweep``
(sweep-1 to sweep-3), faults of the locked testbench's models that the
sign-off command does not judge. The release figure of the "all" mutants
rests on the command's redraw of two mutants. The SRAM timing views are
typical only, so every path through a macro is an estimate, and the DRC
deck ran on 336 of the die's 1,680 windows.
