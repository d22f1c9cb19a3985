.. ============================================================================
.. signoff-5a.rst  Partial sign-off of the release 1.1 layout
.. ============================================================================

=====================================================
Run signoff-5a: partial sign-off of the 1.1 layout
=====================================================

1. What ran
===========

The sign-off command ran on the release 1.1 layout of run route-20 in the
working tree at commit 99a9a1d, with its own output folder, six tools at a
time and without ``--record``:

.. code-block:: text

   signoff run signoff/adamite_ca.toml -j 6 --only lock,design,bench,coverage,
     mutants,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,
     routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,
     electrical,levels,goals --out build/signoff/r20

The commits after 99a9a1d change no input of the layout, and run route-22
rebuilt route-20's final DEF exactly from them. The constraint audit
(``sdc``, ``constrained`` and ``exceptions``) was left out. Its
constraints are unchanged since release 1.0's audit in signoff-4, and
``make ci`` runs it on the placed layout through the early sign-off, which
passed on route-20. The groups ``frozen``, ``rebuilt``, ``faults`` and
``record`` belong to a clean run and were not asked for.

2. Results
==========

The table gives each group that reported, in the order it ended.

==============  =========  ==========  =================================================
Group           Verdict    Items       Note
==============  =========  ==========  =================================================
size            PASS       2 of 2
antenna         N/A                    the kit has no antenna rules
structure       PASS       7 of 7
design          PASS       14 of 14
placement       PASS       4 of 4
grid            PASS       7 of 7
equiv           PASS       6 of 6      compared with ``scan_en`` = 0
crossings       PASS       2 of 2
coverage        PASS       3 of 3      99.5% lines, 99.3% branches by the locked bench
bench           PASS       15 of 15    every throughput goal met
electrical      PASS       13 of 13
parasitics      PASS       3 of 3
slack           PASS       36 of 36    SRAM paths are estimates (typical views)
corners         PASS       11 of 11
macros          PASS       15 of 15
lvs             PASS       7 of 7      traced to the cells' pins, no device deck
power           PASS       3 of 3      265 mW at the workload
rtl             PASS       7 of 7
ir              PASS       2 of 2      2.15% VDD, 2.46% VSS
gatesim         PASS       24 of 24
routing         PASS       5 of 5
drc             PASS       3 of 3      336 of 1,680 windows
mutants         PASS       2 of 2      all 29 caught, 3 equivalent, 1 survivor
==============  =========  ==========  =================================================

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 3962 s
           note: the deck ran on 336 of the die's 1680 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4048 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

3. Not finished or not checked
==============================

The groups ``clocks``, ``levels`` and ``goals`` had not ended when the run
was stopped for the end of the working session, about two hours after its
start, so the run has no verdict and no ``report.json``. The constraint
audit and the clean-run groups were not run. At a release the mutant bar
counts the locked testbench alone, which catches 83.3% of the "all" draw
against 85%.
