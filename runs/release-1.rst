.. ============================================================================
.. release-1.rst  Release bars on the release layout (stopped before its end)
.. ============================================================================

===================================================
Run release-1: release bars on route-8 (no verdict)
===================================================

1. Run
======

release-1 is ``make signoff SIGNOFF_ARGS=--release`` on commit 0399232:
the lock is compared in the project's tree (``LOCK PASS``), a clean clone
is built to GDS, and ``signoff run --release`` runs every check on it with
six jobs. Commit 0399232 changes no input of the layout or of sign-off
since df5702f, the commit of signoff-4.

The clone was built from synthesis to the merged GDS in 34 minutes
(14:12 to 14:46 UTC on 2026-12-22) and gave the same final DEF as route-8
and signoff-4, MD5 111387b4248603a3ad54e00e6b15c453. Its final database,
``6_final.odb``, is 779,135,271 bytes, against 282,332,687 for the
database after the ECO (``5_3_eco.odb``); the final DEF grows from 166 to
349 MB over the same stage. What the final stage adds to the database was
not looked into.

2. Result
=========

The run had no verdict when the session that started it ended, and it
was stopped with it. By then 15 groups had passed and four had
nothing to judge, in the order printed, with the notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 120 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  bench        15 of 15 items passed, 227 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  crossings    2 of 2 items passed, 463 s
   PASS  grid         7 of 7 items passed, 1188 s
   PASS  gatesim      24 of 24 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  rtl          7 of 7 items passed, 2076 s
   PASS  lvs          7 of 7 items passed, 3000 s
   PASS  drc          3 of 3 items passed, 5420 s
   PASS  placement    4 of 4 items passed, 6529 s
   PASS  power        3 of 3 items passed, 7219 s

The clone's lock line is left out, since the clone has no locked files
beside it. The lock passed in the project's tree before the clone. The mutants group
named the same three survivors as signoff-4 (2, 32 and control 104).

3. Not run
==========

The electrical, parasitics, slack, corners, clocks, sdc,
constrained, exceptions, ir, macros, routing, goals, faults and record
groups had not reported, so the release bars' comparison of the run's
figures with ``runs/signoff.csv`` was not made, and the project's own
checks, which follow the sign-off run, did not run. No figure of this
record replaces one of signoff-4.

In signoff-4 the routed-database groups took from 3,749 s to 17,943 s,
since the sign-off command runs its sessions on the routed database one
at a time. A run of the release bars therefore needs about five and a
half hours from the clone to the verdict, and must start at the
beginning of a working session to end within it.
