.. ============================================================================
.. signoff-4.rst  Release sign-off of route-8
.. ============================================================================

==========================================
Run signoff-4: release sign-off of route-8
==========================================

1. Runs
=======

Two sign-off runs were made on the layout of run route-8. The release run,
signoff-4, is ``make signoff SIGNOFF_ARGS=--record`` on commit df5702f: the
lock is compared in the project's tree (``LOCK PASS``), a clean clone is
built to GDS, and every check runs on it with six jobs. Beside it,
signoff-4a ran the clocks, sdc, constrained and exceptions groups alone on
the working tree, with an output folder of its own.

================  ==========================  ============================================
Run               Tree                        Groups
================  ==========================  ============================================
signoff-4         clean clone of df5702f      every group, both modes, SS, TT and FF, with
                                              ``--record``; ``patience = 4``
signoff-4a        working tree on d337f3a     clocks, sdc, constrained, exceptions;
                                              ``patience = 3``
================  ==========================  ============================================

The clone took 15 minutes from synthesis to the merged GDS (01:42 to 01:57)
and built the same final DEF as route-8, MD5 111387b4248603a3ad54e00e6b15c453
in both, so the release layout is route-8 exactly. The sign-off run itself
took 17,943 s, five hours, and the project's own checks followed it.

2. Verdict
==========

signoff-4 ended in ``SIGNOFF PASS``. Every group that had something to
judge passed, and the pending list was empty. The verdicts in the order
printed, with the notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        15 of 15 items passed, 101 s
   PASS  design       14 of 14 items passed, 146 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  crossings    2 of 2 items passed, 284 s
   PASS  placement    4 of 4 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  rtl          7 of 7 items passed, 1274 s
   PASS  lvs          7 of 7 items passed, 2707 s
   PASS  drc          3 of 3 items passed, 2944 s
   PASS  electrical   13 of 13 items passed, 3743 s
   PASS  parasitics   3 of 3 items passed, 3745 s
   PASS  slack        36 of 36 items passed, 3749 s
   PASS  corners      11 of 11 items passed, 3749 s
   PASS  grid         7 of 7 items passed, 10188 s
   PASS  power        3 of 3 items passed, 10547 s
   PASS  exceptions   3 of 3 items passed, 16509 s
   PASS  clocks       10 of 10 items passed, 16510 s
   PASS  constrained  19 of 19 items passed, 16510 s
   PASS  sdc          20 of 20 items passed, 16511 s
   PASS  ir           2 of 2 items passed, 17188 s
   PASS  macros       15 of 15 items passed, 17343 s
   PASS  routing      5 of 5 items passed, 17943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adamite_ca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group is not applicable in the clone, which has no locked files
beside it, and its line is left out above. The lock is compared before the
clone, in the project's tree, where it passed. ``runs/signoff.csv`` holds the run's 22
figures, the 19 of signoff-3c with equal values and three new ones from the
constraint audit (102,910 timed endpoints, 2 exceptions, no excepted
endpoint).

3. Timing
=========

The table gives the worst path of each mode and corner from the run's
timing reports. The shift mode's setup is that of its 10 ns shift clock.

=======  ======  ======  ==========  =============================================================
Mode     Corner  Check   Slack (ps)  Worst path
=======  ======  ======  ==========  =============================================================
func     SS      setup   +6.8        ``lnk_rx_flit[155]`` to ``u_link.rx_flit[155]``
func     SS      hold    +16.9       ``u_station.ring_e_out[171]`` to ``u_station.ring_e_out[202]``
func     TT      setup   +82.6       ``lnk_rx_flit[180]`` to ``u_link.rx_flit[180]``
func     TT      hold    +8.1        ``u_station.ring_e_out[171]`` to ``u_station.ring_e_out[202]``
func     FF      setup   +121.4      ``lnk_tx_credit[0]`` to ``u_link.tx_grant[0]``
func     FF      hold    +4.0        ``u_station.ring_e_out[171]`` to ``u_station.ring_e_out[202]``
shift    SS      setup   +5,555.1    ``rs_wdata_valid`` to ``u_ring.write_beats[0][21]``
shift    SS      hold    +16.9       ``u_station.ring_e_out[171]`` to ``u_station.ring_e_out[202]``
shift    TT      setup   +5,663.5    ``rs_req_valid`` to ``u_ring.u_request.u_store.storage[1][53]``
shift    TT      hold    +8.1        ``u_station.ring_e_out[171]`` to ``u_station.ring_e_out[202]``
shift    FF      setup   +5,716.0    ``rs_req_valid`` to ``u_ring.u_request.u_store.storage[1][75]``
shift    FF      hold    +4.0        ``u_station.ring_e_out[171]`` to ``u_station.ring_e_out[202]``
=======  ======  ======  ==========  =============================================================

The hold path at every corner runs from one station flip-flop to the scan
input of the next on its chain. The flow's final stage read +3.6 ps of
setup and +4.0 ps of hold on the same layout (route-8). The clocks group
read a mean clock arrival of 368.7 ps at SS, 284.3 ps at TT and 236.9 ps at
FF. Its 3,672 port registers lie within 21.5, 24.2 and 25.6 ps of that mean
against 38.45 ps (5% of the period), the worst being a ring-stop request
register, and the clock-pin slew is 48.6 ps at TT against 60 ps.

4. Constraint audit
===================

