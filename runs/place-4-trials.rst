.. ============================================================================
.. place-4-trials.rst  Placement density and repair effort trials
.. ============================================================================

=====================================
Runs place-4c and place-4d: settings
=====================================

1. Trials
=========

Two settings were tried on the netlist and floorplan of place-4 (19e0142),
one at a time, to see whether the flow alone could close part of the gap to
the -38 ps target.

2. Results
==========

The table compares them with place-4.

====================  ==========  ==========  ==============  ============
Run                   WNS (ps)    TNS (ns)    Hold (ps)       Cells
====================  ==========  ==========  ==============  ============
place-4               -152.8      -431.0      4.5             111,673
place-4c, density     -167.2      -291.5      2.6             105,544
place-4d, effort      -381.1      -681.0      5.0             114,073
====================  ==========  ==========  ==============  ============

A placement density of 0.75 packs the logic closer, which lowers the total
negative slack and the repair buffers, but the worst path lost 14 ps. High
repair effort rebuilt 1,379 cones of logic and ended far worse. Neither
setting was kept: the density stays at 0.60 and the effort at its default.
The single worst paths are logic depth in the RTL (see place-4), which no
placement setting removes.

3. Not checked
==============

Each trial was one draw of the placer; a seed alone moves the worst slack by
1 to 2% of the period.
