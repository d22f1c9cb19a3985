.. ============================================================================
.. place-3.rst  Station fence and port register regions
.. ============================================================================

================================
Run place-3: station in channel
================================

1. Cause
========

In place-1 the placer put the 576 station registers in the west band (mean
x = 74 um), so the eastbound bus ran 300 um of repeaters from the station to
its east pins. Run place-2 added placement regions, but they had no effect:
the scan swap rebuilds each flip-flop, and the new instances were not in the
old ones' groups.

2. Fix
======

The floorplan now fences the station registers into the station channel over
the middle row (an exclusive region was not needed, an inclusive one holds
them once the scan swap keeps each flip-flop's group), and draws the link and
ring-stop port registers to within 20 um of their edges. The station then sat
at a mean x of 305 um, and the link's flit registers within 22 um of the die's
north edge.

3. Before and after
===================

The table compares the worst slack of the affected groups.

==========================  ============  ============
Group                       place-1 (ps)  place-3 (ps)
==========================  ============  ============
``ring_e_out`` (port)       -206          -88
``u_station``               -167          -29
``ring_w_out`` (port)       met           -243
Design WNS                  -315          -396
==========================  ============  ============

The westbound output now carries the 300 um from the station to the west
pins, and the design's worst slack moved with the placement of the logic
paths, which still miss by 300 ps and more. The station channel is 15.12 um
wide, not the 10 um of the plan, so that its rows keep their taps.

4. Not checked
==============

Routing, the clock tree and the wire layer of the through buses (M6) were
not run. The placement estimate uses one averaged wire for all layers.
