.. ============================================================================
.. field-1.rst  Data field by half lines, judged at global route
.. ============================================================================

=====================================
Run field-1: data field by half lines
=====================================

1. Cause
========

With a way tile holding one way's two macros, every column carried the whole
line: the 512-bit read chain, the 512-bit write data and the address, about
1,050 vertical nets in each 15.12 um way channel beside the 2 x 525 pins of
its tiles. Global routing of the placement of 06:50 (16 tracker entries)
ended with a quarter of the die over capacity, worst in the way channels over
their whole height (run grt-1).

2. Fix
======

The field is now organized by half lines. Column 0 chains the lower halves of
ways 0 to 5, column 1 those of ways 6 to 11, and columns 2 and 3 the upper
halves in the same order. A tile holds one half of ways 2k (west, mirrored)
and 2k+1 (east), three tiles to a column from the south. Each way keeps a
read select register per half, the column heads shrink from 2,048 to 1,024
registers, and each half of the data-out register ORs its own two heads at
A5. The array's ports and cycle timing are unchanged. Three further changes
followed from the congestion maps of the runs below.

- Synthesis rebalanced a column's six-way OR into a tree that paired macros
  of different tiles (way 1 with way 4, way 0 with way 3), so a bit ran down
  and up the channel to meet its partner. The nets between tiles are now
  kept, which leaves one AO221 per tile and bit, chained north.
- The placer drew the column heads into the inner channels (the heads of
  column 0 at a median x of 238 um, in the channel of column 1). Each
  column's heads and their clock gate now sit in a 10.8 um strip just north
  of the column's channel.
- The write-data registers sat in the west band at mid-height, so write data
  crossed the macros of columns 0 and 1 on M6, the only free horizontal layer
  over the field. Each half's write-data and data-out registers now sit
  between the head strips of its two columns, and write data comes down the
  channels from the north.

3. Channel width
================

The vertical layers give the tracks below across one channel. M5 loses
about 22 tracks to the two or three strap pairs that cross a channel, and
the route stage's adjustments (M3 0.4, M5 0.3, M7 0.2) are applied last.

================  ==========  ========  ========  ===========
Layer             Pitch (um)  15.12 um  19.44 um  Share kept
================  ==========  ========  ========  ===========
M3                0.036       420       540       0.6
M5                0.048       293       378       0.7
M7                0.064       236       303       0.8
All layers                    949       1,221
After adjustment              646       832
================  ==========  ========  ========  ===========

A half-line channel carries about 530 vertical nets: the 256-bit read chain,
256 bits of write data, the 8 address bits, the write enable, the way enables
and the read selects. That is 82% of the 646 adjusted tracks at 15.12 um,
against 163% for the whole line before. Detours and pin access can also use
M5 and M7 over the two macros of each tile, which block only M1 to M4. A
19.44 um channel (64%) was tried in run D and gained nothing, while it took
17 um from the west band, so the channel stays at 15.12 um and the west band
at about 118 um.

4. Before and after
===================

Each run below was placed from its own floorplan and globally routed without
a clock tree, with the route stage's layer adjustments and 30 congestion
iterations (100 iterations left run C unchanged). Overflow is the router's
total over all layers in gcell tracks, and the die share counts the gcells
over the capacity that detailed routing can fill.

===  ====================================  ========  ========  =====  ========
Run  Floorplan and netlist                 Overflow  Die over  Peak   WNS (ps)
===  ====================================  ========  ========  =====  ========
0    way tiles, placement of 06:50         334,794   24.2%     208%   -161.9
A    half-line columns, 80,964 cells       54,891    3.3%      151%   -153.5
B    A, nets between tiles kept            17,953    1.0%      141%   -145.5
C    B, column head strips                 4,484     0.1%      120%   -114.2
D    C, 19.44 um channels                  5,481     0.2%      123%   -121.5
E    C, write sources drawn north          67,330    2.8%      142%   -156.1
F    C, netlist of place-7 (85,533 cells)  18,154    0.4%      123%   -126.2
G    F, no clock-gate padding              31,265    1.0%      124%   -103.5
H    F, data registers of each half        18,311    0.2%      112%   -105.3
===  ====================================  ========  ========  =====  ========

