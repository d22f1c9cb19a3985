.. ============================================================================
.. signoff-3.rst  Sign-off runs on route-8
.. ============================================================================

==================================
Run signoff-3: sign-off of route-8
==================================

1. Runs
=======

Four sign-off runs were made on run route-8, whose ECO and final stage
extract the routed wires as sign-off does (``runs/route-8.rst``).

================  ==========================  ==============================================
Run               Tree                        Groups
================  ==========================  ==============================================
signoff-3a        working tree on 229b8ad     slack alone
signoff-3b        working tree on 2f05d84     macros, grid, routing, ir, lvs, clocks,
                                              levels, goals, faults
signoff-3d        working tree on 69c195a     clocks, sdc, constrained, exceptions, with
                                              ``patience = 3``
signoff-3c        clean clone of 2f05d84      every group, both modes, SS, TT and FF, with
                                              ``--record`` (``make signoff``)
================  ==========================  ==============================================

signoff-3c built the clean clone to GDS with the same 6_final.def as the
working tree (equal MD5 sums), so the three runs judged one layout. The lock
was compared in the project's tree before the clone (``LOCK PASS``).

2. Timing
=========

signoff-3a read setup at SS +6.8 ps and hold at FF +4.0 ps, and failed only
because the pending row of signoff-2b's setup miss had nothing left to
cover. The row was taken out before signoff-3c. The first lines of
signoff-3c's timing reports:

.. code-block:: text

   timing/func/SS/setup.rpt    0.0068 slack (MET)  lnk_rx_flit[155] to u_link.rx_flit[155]
   timing/func/SS/hold.rpt     0.0169 slack (MET)
   timing/func/TT/setup.rpt    0.0826 slack (MET)
   timing/func/TT/hold.rpt     0.0081 slack (MET)
   timing/func/FF/setup.rpt    0.1214 slack (MET)
   timing/func/FF/hold.rpt     0.0040 slack (MET)  u_station.ring_e_out[171] to u_station.ring_e_out[202]/SI
   timing/shift/SS/setup.rpt   5.5551 slack (MET)
   timing/shift/FF/hold.rpt    0.0040 slack (MET)

The flow's final stage read +3.6 ps of setup and +4.0 ps of hold on the
same layout, so the flow is now within 3.2 ps of sign-off, on the safe
side. Before route-8 it read input paths at least 5 ps better than
sign-off.

3. Verdicts of signoff-3c
=========================

signoff-3c ended in ``SIGNOFF FAIL``: 22 groups passed, the goals group
failed on the block's own IR drop share, and the four groups that read the
constraint audit ended in an error. The verdicts in the order printed, with
the notes and the clone's inapplicable lock line left out:

.. code-block:: text

   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  bench        15 of 15 items passed, 139 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  placement    4 of 4 items passed, 904 s
   PASS  rtl          7 of 7 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  lvs          7 of 7 items passed, 1519 s
   PASS  crossings    2 of 2 items passed, 1684 s
   PASS  grid         7 of 7 items passed, 1839 s
   PASS  mutants      2 of 2 items passed, 2991 s
   PASS  drc          3 of 3 items passed, 3758 s
   PASS  power        3 of 3 items passed, 3784 s
   PASS  electrical   13 of 13 items passed, 4210 s
   PASS  parasitics   3 of 3 items passed, 4212 s
   PASS  slack        36 of 36 items passed, 4215 s
   PASS  corners      11 of 11 items passed, 4215 s
   PASS  ir           2 of 2 items passed, 8513 s
   PASS  macros       15 of 15 items passed, 8577 s
   ERROR sdc          0 of 1 items passed, 12177 s
   ERROR exceptions   0 of 1 items passed, 12177 s
   ERROR clocks       0 of 1 items passed, 12177 s
   ERROR constrained  0 of 1 items passed, 12177 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  routing      5 of 5 items passed, 12602 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        5 of 6 items passed, 0 s
         fail ir_drop_pct: 2.4681 (at most 2)
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The run's figures, which ``runs/signoff.csv`` now holds:

.. code-block:: text

   setup_slack_ns=0.006793  hold_slack_ns=0.004041  period_ns=0.769
   bench_hit_latency_cycles=7  bench_snoop_response_cycles=6  bench_snoop_data_cycles=8
   miss_bandwidth_ratio=0.94525  synth_cells=73356  cell_area_um2=16782
   core_area_um2=1.6044e+05  die_area_um2=1.6396e+05  power_mw=265.21
   wire_length_um=2.3606e+06

**Constraint audit.** The audit re-reads each mode's constraints command by
command, and the effective SDC holds 2,426 input and 2,326 output delay
commands, one for each port and bound. In signoff-3b and signoff-3c each
mode's audit was still running when a tool's default hour ran out, and
signoff-2b had been stopped during the audits, so the clocks, sdc,
constrained and exceptions groups have never been judged. The configuration now gives every tool three times
as long (``patience = 3``). A run of those four groups alone started with it
(signoff-3d) had not ended when this record was written.

**IR drop.** With the workload's activity and every M9 pin shape of a rail
as an ideal source, the drop is 2.15% on VDD and 2.47% on VSS. Both are
within the specification's 3%, and the ir group passes, but both are over
the 2% that the block keeps for itself, leaving the top level 0.85% and
0.53% for its own grid. signoff-3b read the same figures. The flow's own
check had read 1.10% and 1.12% on the clock-tree database at an activity of
0.1 (run ir-2), so that check understates the drop and cannot stand in for
sign-off's. Both misses are listed in ``signoff/pending``.

The project's own checks of ``make signoff`` all passed on the same
checkout: the scan flush of 32 chains (1,382 cycles, 0 mismatches) with its
two failing cases, the four-state reset check (0 unknown control outputs),
the SLVT share (24.4%), the clock report (every port register within 30 ps
of the mean), the floorplan and routed-layout checks, the bus report (every
stage at +5.4 ps or more) and the proof of the routed netlist against the
RTL (equivalent).

4. Notes and what was not checked
=================================

* The RTL check proved all but 234 of 72,994 compare points; those, the
  lower syndrome registers among them, rest on 20,000 random cycles.
* The equivalence checks compare with ``scan_en`` held at 0, and leave the
  scan outputs out. The project's scan flush covers the chains.
* The drc group ran on 336 of 1,680 windows, drawn by the command, and
  left 171,927 markers in 14 rules that stock blocks break too unjudged.
* LVS traces the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted, and the SRAMs are black boxes taken
  as their LEF pins.
* Power and IR drop count the macros only as their Liberty views state, and
  the activity comes from a simulation without cell delays. The IR drop
  takes every M9 pin shape of a rail as an ideal source.
* The mutant survivors are those of signoff-2b (``runs/signoff-2.rst``).
* signoff-3b's goals group failed on every bench and area figure because
  its ``--only`` list ran no group that measures them. Its clocks group
  ended in the same time-out as signoff-3c's.
