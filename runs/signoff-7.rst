.. ============================================================================
.. signoff-7.rst  Sign-off of the release 1.3 layout
.. ============================================================================

=================================================
Run signoff-7: sign-off of the release 1.3 layout
=================================================

1. Run
======

signoff-7 is ``make signoff SIGNOFF_ARGS=--record`` on commit 5d9d94b. The
lock is compared in the project's tree (``LOCK PASS``), a clean clone is
built to GDS, the sign-off command runs every group on it with six jobs,
and the project's own checks follow. Commit 5d9d94b holds the release 1.3
RTL and the flow of route-24 (3791ead).

The clone was built from synthesis to the merged GDS from 22:07 to 22:28
UTC on 2026-12-24, and that build is the layout run route-25 (final DEF MD5
2dabc86fe41260911882a9ecbbf36d45). The sign-off run took 8,034 s, and the
project's checks ended at about 00:43 on 2026-12-25.

2. Verdict
==========

signoff-7 ended in ``SIGNOFF PASS``, with every group that had something to
judge passed. The verdicts in the order printed, with the notes left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 91 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  crossings    2 of 2 items passed, 309 s
   PASS  grid         7 of 7 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  bench        15 of 15 items passed, 936 s
   PASS  electrical   13 of 13 items passed, 1216 s
   PASS  parasitics   3 of 3 items passed, 1216 s
   PASS  slack        36 of 36 items passed, 1222 s
   PASS  corners      11 of 11 items passed, 1222 s
   PASS  power        3 of 3 items passed, 1278 s
   PASS  coverage     3 of 3 items passed, 1279 s
   PASS  lvs          7 of 7 items passed, 1311 s
   PASS  rtl          7 of 7 items passed, 1555 s
   PASS  macros       15 of 15 items passed, 1608 s
   PASS  ir           2 of 2 items passed, 1844 s
   PASS  gatesim      24 of 24 items passed, 1872 s
   PASS  routing      5 of 5 items passed, 2593 s
   PASS  drc          3 of 3 items passed, 4487 s
   PASS  mutants      2 of 2 items passed, 4553 s
   PASS  exceptions   3 of 3 items passed, 8031 s
   PASS  clocks       10 of 10 items passed, 8032 s
   PASS  constrained  19 of 19 items passed, 8032 s
   PASS  sdc          20 of 20 items passed, 8034 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adamite_ca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group is not applicable in the clone, which has no locked files
beside it, and its line is left out above. The lock is compared before the
clone, in the project's tree, where it passed. The project's checks after
the run all passed: ``scan-flush`` (32 chains, 0 mismatches) and its cases,
``reset-x``, ``check-slvt`` (16.0% of 111,809 cells), ``clock-report``,
``check-floorplan``, ``check-route`` (0 markers, 0 of 120,799 nets without
wire), ``bus-report`` and ``eqcheck-final`` (equivalent), each with its
failing case.

``runs/signoff.csv`` now holds the 31 figures of this run. The figures that
changed from release 1.2 are below.

============================  =============  =============
Figure                        signoff-6      signoff-7
============================  =============  =============
``setup_slack_ns``            0.003874       0.00223
``hold_slack_ns``             0.006364       0.005798
``synth_cells``               77,545         76,992
``cell_area_um2``             18,246.5       17,606.7
``wire_length_um``            2.49e6         2.33e6
``power_mw``                  266.2          263.5
============================  =============  =============

3. Timing
=========

The table gives the worst path of each mode and corner from the run's
timing reports of the functional mode.

=======  ======  ======  ==========  ================================================================
Mode     Corner  Check   Slack (ps)  Worst path
=======  ======  ======  ==========  ================================================================
func     SS      setup   +2.2        ``lnk_rx_flit[121]`` to ``u_link.rx_flit[121]``
func     SS      hold    +18.9       ``u_lookup.hit_way[6]`` to ``u_lookup.inject_way[11]``
func     TT      setup   +83.9       ``lnk_rx_flit[132]`` to ``u_link.rx_flit[132]``
func     TT      hold    +10.8       ``u_data_array.column_head_0[143]`` to ``column_head_0[122]``
func     FF      setup   +124.7      ``lnk_rx_flit[99]`` to ``u_link.rx_flit[99]``
func     FF      hold    +5.8        ``u_station.ring_w_out[83]`` to ``u_station.ring_w_out[24]``
=======  ======  ======  ==========  ================================================================

The flow's final stage read +2.3 ps of setup and +5.8 ps of hold on the
same layout (route-25). The worst setup path is a link input to its port
register, as in every earlier release, and the worst hold path at FF is a
scan connection between two station registers. The shift mode reads +5.8 ps
of hold at FF and +18.9 ps at SS, and +5,551.7 ps of setup at SS against
its 10 ns shift clock. The clocks group holds the port
registers within 14.1 ps of the mean arrival at worst, against 38.45 ps
(5% of the period), and reads a clock-pin slew of 37.5 ps against 60 ps.

4. Other figures
================

The table gives the other figures of the run that the specification bounds.

===============================  ===========================  ===================
Figure                           signoff-7                    Bound
===============================  ===========================  ===================
Static IR drop, ``VDD``          1.39% (8.77 mV)              2%
Static IR drop, ``VSS``          1.41% (8.90 mV)              2%
Power at the workload            263.5 mW, 219.8 mW of it in  reported
                                 the macros
Coverage, lines and branches     99.7% and 99.8% (99.7% and   90%
                                 99.3% by the locked bench)
Mutants, all                     30 of 30, 100% (83.3% by     85%
                                 the locked bench)
Mutants, control                 19 of 20, 95.0% (85.0% by    70%
                                 the locked bench)
Kit's DRC deck                   0 judged markers, 336 of     stock classes only
                                 1,680 windows
===============================  ===========================  ===================

The release 1.2 layout had read 1.37% and 1.43% (signoff-6), and the
flow's own drop check of route-25's clock-tree database reads 1.43% and
1.66%. The only control survivor is 107 (``force_ack`` stuck at 0 in a
tracker entry), which legal traffic does not reach. The directed case of
mutant 102 came after signoff-6's commit and now counts.

5. Not checked
==============

The release bars (``--release``) were not run, and the locked testbench
alone stays under the 85% bar for the "all" mutants on this draw. Current
density of the grid is not judged by the command, and no check of it was
made.
