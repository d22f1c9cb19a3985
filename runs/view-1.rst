.. ============================================================================
.. view-1.rst  Derates in the Liberty views
.. ============================================================================

=======================================
Run view-1: derates in the timing views
=======================================

1. Cause
========

The Liberty views give the block's clock-to-output arcs without its 5% OCV
derate, while their setup and hold checks include it (design review, G25).
The run tried to have the layout tool write the derate into the arcs.

2. Trial
========

The slow-corner view was written three times in one layout session on the
routed database and parasitics of route-8, from the constraints without
their driving cells, as ``make handoff`` writes it. Between the writes the
derates on cells and nets were set to 1.0, to the constraints' own 1.05 late
and 0.95 early, and to 1.2 late and 0.8 early. The table compares each view
with the one written at 1.0.

=========================  ======  ==================  ==================
Tables of the view         Count   Changed at 5%       Changed at 20%
=========================  ======  ==================  ==================
Setup and hold checks      4,816   4,816 (43.2 ps)     4,816 (217.1 ps)
Clock-to-output delays     4,652   0                   0
Output transitions         4,648   0                   0
=========================  ======  ==================  ==================

The figure in parentheses is the largest change of any table entry. Two
sample figures at the tables' first point show the same.

=================================  ========  ========  ========
Figure (ps)                        1.0       5%        20%
=================================  ========  ========  ========
``ring_e_out[171]`` early arc      595.36    595.36    595.36
``ring_e_out[171]`` late arc       615.04    615.04    615.04
``rs_req[24]`` setup, rising       249.69    272.72    341.82
=================================  ========  ========  ========

In the same session the block's own latest arrival at ``ring_e_out[171]``
moved from 665.4 ps at 5% to 760.4 ps at 20%. Setting the derates again
for the whole design, or apart for clock and data paths, wrote a view equal
to the first byte for byte, the library's name aside.

3. Result
=========

The writer folds the derate into the timing checks and never into the
delay arcs, and its only options choose the corner or scene and name the
library and the cell. The views are therefore written as before, and the
integration notes keep their rule (section 2.3): the top level derates the
model's delay arcs by 5% and keeps up to 4 ps of setup in hand at inputs
driven with slow edges. Design review row G25 stays open with that
mitigation.

4. Not checked
==============

No view was edited after it was written. Scaling the arcs of the written
file would be a second model of the block's timing, which the view report
would then have to hold to the block, and it was not tried.