The clocks, sdc, constrained and exceptions groups rest on one audit
session for each mode, at SS. The audit reads the mode's constraints with
the path exceptions held back, and then makes a census of what is timed at
every port, once before the exceptions and once after: two path searches
from or to each of the 2,365 ports that are no clock, 4,730 in all. The
search per port, not the number of constraint commands, sets its time, and
write_sdc gives one command per port and bound whatever form the
constraints take, so a shorter form of the constraints would not shorten
it. The record of signoff-3 put the time down to the number of constraint
commands, which was wrong. The sessions on the routed database run one at a time, because the
sign-off command's memory estimate for its own process and one session
on the 621 MB database fills the machine's 47 GB.

==========  =====  ===========================  ========  ==========================
Run         Mode   Audit session                Minutes   Port searches per minute
==========  =====  ===========================  ========  ==========================
signoff-4a  func   02:26 to 04:08               101.8     46
signoff-4a  shift  04:08 to 05:45               96.8      49
signoff-4   func   03:08 to 04:45               96.9      49
signoff-4   shift  04:53 to 06:33               99.6      47
==========  =====  ===========================  ========  ==========================

A tool's time-out is 60 minutes times ``patience``. The configuration now
sets 4, which allows 240 minutes, 2.4 times the longest audit. Before, the
default hour stopped both audits of signoff-3b and signoff-3c. signoff-4a
ran with the patience of 3 that the tree still had when it started, and
its four groups passed on every item except the then idle pending rows,
which were taken out before signoff-4.

5. IR drop
==========

The ir group passed at 2.15% (13.6 mV) on VDD and 2.47% (15.5 mV) on VSS,
against 3%, at 265.2 mW of total power, each pin shape on M9 an ideal
source. Both worst points lie at the centre of the replacement macro
``u_lookup.u_repl.u_macro`` (x = 157.79 um, y = 323.7 um), which draws
7.5 mW, its view's 7.1 mW at the workload's activity and the
specification's 0.4 mW allowance, in 8.36 x 33.6 um. The next worst VSS
point is 11.1 mV, in the top row between the first two tag macros
(x = 181 um).

The currents of the ``ir/VSS.current.csv`` and ``ir/VDD.current.csv`` files
show the path. The macro's 12 mA per rail leaves its 44 M4 stripes through
single V4 cuts into the two M5 straps that cross it, rises through six V5
crossings into the M6 straps, runs along M6 to the one M7 strap of its rail
over the macro, and climbs M7, M8 and M9.

======  ============================  ============================  =============
Rail    M4 to M5 (west, east strap)   M6 to M7 strap (x)            M9 strap (x)
======  ============================  ============================  =============
VSS     5.2 mA, 6.7 mA                8.0 mA at 155.89 um           154.56-156.16
VDD     4.6 mA, 7.4 mA                9.4 mA at 158.49 um           157.16-158.76
======  ============================  ============================  =============

The VSS straps on M7 and M9 lie 2.6 um west of VDD's, whose M9 strap lies
over the macro's centre. The current of the east M5 strap (x = 159.06 um)
therefore runs 3.2 um along M6 on VSS, against 0.8 um on VDD, and this
gives VSS its 0.3% more. No strap, via or pin is missing at the worst
point, so the grid is not changed. The second VSS point lies where the
flow dropped a row-end strap pair (design review G24).

6. Own checks
=============

After the sign-off run ``make signoff`` ran the project's own checks on the
same clone. All passed.

.. code-block:: text

   PASS  SLVT share 24.4% against 35%
   PASS  port registers         809 link and ring-stop port registers within 24.2 um of their pins
   PASS  routing layers         signals up to M7, pins above M7 [], wires above M7 [], supply pins on ['M9']
   PASS  drc          0 markers
   PASS  unrouted     0 of 114717 nets without wire
   PASS  slack func   setup 3.6 ps, hold 4.0 ps
   PASS  slack shift  setup 5552.1 ps, hold 4.0 ps
   scan-flush: 32 chains, 1382 cycles, 22785 output bits and 22480472 flop states checked, 0 mismatches
   reset-x: 464 cycles checked, initialization took 260, 0 with unknown control outputs

The floorplan check passed 20 of 20 rules, the routed-layout check 7 of 7,
the clock report and the bus report passed with their bad-input cases
failing as they must, and the proof of the routed netlist against the RTL
found them equivalent. The bus report of this clone is that of df5702f,
which times setup at SS alone. The release layout's hold at FF by bus is
that of the later bus report in the Adamite-CA bus plan.

7. Not checked
==============

* The release bars (``signoff run --release``) were not run. They compare
  every figure with ``runs/signoff.csv``, which gained its constraint
  audit figures only from this run, and a whole run takes five hours.
  Run release-2 later ran them on the same layout and passed.
* The lock is compared in the project's tree, not in the clone.
* The kit's DRC deck ran on 336 of the die's 1,680 windows, and 171,927
  markers of 14 rules that stock blocks break too were not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and the SRAM macros were taken as their LEF pins.
* The SRAM views are typical only, so every path through a macro, and the
  macro power, are estimates. Glitch power is left out.
* Equivalence and the RTL proof compare with ``scan_en`` at 0 and leave
  the scan outputs out. 234 of 72,994 compare points of the RTL proof rest
  on 20,000 random cycles.
* Mutants 2, 32 and control 104 survive (``runs/signoff-2.rst``).
