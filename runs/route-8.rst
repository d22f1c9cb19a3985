.. ============================================================================
.. route-8.rst  Extraction of the routed wires by OpenRCX
.. ============================================================================

==============================================
Run route-8: routed wires extracted by OpenRCX
==============================================

1. Cause
========

Sign-off run signoff-2b read setup at SS -4.0 ps on one ring input of
route-7l, where the flow read +1.3 ps for the design and +13.7 ps for that
path. Both timing sessions were then repeated on the same database with the
same constraints, once with the flow's SPEF and once with sign-off's. Only
the wires differed.

.. code-block:: text

   flow SPEF      rebuffer2048/Y  INVx2_ASAP7_75t_SL  61.6 ps, wire to D 10.7 ps, slack +13.7 ps
   sign-off SPEF  rebuffer2048/Y  INVx2_ASAP7_75t_SL  64.9 ps, wire to D 15.2 ps, slack  -1.4 ps

The four inverters of that path each read about 3 ps slower with sign-off's
parasitics, and the last wire 4.5 ps slower, although both files give that
net the same total resistance (1,325 and 1,333 ohm) and capacitance (15.0
and 15.3 fF). The networks differ. The layout tool's extraction wrote
30 resistors for the net, and sign-off's OpenRCX 11. The layout tool's SPEF
did not change by one byte with a resistance limit of 50 ohm or with
resistances set on the cut layers, so it could not be brought into line.
The remaining 2.6 ps between -1.4 ps and sign-off's -4.0 ps come from the
clock arrival at the register that the port budgets start from.

2. Fix
======

The ECO rounds and the final stage now write the block as DEF and extract it
with OpenRCX, with the kit's rules and with each cut layer given the
platform's via resistance, as sign-off does. On route-7l's database the SPEF
so written equals sign-off's, header aside. Each extraction takes about
2.5 minutes, so the ECO stage takes about 15 minutes more.

With the new wires the routed database before the ECO read -82.2 ps of setup
at SS (TNS -5,244 ps) and -3.1 ps of hold. The first round removed 121
surplus hold buffers, upsized 282 slow cells and added 1,712 hold buffers;
the third moved or resized 3,942 cells. The stages up to detailed routing
are unchanged.

3. Results
==========

The table compares the flow's own final figures.

===========================  =============  =============
Figure                       route-7l       route-8
===========================  =============  =============
Extraction                   layout tool    OpenRCX
Setup WNS at SS (func)       +1.3 ps        +3.6 ps
Setup TNS                    0              0
Hold WNS at FF (func)        +3.1 ps        +4.0 ps
Hold WNS at FF (shift)       +3.1 ps        +4.0 ps
Router DRC markers           0              0
Cells without fill and taps  103,731        105,545
Hold buffers                 7,235          7,395
Design area                  92,919 um2     93,099 um2
SLVT share (routed layout)   not measured   24.4%
===========================  =============  =============

The worst setup paths are now link inputs (``lnk_rx_flit[155]`` at
+3.6 ps), whose registers also carry the input ports' hold margin. The
through-bus stages read +5.4 ps or more in the bus report. Every port
register is within 30 ps of the mean clock arrival (mean 368.8 ps at SS).

The SLVT check had read the stitched placement of each run, not the routed
layout, so the 15.8% given for route-7l was the stitched netlist's share. It
now reads the final DEF.

4. Not checked here
===================

The sign-off figures of route-8 are those of the sign-off record
(``runs/signoff-3.rst``).
