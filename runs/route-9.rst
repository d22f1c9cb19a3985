.. ============================================================================
.. route-9.rst  Fill by the widest cells and the row-end strap pairs
.. ============================================================================

==========================================================
Run route-9: fill by the widest cells, row-end strap pairs
==========================================================

1. Fill
=======

The final database of route-8 is 779 MB, against 282 MB after the ECO. Its
final stage placed 2,134,231 fill cells: 2,091,341 fillers of two sites and
42,890 of one. The fillers were listed widest first already, so ordering
them differently changed nothing. The kit's decap cells are spacer cells
too, 4 to 22 sites wide. Fill now takes the decap cells widest first, then
the fillers, in every threshold flavour.

On route-8's ECO database the new list gives the figures below. The router
checker found the same single marker on the whole die with either fill, a
short between a VSS strap and the M5 guard that global route lays along
the register file's pin edge, so it does not come from the fill.

=======================  ===============  ===============
Figure                   Fillers alone    Widest first
=======================  ===============  ===============
Fill cells               2,134,231        304,189
Final database           779.1 MB         353.2 MB
Fill time                1.14 s           0.27 s
=======================  ===============  ===============

.. code-block:: text

   [INFO DPL-0001] Placed 304189 filler instances.

The decap cells have no Liberty view in the kit, so their leakage is in no
power figure of the flow or of sign-off.

2. Row-end strap pairs
======================

The grid drops a row-end strap pair where a core strap set lies within its
spacing, even where that set stands over the macro's halo and joins no rail
(design review, G24). Seven pairs are dropped on route-8.

.. code-block:: text

   pdn: no strap pair at x 342.366 um, y 2.29 to 256.37 um
   pdn: no strap pair at x 180.960 um, y 297.68 to 340.61 um
   pdn: 20 strap pairs added on M5

In route-9a the clearance was tested only against sets that lie wholly
between the row's ends, which then serve the row end, and a pair blocked by
a set over the halo moved into the row past it, 72 nm clear. Four pairs
came back, so the grid had 24, and the other three row ends lay within
0.51 um of a core set on their rails. The table gives the distance from
each of the seven row ends to the nearest strap of each net that lies on
the row, on the grid before placement.

=================  =================  =================
Row end (x, um)    route-8 VSS / VDD  route-9a VSS / VDD
=================  =================  =================
246.024            0.504 / 0.312      0.504 / 0.312
294.408            0.288 / 0.096      0.288 / 0.096
342.738            0.018 / 5.226      0.018 / 0.210
412.560            0.240 / 0.432      0.240 / 0.432
180.900            5.100 / 5.292      0.084 / 0.276
342.684            5.364 / 5.172      0.348 / 0.156
429.084            5.316 / 0.108      0.300 / 0.108
=================  =================  =================

.. code-block:: text

   pdn: strap pair at x 342.366 um, y 2.29 to 256.37 um moved to x 342.216 um, clear of a set over the halo
   pdn: row end at x 245.652 um, y 2.29 to 256.37 um served by the strap set at x 245.400 um
   pdn: 24 strap pairs added on M5

The router left no marker on route-9a, after detailed routing or after the
ECO. But the four pairs moved the placement far from route-8's (run
place-9), and route-9a's placed layout failed the floorplan check on one
register.

.. code-block:: text

   FAIL  port registers  1 of 800 link and ring-stop port registers beyond 24.2 um of their pins, such as ['lnk_rx_class[0] u_link.rx_class[0]$_DFF_P_ 24.6 um']

The port boxes are 20 um deep under 12 um stretches of pins, so a register
in a box's far corner can stand (12^2 + 22.16^2)^0.5 = 25.2 um from a pin
at the other end of its stretch. Route-9b therefore drew the boxes under
8 um stretches, which bounds that distance at 23.6 um, and every port
register then passed. That layout routed globally at -463.1 ps (column 0's
heads to the lower syndrome), was routed at -253.0 ps, and the ECO's first
three rounds ended at -86.1, -54.3 and -55.9 ps. It was stopped in the
fourth round, since it no longer converged.

Route-9c then ran the grid of route-8 with the new fill, and its stages up
to the ECO are those of route-8.

The fault of route-9a lies in the boxes, not in the grid. The place stage
now draws any port register beyond the check's reach along the line to its
pin, to 1 um inside the reach, and legalizes it again. The placement of
route-8 and route-9c has no such register, since its check passed, so the
step moves nothing there. Route-9d is route-9a with that step, which moved
the one register.

.. code-block:: text

   place: u_link.rx_class\[0\]$_DFF_P_ drawn from 24.6 um to its pin lnk_rx_class[0]

