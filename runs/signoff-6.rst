.. ============================================================================
.. signoff-6.rst  Sign-off of the release 1.2 layout
.. ============================================================================

=================================================
Run signoff-6: sign-off of the release 1.2 layout
=================================================

1. Run
======

signoff-6 is ``make signoff SIGNOFF_ARGS=--record`` on commit 1e81e40. The
lock is compared in the project's tree (``LOCK PASS``, 6 locked files equal,
no pending row off the locked list), a clean clone is built to GDS, the
sign-off command runs every group on it with six jobs, and the project's own
checks follow. Commit 1e81e40 holds the release 1.2 RTL (last changed at
c11b2ce) and the flow of route-24 (3791ead). The locked limits give the
block 2% of static IR drop per rail.

The clone was built from synthesis to the merged GDS from 16:35 to 16:56
UTC on 2026-12-24, and it gave the layout of route-24 exactly: final DEF
MD5 37deda448c1d4cccc5e384b82be955f9, ECO DEF MD5
177573fc3853bb04c87595c15d39db94. The sign-off run took 7,244 s, and the
project's checks ended at about 19:00.

2. Verdict
==========

signoff-6 ended in ``SIGNOFF PASS``, with every group that had something to
judge passed. The verdicts in the order printed, with the notes left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  placement    4 of 4 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  crossings    2 of 2 items passed, 408 s
   PASS  bench        15 of 15 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 849 s
   PASS  lvs          7 of 7 items passed, 1060 s
   PASS  macros       15 of 15 items passed, 1119 s
   PASS  electrical   13 of 13 items passed, 1200 s
   PASS  parasitics   3 of 3 items passed, 1203 s
   PASS  slack        36 of 36 items passed, 1208 s
   PASS  corners      11 of 11 items passed, 1208 s
   PASS  power        3 of 3 items passed, 1424 s
   PASS  rtl          7 of 7 items passed, 1455 s
   PASS  gatesim      24 of 24 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 2148 s
   PASS  routing      5 of 5 items passed, 2481 s
   PASS  drc          3 of 3 items passed, 4415 s
   PASS  mutants      2 of 2 items passed, 4497 s
   PASS  exceptions   3 of 3 items passed, 7240 s
   PASS  clocks       10 of 10 items passed, 7242 s
   PASS  constrained  19 of 19 items passed, 7242 s
   PASS  sdc          20 of 20 items passed, 7244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adamite_ca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group is not applicable in the clone, which has no locked files
beside it, and its line is left out above. The lock is compared before the
clone, in the project's tree, where it passed. The project's checks after
the run all passed: ``scan-flush`` (32 chains, 0 mismatches) and its cases,
``reset-x``, ``check-slvt`` (28.1% of 114,202 cells), ``clock-report``,
``check-floorplan``, ``check-route`` (0 markers, 0 of 123,338 nets without
wire), ``bus-report`` and ``eqcheck-final`` (equivalent), each with its
failing case.

``runs/signoff.csv`` now holds the 31 figures of this run. The figures that
changed from release 1.1 are below.

============================  =============  =============
Figure                        signoff-5      signoff-6
============================  =============  =============
``setup_slack_ns``            0.004669       0.003874
``hold_slack_ns``             0.002992       0.006364
``synth_cells``               76,840         77,545
``cell_area_um2``             18,117.5       18,246.5
``wire_length_um``            2.51e6         2.49e6
``power_mw``                  264.9          266.2
============================  =============  =============

3. Timing
=========

The table gives the worst path of each mode and corner from the run's
timing reports. The shift mode's setup is that of its 10 ns shift clock.

=======  ======  ======  ==========  ================================================================
Mode     Corner  Check   Slack (ps)  Worst path
=======  ======  ======  ==========  ================================================================
func     SS      setup   +3.9        ``lnk_rx_flit[252]`` to ``u_link.rx_flit[252]``
func     SS      hold    +19.8       ``u_data_array.column_head_0[103]`` to ``column_head_0[89]``
func     TT      setup   +80.0       ``lnk_rx_flit[163]`` to ``u_link.rx_flit[163]``
func     TT      hold    +10.6       ``u_link.lnk_tx_flit[95]`` to ``u_link.lnk_tx_flit[77]``
func     FF      setup   +118.7      ``lnk_rx_flit[25]`` to ``u_link.rx_flit[25]``
func     FF      hold    +6.4        ``u_data_array.column_head_0[103]`` to ``column_head_0[89]``
shift    SS      setup   +5,546.3    ``rs_req_valid`` to ``u_ring.u_request.head[41]``
shift    SS      hold    +19.8       as in ``func``
shift    TT      setup   +5,638.1    ``rs_req_valid`` to ``u_ring.u_request.u_store.count[1]``
shift    TT      hold    +10.6       as in ``func``
shift    FF      setup   +5,689.5    ``rs_req_valid`` to ``u_ring.u_request.u_store.count[1]``
shift    FF      hold    +6.4        as in ``func``
=======  ======  ======  ==========  ================================================================

The flow's final stage read +4.1 ps of setup and +6.4 ps of hold on the same
layout (route-24). The worst setup path is a link input to its port
register, as in releases 1.0 and 1.1, and the worst hold path at FF is a
scan connection between two column head registers. The clocks group read a
mean clock arrival of 397.4 ps at SS, 304.8 ps at TT and 252.7 ps at FF.
Its port registers lie within 18.1 ps of that mean at worst, against
38.45 ps (5% of the period), and the clock-pin slew is 35.9 ps against
60 ps.

4. Other figures
================

The table gives the other figures of the run that the specification bounds.

===============================  ===========================  ===================
Figure                           signoff-6                    Bound
===============================  ===========================  ===================
Static IR drop, ``VDD``          1.37% (8.7 mV)               2%
Static IR drop, ``VSS``          1.43% (9.0 mV)               2%
Power at the workload            266.2 mW, 219.8 mW of it in  reported
                                 the macros
Coverage, lines and branches     99.7% and 99.8% (99.7% and   90%
                                 99.3% by the locked bench)
Mutants, all                     30 of 30, 100% (83.3% by     85%
                                 the locked bench)
Mutants, control                 18 of 20, 90.0% (85.0% by    70%
                                 the locked bench)
Kit's DRC deck                   0 judged markers, 336 of     stock classes only
                                 1,680 windows
===============================  ===========================  ===================

The worst VSS point is the replacement macro ``u_lookup.u_repl.u_macro``
(157.79, 323.66 um), and the worst VDD point a clock balance buffer of the
ECO at (286.61, 86.13 um), both read from the IR group's voltage files.
The release 1.1 layout had read 2.15% and 2.46% (signoff-5). The power
group gives each macro its own power at the workload's activity plus the
specification's allowance: the replacement macro 7.53 mW, a data macro
6.63 mW and a tag macro 4.43 mW on average, which the flow's own drop check
takes as 7.5, 6.6 and 4.5 mW.

The control survivors were 102 and 107. Mutant 102 is caught by the
directed case ``same_socket_late_snoop``, which came after commit 1e81e40
(run mutants-7), and 107 is unreachable by legal traffic.

5. Not checked
==============

The release bars (``--release``) were not run, and the locked testbench
alone stays under the 85% bar for the "all" mutants on this draw. Current
density of the grid is not judged by the command, and no check of it was
made.
