.. ============================================================================
.. ir-3.rst  Grid over the north macros for the 2% share
.. ============================================================================

=============================================
Run ir-3: grid over the replacement and tags
=============================================

1. Run
======

The limits now give the block 2% of the supply per rail, measured from its
M9 pins, and leave 1% to the top level's grid. Sign-off had read 2.15% on
VDD and 2.46% on VSS on the release 1.1 layout (run signoff-5), with both
worst points at the replacement macro ``u_lookup.u_repl.u_macro``.

The flow's own analysis (``make ir``) had read about 1.1% on that layout,
because it gave each macro only the specification's allowance (0.4 mW for
the replacement macro), while sign-off adds the macro's own power at the
workload's activity (7.5 mW for the replacement macro, 6.6 mW for each data
macro). The trials below give each macro sign-off's figure (data 6.6 mW,
tag 4.5 mW, which is the mean of the tags' share of signoff-5's 219.8 mW,
replacement 7.5 mW) and cells an activity of 0.1. Each trial stripped the
grid from one clock-tree database of the release 1.1 netlist (5ba9687,
76,877 synthesized cells, built at 8 threads), built a grid variant on it
and ran the analysis at 4 threads. The trial scripts were kept outside the
tree.

2. Cause
========

The replacement macro draws 7.5 mW in 8.36 x 33.6 um. Its 44 M4 supply
stripes per rail meet the core's M5 straps, one pair every 5.4 um, in
single V4 cuts, and its current then runs along M6 to the one M7 strap per
rail over it, 21.6 um apart. The tag macros sit beside it along the north
edge at 4.5 mW each and raise the level of the whole band.

3. Results
==========

The table gives the worst drop per rail in the flow's analysis and where it
lies.

============================================  ======  ======  =========================
Grid                                          VDD     VSS     Worst point
============================================  ======  ======  =========================
Release 1.1 grid                              2.63%   3.20%   replacement macro
M5 pairs at 1.08 um over the replacement      1.94%   2.16%   tag macro 0
and the above, M5 pairs at 2.16 um over tags  1.70%   2.00%   replacement macro
and the above, tags at 1.08 um                1.68%   1.93%   replacement macro
M5 pairs in phase with the core straps,       1.66%   1.99%   replacement macro
1.08 um (replacement) and 1.8 um (tags)
and the above, M7 pairs between the mesh's    1.47%   1.66%   clock buffers beside the
over the same macros                                          replacement (VDD), the
                                                              replacement (VSS)
============================================  ======  ======  =========================

The flow reads more than sign-off on the old grid (3.20% against 2.46% on
VSS), so its figures bound sign-off's from above here. Straps that the grid
generator drew as a grid of each macro (rows two to four) came out at their
own offsets, and in the third row one tag's VSS strap overlapped a core VDD
strap (a short). The grid script therefore draws the pairs itself, on lattices
in phase with the core straps that skip the core's own places, and keeps M5
0.5 um off each macro's pin edge so that pins are still reached on M4. A
second pass of the grid generator joins them to the macros' M4 stripes,
the rails, M6 and M8. A check of the trial grid found no VDD and VSS shapes
on M5 to M7 closer than 72 nm in the north band.

The grid of the layout is that of the last row with the pin-edge clearance,
which drops 4 of its 80 M5 pairs: 76 pairs on M5 and 22 on M7. The flow's
check is now held to 2% with these macro powers.

4. Not checked
==============

The trials ran on the release 1.1 netlist, not the repaired one, and on the
clock-tree database, not the routed one. Sign-off's own figure comes from
its IR group on the routed layout (run signoff-6). The kit's DRC deck was
not run on the trial grids. Current density was not judged.
