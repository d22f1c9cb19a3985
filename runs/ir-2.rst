.. ============================================================================
.. ir-2.rst  Rail ends and clock gates in the grid drop
.. ============================================================================

===================================
Run ir-2: rail ends and clock gates
===================================

1. Run
======

The flow's drop analysis ran as in run ir-1 (slow corner, cell activity 0.1,
every macro at the power that the specification counts for it, fed at the
M9 supply pins), on the netlist of 18d2683 (72,276 synthesized cells). The
first run, on the placed layout with the grid as built, gave:

.. code-block:: text

   Total power      : 1.24e-01 W
   Average IR drop  : 1.09e-03 V
   ir: VDD worst drop 26.88 mV, 4.27% of 0.63 V
   ir: VSS worst drop 40.23 mV, 6.39% of 0.63 V

81 VDD and 63 VSS pins lay above the block's 2%. All were tracker clock
gates and their neighbours at the east ends of the rows beside the field's
west edge, about (113.5, 235) um, and at the west end of column 0's way
channel.

2. Cause
========

The M1 and M2 rails are 18 nm wide, and the M5 straps stand 5.4 um apart
over the whole core. Rows stop a halo short of each macro wherever the
straps happen to fall, so a rail runs on past its last strap with nothing at
its end. At the field's west edge the rows end at 114.16 um and the last
straps stand at 110.46 um (VSS) and 110.65 um (VDD), which leaves 3.5 to
3.7 um of bare rail. The way channels' rows end 3.2 to 4.1 um past their
last straps.

The clock gates are the load that finds these ends. Before the clock tree
is built a gate drives all its registers directly, so the analysis charges
their whole clock power to one point of the gate's rail. A tracker entry's
gate of 266 registers draws 63 uW (0.10 mA), and the lookup's rewrite gate
of 768 registers draws 179 uW (0.28 mA). The placer put five entry gates
within 1.5 um of the west edge's row ends. Most of their drop is in the
bare rail and the rest in the via stack down from M5 (three V2 cuts, two V3
and two V4).

Once the tree is built each gate drives a few buffers, and the current
spreads over the leaves. On the clock-tree database the old grid gave
1.46% VDD and 1.51% VSS, worst at clock buffers on the channels' rail ends
(150.12, 255.15 um and 244.67, 255.15 um), so the bare ends remain the
grid's weak point there too.

3. Fix
======

After the core grid is built, the grid script adds a pair of M5 straps
inside every row end beside a macro, unless a strap already stands there,
and a second pass of the grid generator over the wires in place joins them
to the rails and to the M6 straps. This adds 26 pairs. Each channel gets
the pairs at its two row ends, so four or five pairs cross it in place of
two or three, which takes about 15 more of its 315 M5 tracks. A pair stops
half a row short of the ends of its run of rows. Without that gap, pairs of
two runs touched where the runs met, and the first routed trial had 11
router markers there, two of them VDD to VSS shorts on M5.

The flow's drop check now reads the clock-tree database, since the point
current of a gate before the tree is one that no built layout draws. With
the row-end pairs, the placed figure is 2.84% on both rails, and the
rewrite gate alone is above 2% (232.0, 291.3 um in the north band).

4. Results
==========

The table gives the worst drop per rail from the flow's analysis. Each pair
of rows shares one database, on a copy of which each grid was rebuilt: the
placement of 18d2683 with the old grid, and the clock tree of a placement
made with the first form of the fix (406bdff). Overflow is that of a first
global route of the clock-tree database.

==========================  =========  =========  ==================
Database and grid           VDD (%)    VSS (%)    Overflow (tracks)
==========================  =========  =========  ==================
Placed, old grid            4.27       6.39
Placed, row-end pairs       2.84       2.84
Clock tree, old grid        1.46       1.51       5,699
Clock tree, row-end pairs   1.16       1.16       6,062
==========================  =========  =========  ==================

The flow then ran from synthesis to the final stage on main at 60a2948 with
these changes, and once with the old grid, both at 4 threads. The table
compares the two. The grid moves the placement, so the slack differs from
the first stage on.

==================================  ===========  ===============
Figure                              Old grid     Row-end pairs
==================================  ===========  ===============
Placed setup WNS (ps)               -78.4        -51.4
Clock tree setup WNS (ps)           -106.6       -88.5
Global route overflow (tracks)      5,232        5,604
Routed setup WNS (ps)               -47.5        -60.7
Setup WNS after the timing ECO      -40.8        -42.8
Router markers                      0            0
Drop, make ir (VDD / VSS, %)        not run      1.10 / 1.12
==================================  ===========  ===============

.. code-block:: text

   pdn: 26 strap pairs added on M5
   ir: VDD worst drop 6.90 mV, 1.10% of 0.63 V
   ir: VDD worst at clkbuf_2_1__f__028125_ (59.89, 176.85) um
   ir: VSS worst drop 7.06 mV, 1.12% of 0.63 V
   ir: VSS worst at clkbuf_leaf_17__028117_ (85.21, 160.38) um

On the netlist of 18d2683 with these changes, make ir gave 1.14% VDD and
1.19% VSS. Placement stays legal in every run (check_placement in the place
stage).

5. Trials
=========

Denser straps over the logic also met 2% on the placed layout, and were
dropped for their cost in routing. The table gives each trial's worst drop
on the placed database of 406bdff and on the clock-tree database of
section 4.

===================================================  ============  ============  ==================
Trial, besides the row-end pairs                     Placed        Clock tree    Overflow (tracks)
===================================================  ============  ============  ==================
Halfway pairs over all rows that are no channel      1.81 / 1.71   0.77 / 0.90   8,158
Two pairs between the core straps (1.8 um)           1.40 / 1.24
Halfway pairs, M6 straps at 2.7 um                   1.65 / 1.57
Halfway pairs, added straps 0.24 um wide             1.73 / 1.56
Halfway pairs beside the field only                  2.69 / 2.70   1.09 / 0.99   6,163
===================================================  ============  ============  ==================

Figures are the worst drop in percent, VDD / VSS. The halfway pairs' via
stacks block M2 and M4. Over all logic rows they added 2,459 tracks of
overflow, 2,006 of them in the north band and about 1,600 above columns 0
and 1, the most crowded part of the block. The row-end pairs alone added
363, spread over the field, the tag row and the north band. M6 at 2.7 um
would take tracks from the through buses over the middle row, and wider
straps gained little, because the rail holds most of the drop. M5 straps
at 2.7 um over the whole core gave 1.52% / 1.80% on the placed layout of
18d2683, at the cost in channel tracks that run ir-1 counted.

Every change to the grid also changes the placement. On main at 60a2948, at
4 threads, the old grid placed at -78.4 ps and routed at -47.5 ps, as in the
earlier routed runs. The trial with halfway pairs over all logic rows placed
at -68.3 ps and routed at -106.5 ps (-57.9 ps after the timing ECO) with the
11 markers of section 3, and the
one with pairs beside the field only placed at -135.2 ps and routed at
-97.3 ps with no marker. Its ECO stage was stopped from outside the flow and
did not finish.

6. Not checked
==============

Sign-off's own drop check needs a routed layout. Run on the clock-tree DEF
it stopped with "extraction found no routed net". Its runs on the routed
DEFs, which take the workload's activity and the kit's resistances, were
stopped before they finished, so the sign-off figure of the drop is still
to come from the full sign-off run. The flow's analysis still uses
a cell activity of 0.1 and the extraction rules' M8 and M9 resistance. The
kit's DRC deck was not run on the added straps, and current density was
not judged.
