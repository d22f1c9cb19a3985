.. ============================================================================
.. route-6.rst  RTL as frozen, grid vias and ECO rounds
.. ============================================================================

=============================================
Runs route-4 to route-6c: the frozen netlist
=============================================

1. Runs
=======

Each run took the committed tree from synthesis to the merged GDS at 8
threads. The table gives the figures of the flow's own final timing, with
its one set of extraction rules.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         route-4     route-5     route-6     route-6b    route-6c
=============================  ==========  ==========  ==========  ==========  ==========
Commit                         ee59e19     c24faaa     57b789a     8ba0b3f     5566003
Synthesized cells              72,859      73,393      73,393      73,393      73,393
Placed setup WNS (ps)          +21.2       -83.9       -103.1      -103.1      -103.1
Routed setup WNS, no ECO (ps)  -64.1       -54.0       -188.7      -188.7      -188.7
ECO rounds                     1           1           1           2           3
Final setup WNS, SS (ps)       -18.1       -5.6        -30.8       +2.8        +1.0
Final setup TNS, SS (ns)       -0.44       -0.10       -2.34       0           0
Final hold WNS, FF (ps)        +2.8        +4.3        -3.6        -6.6        -3.0
Shift hold WNS, FF (ps)        -15.6       -24.5       n/a         -9.4        -5.7
Router DRC markers             0           0           0           0           0
Cells, final                   103,839     108,117     n/a         n/a         107,708
Hold buffers                   8,483       4,862       n/a         n/a         7,749
=============================  ==========  ==========  ==========  ==========  ==========

2. What changed
===============

* route-4 took the first two timing commits of the RTL (967a7d6, de1c5d1):
  the tag word registered as read at A2 with its correction after it, the
  tracker's HOM sender chosen a cycle ahead, and registered reservations.
  The placed WNS went from -78.4 ps to +21.2 ps.
* route-5 is the RTL as frozen (four more registered selects, 0492adc) with
  the power grid's row-end strap pairs (run ir-2) and the slew repair of the
  scan enable tree with its case analysis lifted.
* The first full sign-off run found rule V6.S.1-2-3 of the kit's deck broken
  2,000 times: at a 78 nm cut pitch the 44 nm V6 cuts of the M6-to-M9 stacks
  stood 34 nm apart against 45. route-6 spreads them to a 114 nm pitch.
* route-5's clock report put the station registers 37.4 ps before the mean
  arrival at SS, against a window of 30 ps: the tree was balanced on
  estimated wires. The ECO now delays, on the extracted wires, each leaf
  whose port registers arrive early (64 leaves on route-5's database, which
  brought the station to 21.9 ps).

3. Placement draw and ECO rounds
================================

The grid change alone moved the placement from -83.9 to -103.1 ps and the
routed design before the ECO from -54.0 to -188.7 ps, with the same
netlist. Placement and repair repeat exactly for the same inputs (runs
route-1 to route-3 placed the same netlist at -78.4 ps three times), so this
is the spread of the draw that any input change brings, not noise of one
run. One ECO round on route-6 reached -30.8 ps, with 4,233 repeaters made
larger and 9,663 nets routed again. The ECO now runs in rounds, each on the
extraction of the one before. The second round reached +2.8 ps but left
-6.6 ps of hold at two link inputs, whose leaves its balancing had delayed,
and the third ended at +1.0 ps setup and -3.0 ps hold.

4. Open
=======

* Hold at FF on the link inputs (``lnk_tx_credit[0]`` to ``tx_grant[0]``,
  ``lnk_rx_flit``) of -3.0 ps in the functional mode and -5.7 ps in the
  shift mode of the flow's own timing. The shift mode's mean arrival, from
  which the port budgets count, is taken without the registers behind clock
  gates, whose test enable is held at 1, so it lies earlier than the
  functional mode's.
* The balancing of the port leaves and the hold repair act on the same
  input paths from opposite sides, and a further round moves the balance
  between them rather than closing both.
