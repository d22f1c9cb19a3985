.. ============================================================================
.. place-9.rst  The empty south-west and the crowded north band
.. ============================================================================

=====================================================
Run place-9: the empty south-west and the north band
=====================================================

1. Reading
==========

In the placement of route-8 the west band holds the tracker between about
y = 150 and 250 um, with the ring-stop queues along its edge. The north-west
corner under the link pins holds the link's queues, 772 registers of the
tracker's entries and 659 of the ring read-data queue. Below y = 140 um the
west band, about 15,500 um2 or a fifth of the free rows, holds only the
through buses' repeaters at the middle row's height.

The first global route of route-8 left 8,991 tracks over the adjusted
capacity. Its congestion report, summed per area, puts them where the table
below gives, 92% of them on horizontal edges.

==============================================  ======
Area                                            Tracks
==============================================  ======
North band east of x = 160 um                   5,569
Field, mostly the way channel of column 0       3,272
North-west corner, x below 160 um               122
West band                                       28
South-west, x below 115 um and y below 128 um   0
==============================================  ======

The overflow therefore lies east of the north-west corner, over columns 0
and 1 (x = 155 to 265 um), and not in the corner itself. That box holds
3,097 registers: the link's transmit queues (1,066), the heads and data
registers of the lower half (645), the array write data (256) and the
lookup's stages. Of the nets that cross its overflowed edges, 27% are the
lookup's own and 24% the data array's. The way channel of column 0 also
holds 207 registers of the tracker's entries and 157 of the ring request
queue.

The south-west stays empty because the units beside it have less setup
slack than a move there costs. A move of 100 um adds about 70 ps of
buffered wire. The table gives the worst placed slack into and out of each
unit that could move (placement of route-8).

=================================  =========  ========
Unit                               Into (ps)  Out (ps)
=================================  =========  ========
Tracker line buffers               52.8       41.9
Tracker entries, other registers   91.1       18.1
Fill queue                         5.9        32.2
Link transmit queues               37.6       28.6
Link receive queues                54.7       8.7
Ring read-data queue               28.4       36.7
Ring request queue                 -6.5       37.4
Configuration registers            102.0      1.7
=================================  =========  ========

2. Trials
=========

Every trial placed the netlist of route-8 on the grid of route-9a and ran
through global route. The first is route-9a up to global route.

* place-9a: the floorplan of route-8.
* place-9b: the tracker's line buffers in a region filling the west band
  below the ring-stop pins, and the link's queues in a region of the
  north-west corner behind their port registers.
* place-9c: the buffers and inverters between each ring port and the
  station held after each repair in a corridor at the middle row's height,
  made of the west and east bands and the four way channels.
* place-9d: the corridor of place-9c in the west and east bands alone.
* place-9e: a placement density of 0.50 in place of 0.60.

The table gives the figures of each stage. Overflow is the last global
route's, in tracks over the adjusted capacity, and is on 0 edges short of
physical tracks unless the table says otherwise.

==========  ===============  ===============  ========  ==========  =================  ==========
Run         Placed WNS (ps)  Placed TNS (ns)  Placer    Tree WNS    Overflow (tracks,  Global
                                              overflow  (ps)        edges)             route WNS
==========  ===============  ===============  ========  ==========  =================  ==========
route-8     -22.8            -0.2             0.093     -135.4      8,991 on 8,258     -98.6
place-9a    -124.7           -27.6            0.093     -327.1      7,738 on 7,072     -273.3
place-9b    -230.2           -147.7           0.096     -246.8      633,867, failed    not reached
place-9c    -71.2            -8.1             0.093     -259.0      17,534 on 14,261,  -133.7
                                                                    35 edges short
place-9d    -169.2           -3.9             0.086     -254.5      13,532 on 12,564   -198.5
place-9e    -47.4            -3.4             0.090     -237.8      11,715 on 10,849   -124.7
==========  ===============  ===============  ========  ==========  =================  ==========

.. code-block:: text

   place-9a  [INFO GRT-9038] Overflow: 7738 tracks on 7072 gcell edges, 0 edges short of tracks.
   place-9b  [ERROR GRT-0116] Global routing finished with congestion.
   place-9c  [INFO GRT-9038] Overflow: 17534 tracks on 14261 gcell edges, 35 edges short of tracks.
   place-9c  place: 6696 through-bus repeaters added to the corridor, 6696 in all

3. Result
=========

No trial routed with less overflow than place-9a, so the floorplan of
route-8 is kept and none of the trials' changes is in the flow.

* In place-9b each group spread evenly over its region. The line buffers
  covered all 113 by 169 um, so the write bus and the read path spanned it,
  and the link's queues packed the corner. Global route failed around the
  corner, where the west band meets the north band (x = 140 to 180 um).
* In place-9c the corridor took 6,696 repeaters, which filled the way
  channels beside the station. The channel of column 1 and the north band
  above it then overflowed.
* In place-9d repair built chains across the corridor's edge. The worst
  bit ran from the station into the west band and back into the station
  channel before a 275 um wire to its pin (-169.2 ps).
* place-9e spread the tracker further south and read better slack, but
  longer wires everywhere added 3,977 tracks of overflow.

Four strap pairs more than route-8 (design review, G24) moved place-9a far
from route-8: 359 of the through buses' repeaters went into the north band,
and one bit from the station to the west edge ran 521 ps through eight
cells. The timing ECO of run route-9a still closed that layout.

4. Not checked
==============

The trials were not routed in detail. Each was placed once. The placement
is repeatable at a fixed thread count, but small changes move it far, as
place-9a shows, so a single trial that read better could still route
worse.
