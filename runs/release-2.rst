.. ============================================================================
.. release-2.rst  Release bars on the release layout
.. ============================================================================

=========================================
Run release-2: release bars on route-8
=========================================

1. Run
======

release-2 is ``make signoff SIGNOFF_ARGS=--release`` on commit ef72a5f:
the lock is compared in the project's tree (``LOCK PASS``), a clean clone
is built to GDS, ``signoff run --release`` runs every check on it with six
jobs, and the project's own checks follow. Commit ef72a5f changes no input
of the layout or of sign-off since df5702f, the commit of signoff-4, so
the run judges the release 1.0 layout. It repeats release-1, which was
stopped before its end.

The clone was built from synthesis to the merged GDS from 17:53 to 18:04
UTC on 2026-12-22 and gave the same final DEF as route-8, signoff-4 and
release-1, MD5 111387b4248603a3ad54e00e6b15c453. The sign-off run took
15,195 s and ended at 22:19, and the project's own checks ended at 22:22.

2. Verdict
==========

release-2 ended in ``SIGNOFF PASS`` with the release bars: 28 groups
passed, none failed, and nothing was pending. The verdicts in the order
printed, with the notes and the clone's lock line (not applicable there)
left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        15 of 15 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  crossings    2 of 2 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  grid         7 of 7 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  rtl          7 of 7 items passed, 826 s
   PASS  lvs          7 of 7 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  placement    4 of 4 items passed, 2651 s
   PASS  parasitics   3 of 3 items passed, 3001 s
   PASS  electrical   13 of 13 items passed, 3002 s
   PASS  slack        36 of 36 items passed, 3004 s
   PASS  corners      11 of 11 items passed, 3004 s
   PASS  power        3 of 3 items passed, 3314 s
   PASS  exceptions   3 of 3 items passed, 13782 s
   PASS  clocks       10 of 10 items passed, 13783 s
   PASS  constrained  19 of 19 items passed, 13783 s
   PASS  sdc          20 of 20 items passed, 13784 s
   PASS  macros       15 of 15 items passed, 13854 s
   PASS  ir           2 of 2 items passed, 14456 s
   PASS  routing      5 of 5 items passed, 15195 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS adamite_ca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock line is that of the clone, which has no locked files beside it;
the lock passed in the project's tree before the clone. Beside the groups
of signoff-4, the release bars add the record group. It compared each of
the 22 figures of ``runs/signoff.csv`` with the run's own, and every one
was equal (for example setup slack 0.006793 ns, hold slack 0.004041 ns,
power 265.21 mW, 102,910 timed endpoints and 2 exceptions). No figure was
missing from the file and none in the file went unmeasured. The mutants
group named the same three survivors as signoff-4 (2, 32 and control 104).

The figures of the groups read as in signoff-4. Some of them are given
below.

=================================  ===============================================
Item                               Figure
=================================  ===============================================
IR drop, VDD and VSS               2.15% (13.6 mV) and 2.47% (15.5 mV)
Port registers to mean arrival     21.5 ps SS, 24.2 ps TT, 25.6 ps FF, 3,672 registers
Clock-pin slew at TT               48.6 ps against 60 ps
Goals                              hit 7, snoop response 6, snoop data 8 cycles;
                                   miss ratio 0.945; die 163,965 um2
=================================  ===============================================

3. Project checks
=================

The project's checks that follow the sign-off run all passed on the clone,
and each of their bad-input cases failed as it must.

=======================  =========================================================
Check                    Result
=======================  =========================================================
Scan flush               32 chains, 1,382 cycles, 0 mismatches
Four-state reset         464 cycles, initialization 260 cycles, no unknown control
                         output
SLVT share               24.4% of 105,545 cells against 35%
Clock report             passes; the 1 ps port-window case fails on the window alone
Floorplan                20 of 20 items
Routed layout            7 of 7 items (0 markers, 0 of 114,717 nets unrouted)
Bus report               passes at SS and FF
Routed netlist           equivalent to the RTL with ``scan_en`` held at 0
=======================  =========================================================

4. Timing and size of the run
=============================

The sign-off sessions on the routed database ran one at a time, as in
signoff-4. The two constraint audits took 86 minutes (func, 19:01 to
20:27) and 87 minutes (shift, 20:29 to 21:56), so the whole run took
4.2 hours against five for signoff-4.

The final database is 779 MB against 282 MB after the ECO, and the final
DEF grows from 166 to 349 MB. The final DEF holds 2,259,623 components
against 125,392 in the DEF after the ECO: the filler cells that the final
stage places make up the difference (the SLVT check counts 2,154,041 taps
and fillers). A smaller database was not tried, since it would change the
release's flow.