The router's layer table for the old field and for run C shows where the
overflow went.

=====  ===============  ==============
Layer  Run 0 (tracks)   Run C (tracks)
=====  ===============  ==============
M2     8,033            518
M3     72,500           352
M4     7,519            444
M5     43,365           177
M6     181,876          2,911
M7     21,501           82
=====  ===============  ==============

In run E the ring write-data storage and the fill queue were drawn into a
strip above columns 0 and 1, which crowded the north band and was not kept.
Run F is the first run on the netlist of place-7, which has 6% more cell area
and a registered write-data bus, and run H adds the data register strips to
it. Run G shows how far the overflow moves with a change of the placement
settings alone. Within the field (below y = 254 um), run H leaves about
2,400 tracks of overflow, against 5,400 in run F and 3,200 in run C, mostly
along the pin edges of column 0's channel. The router's last lines were:

.. code-block:: text

   Layer    Resource   Demand    Usage   Overflow
   M2       1540759    410450    26.6%   6474
   M4       2135760    793046    37.1%   4493
   M6       2553958    1095784   42.9%   6444
   Total    15918911   4372847   27.5%   18311
   Tightest area (171.0, 241.7) (173.3, 244.0) um: 112% of what detailed
   routing can fill; 0.2% of the die is above 100%.

5. Flow run with a clock tree
=============================

The flow was then run from a clean export of the repository, through scan
stitching, the clock tree and the route stage's global route with its own
settings (100 congestion iterations, repair on the routed estimates). The
stage completed, and the router reported that every gcell edge over its
adjusted capacity still has free tracks:

.. code-block:: text

   33246 gcell edges exceed the adjusted capacity by 37972 tracks; all
   have free tracks.
   Tightest area (171.0, 241.7) (173.3, 244.0) um: 121% of what detailed
   routing can fill; 0.9% of the die is above 100%.
   21207 gcell edges exceed the adjusted capacity by 24783 tracks; all
   have free tracks.                                 (after repair)

The table compares this run with run H.

==============================  ==============  ================
Figure                          Run H (placed)  Flow run (route)
==============================  ==============  ================
Synthesized cells               85,533          85,473
Placed setup WNS (ps)           -105.3          -144.6
Overflow before repair          18,311          37,972
Overflow after repair                           24,783
Die over capacity               0.2%            0.9%
Setup WNS after repair (ps)                     -338.9
Hold WNS (ps)                   2.6             -4.5
==============================  ==============  ================

The crowding with the clock tree lies along both pin edges of column 0's
channel down to y = 110 um, in the north band above columns 0 and 1, and
beside the west tag pair. The setup slack after the clock tree belongs to
the clock and timing stages and is given here only as measured.

6. What remains
===============

Global route still overflows its adjusted capacity, so detailed routing was
not started. On the
netlist of place-7, about 14,000 of the 18,311 tracks of run H lie in the
north band above columns 0 and 1 (x 170 to 260 um, y 254 to 300 um), the
47 um between the top of the field and the tag row. That strip holds the
data-out correction, the lookup registers and the write-data multiplexer,
beside the field's heads, data-out register and lower write data. Clearing
it needs more room in the north band, which the field's mapping cannot give.
The rest lies along the pin edges of column 0's channel. With the M6
adjustment lowered from 0.3 to 0.2, run C leaves 435 tracks of overflow and
run H 4,623.

7. Not checked
==============

No clock tree was built on the placements of section 4, so the clock net was
routed there as one unbuffered net. No run went past global route, and
detailed routing was not tried. Timing is the placed
estimate at SS. The runs were not repeated with other seeds, and runs C and
F differ by the netlist and by the placement stage's clock-gate padding, so
the overflow between them is not compared. Run H was repeated from the
committed floorplan script and gave the same placed slack and overflow. The
congestion report lists at most 10,000 gcell edges in each direction, so the
split of run H's overflow between the field and the north band is
approximate. The timing figures rest on the typical-only macro views and are
estimates.