That one move changed the clock tree and everything after it. Route-9d
routed globally at -58.2 ps with 8,377 tracks of overflow, was routed at
-22.7 ps, and the ECO closed it, so route-9d is the layout of the flow.

3. Results
==========

The table compares the flow's own figures.

=================================  ===========  ===========  ===========  ===========  ===========
Figure                             route-8      route-9a     route-9b     route-9c     route-9d
=================================  ===========  ===========  ===========  ===========  ===========
Row-end strap pairs                20           24           24           20           24
Placed setup WNS (ps)              -22.8        -124.7       -116.5       -22.8        -124.7
Port registers beyond 24.2 um      0            1            0            0            0
Global route overflow (tracks)     8,991        7,738        16,158       8,991        8,377
Routed WNS before the ECO (ps)     -82.2        -213.0       -253.0       -82.2        -22.7
Setup WNS at SS (func, ps)         +3.6         +0.04        stopped      +3.6         +4.8
Hold WNS at FF (func, ps)          +4.0         +1.9         stopped      +4.0         +1.8
Hold WNS at FF (shift, ps)         +4.0         +1.9         stopped      +4.0         +1.8
Router DRC markers                 0            0            0, routed    0            0
Cells without fill and taps        105,545      not counted  not reached  105,545      105,835
SLVT share                         24.4%        not counted  not reached  24.4%        22.9%
Fill cells                         2,134,231    305,220      not reached  304,189      299,208
Final database (MB)                779.1        356.9        not reached  353.2        352.6
Final DEF (MB)                     349.3        199.2        not reached  192.7        193.0
Final GDS (MB)                     339.6        not made     not reached  210.5        211.0
=================================  ===========  ===========  ===========  ===========  ===========

Route-9c differs from route-8 in its fill alone, so its cells (105,545
without fill and taps), area (93,099 um2), SLVT share (24.4%) and timing
are route-8's. Its final DEF's MD5 begins b8bf88ea. The SPEF shrinks from
302.5 to 255.4 MB with the same 113,739 nets, because route-8's name map
held every filler instance.

Route-9d's final DEF's MD5 begins 32f41cca.

4. Checks
=========

The layout checks of ``make ci`` passed on route-9d and, before it, on
route-9c, each as a make call of
its own: the floorplan check, the equivalence proofs of the stitched and
the final netlist, the scan flush and its cases, the SLVT share, the route
check, the clock report, the bus report, the hand-off views and the view
report with its case. The view report read 26 items and failed none. The
LEF, both Liberty views, the netlist and the functional constraints are
byte for byte those of route-8 on route-9c, so there the figures of the
integration notes, section 2.3, stand. The GDS defines 294 cells against
279, the 15 more being the decap cells. Route-9d's views come from another
layout, and the view report held them to its timing.

.. code-block:: text

   route-9d
   PASS  port registers         800 link and ring-stop port registers within 24.2 um of their pins
   PASS  drc          0 markers
   PASS  slack func   setup 4.8 ps, hold 1.8 ps
   PASS  slack shift  setup 5551.4 ps, hold 1.8 ps
   PASS  SLVT share 22.9% against 35%

The sign-off command's groups placement, grid, lvs and routing passed on
route-9c, so the decap cells keep the router's rules and join the supply
nets through their own pins. They were not run on route-9d.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  routing      5 of 5 items passed, 1133 s

On route-9d the early sign-off of the placed layout passed (lock,
placement, exceptions, constrained and sdc), and the flow's drop check on
the clock-tree database read 1.23% on VDD and 1.29% on VSS, against 1.01%
and 1.21% on route-8's. Both worst points lie at clock buffers in the west
band (70.0, 202.2 um on route-9d), not at a row end beside a macro, so the
four pairs do not move the worst figure.

.. code-block:: text

   ir: VDD worst drop 7.78 mV, 1.23% of 0.63 V
   ir: VSS worst drop 8.15 mV, 1.29% of 0.63 V

Its drc group was stopped after 52 of its 336 windows, so it gave no
verdict. In those windows the deck's markers equal those of run release-2
on route-8 in every rule but GCUT.AUX.1, which has 30 more, and the drc
report of release-2 lists no marker of that rule.

5. Not checked
==============

The checks of ``make ci`` that do not read the layout (bench, mutants,
coverage, the miss bandwidth by size and the four-state reset check) were
not run, since the RTL did not change.
The sign-off's drc verdict on the decap fill is still to come from a full
sign-off run. Sign-off's drop check was not run on route-9d, so the drop at
the four row ends that got their pairs back was not measured by it. The
integration notes' figures of section 2.3 were not measured again on
route-9d's views.
