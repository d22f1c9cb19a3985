.. ============================================================================
.. signoff-5.rst  Sign-off of the release 1.1 layout
.. ============================================================================

=================================================
Run signoff-5: sign-off of the release 1.1 layout
=================================================

1. Run
======

signoff-5 is ``make signoff SIGNOFF_ARGS=--record`` on commit e5ce830. The
lock is compared in the project's tree (``LOCK PASS``, 6 locked files equal,
no pending row off the locked list), a clean clone is built to GDS, the
sign-off command runs every group on it with six jobs, and the project's own
checks follow. Commit e5ce830 holds the RTL of the release 1.1 freeze
(d0a34e9) and the flow of route-22.

The clone was built from synthesis to the merged GDS in about 22 minutes
from 20:52 UTC on 2026-12-23, and it gave the layout of route-20 and route-22
exactly: final DEF MD5 316b595111d248c1c139662f7e9f3a00, ECO DEF MD5
b81855fe69e49dd2cf0f16fbe8eabf38. The sign-off run took 7,290 s, and the
project's checks ended at 23:16.

2. Verdict
==========

signoff-5 ended in ``SIGNOFF PASS``, with every group that had something to
judge passed. The verdicts in the order printed, with the notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 189 s
   PASS  placement    4 of 4 items passed, 190 s
   PASS  crossings    2 of 2 items passed, 267 s
   PASS  grid         7 of 7 items passed, 635 s
   PASS  bench        15 of 15 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 931 s
   PASS  parasitics   3 of 3 items passed, 1087 s
   PASS  electrical   13 of 13 items passed, 1087 s
   PASS  slack        36 of 36 items passed, 1093 s
   PASS  corners      11 of 11 items passed, 1094 s
   PASS  equiv        6 of 6 items passed, 1098 s
   PASS  macros       15 of 15 items passed, 1188 s
   PASS  lvs          7 of 7 items passed, 1207 s
   PASS  power        3 of 3 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1660 s
   PASS  gatesim      24 of 24 items passed, 1687 s
   PASS  ir           2 of 2 items passed, 2182 s
   PASS  routing      5 of 5 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 4358 s
   PASS  mutants      2 of 2 items passed, 4434 s
   PASS  exceptions   3 of 3 items passed, 7287 s
   PASS  clocks       10 of 10 items passed, 7288 s
   PASS  constrained  19 of 19 items passed, 7288 s
   PASS  sdc          20 of 20 items passed, 7290 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adamite_ca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group is not applicable in the clone, which has no locked files
beside it, and its line is left out above. The lock is compared before the
clone, in the project's tree, where it passed. The project's checks after the run all passed: ``scan-flush`` (32
chains, 0 mismatches) and its cases, ``reset-x`` (0 cycles with unknown
control outputs after 260 cycles of initialization), ``check-slvt`` (24.4%
of 115,839 cells), ``clock-report``, ``check-floorplan`` (20 of 20),
``check-route`` (7 of 7, 0 markers, 0 nets without wire), ``bus-report``
and ``eqcheck-final`` (equivalent), each with its failing case.

``runs/signoff.csv`` now holds the 31 figures of this run. The figures that
also stood in release 1.0's table changed as below.

============================  =============  =============
Figure                        signoff-4      signoff-5
============================  =============  =============
``setup_slack_ns``            0.006793       0.004669
``hold_slack_ns``             0.004041       0.002992
``synth_cells``               73,356         76,840
``cell_area_um2``             16,781.6       18,117.5
``timed_endpoints``           102,910        109,660
``wire_length_um``            2.36e6         2.51e6
``power_mw``                  265.2          264.9
``miss_bandwidth_ratio``      0.945          0.945
``bench_miss_cycles``         15,234         15,241
``bench_wb_miss_cycles``      6,773          7,150
============================  =============  =============

The nine new figures are the throughput and contention figures of the
locked testbench: hit, write and link receive line intervals of 2, 2 and 3
cycles, a lookup interval of 1 cycle, a link transmit line interval of 4
cycles, contended snoop response and data of 9 and 11 cycles, and a ring
read that starts 40 cycles after 8 streaming snoops.

