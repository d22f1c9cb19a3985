.. ============================================================================
.. grt-1.rst  Global route overflow in the way channels
.. ============================================================================

==================================
Run grt-1: way channels overflow
==================================

1. Cause
========

Global routing of the first clock-tree databases ended with overflow, so
detailed routing was not started. The router reported the worst crowding in
the way channels over their whole height and in the strip under the data
field:

.. code-block:: text

   16% of the die asks for more than detailed routing can fill, up to 194%
   near (246.2, 66.1) um.
   4684 nets must cross the edge of the area from (0.0, 0.0) to
   (240.5, 355.1) um, but at these settings the router counts 4394 tracks
   across it.

The nets in the crowded cells are the column read chain and the write data,
for example a macro read output wired to its gate 100 um further north, with
repair buffers strung along the channel. Each 15 um way channel carries
about 1,050 vertical nets (the 512-bit read chain, the 512-bit write data and
the address) beside the 2 x 525 pins of its tiles, against about 950
vertical tracks on M3, M5 and M7 before any adjustment. The macros block
only M1 to M4, but the router did not leave the channel over them.

2. Tries
========

The table gives the share of the die over capacity and the worst cell for
each try, all on the same clock-tree or placed databases.

===================================================  ==============  =========
Try                                                  Die over (%)    Peak (%)
===================================================  ==============  =========
32 entries, adjustments M2 0.5 to M7 0.2             16              194
32 entries, adjustments near 0                       29              195
16 entries, placement of 06:50                       24              207
16 entries, 30% soft blockages over the way channels 32              312
16 entries, clock tree built (cts-1)                 22              281
===================================================  ==============  =========

Blocking the channels pushed their own read gating away and made the
crowding worse, and lower adjustments did not help, so the fix lies in the
data field's organization and not in the route stage's settings.

3. Fix
======

The data field is reorganized by half lines, so that a column carries one
256-bit half of six ways. The route stage keeps its rule: no overflow before
detailed routing.
