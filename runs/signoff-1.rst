.. ============================================================================
.. signoff-1.rst  Full sign-off runs on the routed design
.. ============================================================================

==================================
Run signoff-1: full sign-off runs
==================================

1. Runs
=======

``signoff run signoff/adamite_ca.toml -j 4`` ran three times on a checkout of
the committed tree, with the layout files of one routed run copied into its
build folder. The first two were stopped before their end, because each
fault that they had shown by then was being fixed in the flow.

================  ==========  ===========  =========================================
Run               Layout      Commit       Reached
================  ==========  ===========  =========================================
signoff-1a        route-2     9a2b214      every group up to the functional timing
                                           at SS and TT and the deck's DRC windows
signoff-1b        route-5     c24faaa      up to gatesim
signoff-1c        route-6c    5566003      every group but the shift mode's timing,
                                           power, IR drop, goals and record
================  ==========  ===========  =========================================

2. Findings and fixes
=====================

Signoff-1a found the faults below, each fixed before the final run.

* ``structure``: one constant output (``lnk_rx_credit[1]``) and nine unread
  inputs (reserved and unused request bits, the NDR transmit credit). Each is
  listed under ``[[allow]]`` with its reason from the interface datasheet.
* ``mutants``: the bench's reference model rejected the transaction number of
  the snoop-writeback entry (B8 of the review table), so the run without a
  mutant failed. The bench was corrected.
* ``placement``: one ring-stop register stood over the edge of its placement
  region. The regions are now drawn on the site and row grid.
* ``electrical`` (timing reports at SS): 92 slew misses, up to 440 ps against
  320 ps, on the scan enable tree, which the repair passed over because case
  analysis holds it constant. The repair now lifts that case for its run.
* ``drc``: 2,000 markers of rule V6.S.1-2-3, the spacing of the V6 cuts in the
  grid's M6-to-M9 via stacks (34 nm against 45 nm), which stock blocks do not
  break. The stacks now have a 114 nm cut pitch.
* Setup at SS in ``func``: -47.3 ps, against -47.5 ps in the flow's own
  extraction of the same layout.

3. Final run
============

Signoff-1c ran on the final run route-6c. Beside it, ``signoff run ...
--only slack,clocks,electrical,sdc,constrained,exceptions`` ran on the same
checkout, so that the functional timing came earlier. The excerpt gives the
verdicts that the whole run printed, and the timing reports' first lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: region placement (1): u_ring.u_response.head[27]$_DFFE_PP_
   PASS  crossings    2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed

   timing/func/SS/setup.rpt   0.0082   slack (MET)      u_lookup.word[8][34] to u_lookup.stage3[133]
   timing/func/SS/hold.rpt    0.0207   slack (MET)
   timing/func/FF/hold.rpt   -0.0085   slack (VIOLATED) lnk_rx_flit[188] to u_link.rx_flit[188]
   timing/func/FF/setup.rpt   0.1276   slack (MET)
   timing/func/TT/setup.rpt   0.0886   slack (MET)
   timing/func/TT/hold.rpt    0.0041   slack (MET)

The slew, capacitance and fanout reports at SS and FF held no miss. The
deck's windows that had run (115) held markers of four rules that stock
blocks do not break: V6.S.1-2-3 (1,687), M4.S.2 (478), M7.W.2 (158) and
GCUT.AUX.1 (146). The V6 markers and the M7 shapes lie in the grid's
M6-to-M9 via stacks, for example at (154.86, 272.54) um, with the cuts still
34 nm apart, so the wider cut pitch that the grid script gives that
connection did not reach its V6 arrays.

The flow's own timing of the same layout gave +1.0 ps of setup and -3.0 ps
of hold in the functional mode. The sign-off timing reads its own
extraction and its own mean arrival at each corner, and gave +8.2 ps and
-8.5 ps.


The mutant check passed with two survivors of 30 and three of 20 in the
control logic, which have no test yet. Survivors 2 and 32 and control
survivor 104 sit in the entry kept for snoop writebacks, which never copies
a line and only ever receives a plain Cmp, so only traffic outside the
protocol could show them. Control survivor 106 delays a fill by one cycle
with no change seen at the ports. Control survivor 90 (entry 4's
``late_nid`` after a late snoop) needs a late snoop followed by a forward
that names the same requester, which no run yet makes.

4. Not checked
==============

The run was stopped at the end of the session before the shift mode's
timing, the routing check, power, IR drop, the goals (among them the block's
2% drop share and the frozen die area) and the record had reported, so
``runs/signoff.csv`` was not written. The flow's own checks of route-6c ran
in full: scan flush of all 32 chains and its two failing cases, SLVT share
18.6%, the floorplan check (20 of 20), the routed layout check (0 markers, 0
unrouted nets, 0 wiring faults, 0 antennas; slack open as listed), the clock
report (every port register within 21.4 ps of the mean) and the proof of the
routed netlist against the RTL (equivalent).