3. Timing
=========

The table gives the worst path of each mode and corner from the run's
timing reports. The shift mode's setup is that of its 10 ns shift clock.

=======  ======  ======  ==========  ================================================================
Mode     Corner  Check   Slack (ps)  Worst path
=======  ======  ======  ==========  ================================================================
func     SS      setup   +4.7        ``lnk_rx_flit[246]`` to ``u_link.rx_flit[246]``
func     SS      hold    +18.5       ``u_lookup.word[8][34]`` to ``u_lookup.stage4[32]``
func     TT      setup   +78.9       ``lnk_rx_flit[106]`` to ``u_link.rx_flit[106]``
func     TT      hold    +9.0        ``u_lookup.word[6][33]`` to ``u_lookup.inject_way[10]``
func     FF      setup   +116.0      ``lnk_rx_valid`` to ``u_link.rx_valid``
func     FF      hold    +3.0        ``u_data_array.column_head_3[25]`` to ``u_data_array.read_data[281]``
shift    SS      setup   +5,552.7    ``rs_rdata_ready`` to ``u_ring.u_read_data.head[202]``
shift    SS      hold    +18.5       as in ``func``
shift    TT      setup   +5,660.9    ``rs_req_valid`` to ``u_ring.u_request.head[37]``
shift    TT      hold    +9.0        as in ``func``
shift    FF      setup   +5,711.2    ``rs_req_valid`` to ``u_ring.u_request.head[71]``
shift    FF      hold    +3.0        as in ``func``
=======  ======  ======  ==========  ================================================================

The flow's final stage read +3.8 ps of setup and +3.0 ps of hold on the same
layout (route-20). Sign-off reads setup 0.9 ps better and hold equal. The
worst setup path is a link input to its port register, as in release 1.0,
and the worst hold path at FF runs from a column head of the data array to
the data-out register. The clocks group read a mean clock arrival of
391.0 ps at SS, 300.9 ps at TT and 249.4 ps at FF. Its 3,320 port registers
lie within 17.7, 19.4 and 23.1 ps of that mean against 38.45 ps (5% of the
period), and the clock-pin slew is 36.6 ps at TT against 60 ps.

4. Other figures
================

The table gives the other figures of the run that the specification bounds.

===============================  ===========================  ===================
Figure                           signoff-5                    Bound
===============================  ===========================  ===================
Static IR drop, ``VDD``          2.15% (13.5 mV)              3%
Static IR drop, ``VSS``          2.46% (15.5 mV)              3%
Power at the workload            264.9 mW, 219.8 mW of it in  reported
                                 the macros
Coverage, lines and branches     99.5% and 99.7% (99.5% and   90%
                                 99.3% by the locked bench)
Mutants, all                     29 of 30, 96.7% (83.3% by    85%
                                 the locked bench)
Mutants, control                 18 of 20, 90.0% (85.0% by    70%
                                 the locked bench)
DRC deck                         0 judged markers on 336 of   stock classes only
                                 1,680 windows
Synthesized cells                76,840 (76,534 logic)        170,000
Die area                         163,964 um2                  163,965 um2
===============================  ===========================  ===================

The drop of both rails is worst at the replacement macro (157.8, 324.0 um),
with every rail fed at its 22 pin shapes on M9. Mutant 29 is the survivor of
the "all" draw here, and mutant 18 was set aside by the command's rule (a
RAM's idle pins). Run mutants-5 catches 29 with the directed case
``second_cmp_fwd_code``, which came after this run's commit.

5. Not run and weak
===================

The run did not judge the release bars. At a release the mutant bars count
the locked testbench alone, which catches 83.3% of the "all" draw against
85%. ``signoff/pending`` holds two rows of ``make bench-sweep`` (sweep-1 to
sweep-3), which the sign-off command does not judge but which stay open at a
release. The SRAM timing views are typical only, so every path through a
macro is an estimate, and the DRC deck ran on the command's default draw of
336 windows, not on the whole die.
