..
   ============================================================================
   bus_plan.rst  Long buses of adamite_ca and their routed figures
   ============================================================================

=====================
Adamite-CA bus plan
=====================

1. Design
=========

The data macros fill the south-east of ``adamite_ca`` in three rows of way
tiles, the tag row lies along the north edge, the ring stop and both ends of
the through buses sit on the west and east edges, and the link sits on the
north edge. The bus report names 39 buses, and 36 of them run farther than a
quarter of the long edge, 478.17 / 4 = 119.54 um. This document gives for each
bus its layers, its repeaters and their spacing, its stations, and its worst
routed stage slack for setup at SS and for hold at FF. The placement of the
buses is specified in the Adamite-CA specification, sections 8.2 to 8.5.

Every figure comes from the bus report on the routed database of run route-8
(flow of commit 229b8ad), which is also the release layout. The report ran
with ``make bus-report`` in a clean checkout of commit f5d6f7e. The database
and SPEF that it read are the files of route-8, which the release sign-off
run's clean checkout rebuilt with the same final DEF (signoff-4),
whose final stage read +3.6 ps of setup at SS, +4.0 ps of hold at FF and
93,099 um2 of design area.

The table gives the run and the conditions of the report.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-8, flow of commit 229b8ad
Database                    ``6_final.odb`` of the flow (routed, five timing ECO
                            rounds, filled), with ``6_final.spef`` extracted
                            from its wires by OpenRCX
Bus report                  ``make bus-report`` in checkout f5d6f7e
Setup                       SS, 0.63 V, 100 C, slow cell libraries alone
Hold                        FF, fast cell libraries alone, in a session of its
                            own on the same database and SPEF
Clock                       Propagated, 769 ps, uncertainty 23 ps for setup and
                            8 ps for hold
Derates                     Cells and wires 0.95 early and 1.05 late, SRAM cells
                            0.90 and 1.10
Port budgets                From ``u_link.rx_flit[32]`` at SS and
                            ``u_link.u_tx_drs.u_store.storage[0][246]`` at FF
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro pin is therefore an estimate, marked (e) in the tables. In run
route-8 these are the setup slacks of the column reads and of the farthest
way's read, the setup and hold slacks of the array's write data, set index and
enables and of the tag's write word and set index, and the setup slacks of the
tag read data and the victim choice. The compare tag and the tag error
injection share the tag read data's worst setup path, which starts at a tag
macro. The lookup stage of the ring-stop request ends at tag and replacement
macro pins for setup and for hold. The bus path hold slacks of the column
reads, the tag read data and the victim choice start at macros too.

1.1 Measurement
---------------

A bus runs from its start points (ports, registers or macros) to its end
points through any stations, which are registers on its way. The report finds
them by the names of the RTL's ports, registers and macro instances, and takes
as the bus's nets every net on a combinational path from a start to a station
or an end. Where a macro pin is fed through multiplexers, the bus starts at
every register that drives it. A stage is the part between two of these
registers or ports.

* The length of a bus is the longest pin-to-pin Manhattan distance that one
  bit covers, added up over its stages. The run of a stage is the same
  distance within the stage.
* The layers are the routed wire of all the bus's nets, summed by layer. The
  route splits the same wire by macro rows, the bands of macros that share a
  y span. Wire within a row lies either over its macros or in one of its
  channels, the gaps between neighbouring macros. The rest lies outside the
  rows, in the west and north bands and the margins.
* Repeaters are the buffers and inverters on the bus's nets. Cells are named
  by their platform cell and threshold flavour, so that BUFx2 R is
  ``BUFx2_ASAP7_75t_R``. Other cells are the logic on the way, such as the OR
  of each tile in a column.
* The repeaters per bit of a stage are counted at each end or station pin as
  the most repeaters on one path from a start to that pin. The tables give
  their mean over the pins, with the range where it is not a single value,
  and a bus's figure is the sum of its stages' means.
* The spacing is measured in segments, each from a driving pin (a start, a
  repeater or a logic cell) to the next cell or end pin on the same net. Its
  length is the Manhattan distance between the two pins, which is a lower
  bound of the routed wire between them. The tables give the mean and the
  longest segment in um, and how many segments are longer than 81.62 um,
  the width of one way tile, which the specification plans as the largest
  repeater spacing of the through buses.
* The stage slack is the worst slack of any path that ends at the stage's end
  pins, for setup at SS and for hold at FF. The bus path slack counts only the
  paths that start at the bus's own start points. A side input, such as a
  multiplexer select or an enabled register's own hold loop, makes the first
  worse than the second.

Each corner is timed in a layout session of its own, which reads only that
corner's libraries, then the SPEF and then the functional mode's constraints.
The fast-corner session writes its hold figures beside its report, and the
slow-corner session checks that they come from the same database and SPEF
before it merges them. Because the constraints follow the SPEF, the port
budgets count from the register nearest the mean clock arrival on the routed
wires, which each session chooses for its own corner. The slack of a port
stage moves with that register, and sign-off, which makes its own choice, can
read other figures on those stages.

The report fails (a ``FAIL`` line and a non-zero exit) when a named bus
matches no nets, when a section of the report cannot be computed, or when a
bus longer than the quarter edge has a negative stage slack, for setup at SS
or for hold at FF. Missing or mismatched hold figures count as a section that
cannot be computed. ``make bus-report`` also runs two bad inputs, which must
fail on one rule each. The case no_such_bus names a ring bus by ports that the
block does not have and fails on the bus nets rule alone. The case
hold_uncertainty sets the hold uncertainty to one whole period (769 ps), and
its fast-corner session fails both ring buses on the hold rule alone, at
-725.9 ps (eastbound) and -729.5 ps (westbound). On a placed database the
report states that the wires are not routed, gives wire estimates from the
pins' boxes and times on estimated parasitics, and all of its figures are
then estimates. Section 10 gives the report's check for long paths that no
named bus holds.

2. Summary
==========

The table lists the 39 buses of run route-8 with the worst stage slack of
each. Three of them are shorter than the quarter edge and stay in the table
because they are stages of the line read or feed the line buffers: the
ring-stop read queue (66.1 um), the link data queue (9.4 um) and the ring line
to the line buffers (113.9 um). Spacing gives the mean and the longest
segment.

==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Bus                         Bits    Length  Main layers     Repeaters  Per   Spacing       Stations  Setup SS    Hold FF
                                    (um)                               bit   (um)                    (ps)        (ps)
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Way 7 to column heads       512     275.8   M5 47%, M3 32%  1,134      2.2   40.4 / 95.3   None      33.7 (e)    99.7
Column 0 read               256     271.6   M5 42%, M3 26%  671        2.6   24.8 / 94.8   None      37.2 (e)    133.8
Column 1 read               256     274.2   M5 41%, M3 29%  566        2.2   25.7 / 91.2   None      33.7 (e)    99.7
Column 2 read               256     275.2   M5 48%, M3 22%  570        2.2   25.7 / 92.0   None      93.3 (e)    132.0
Column 3 read               256     275.8   M5 41%, M3 28%  568        2.2   25.7 / 95.3   None      66.3 (e)    108.3
Column heads to data-out    512     222.7   M6 28%, M4 17%  1,106      1.7   16.2 / 106.1  None      12.6        17.6
Ring-stop read data         256     454.6   M6 40%, M7 20%  1,876      6.5   32.3 / 147.2  1,024     14.7        27.4
Ring-stop read queue        257     66.1    M3 50%, M5 21%  267        1.0   4.5 / 62.1    None      14.7        31.4
Read data to link register  256     409.5   M6 36%, M4 18%  1,466      5.5   26.1 / 147.2  256       15.1        25.1
Read data to link queue     256     364.9   M6 38%, M4 19%  768        2.7   23.3 / 147.2  None      18.7        22.9
Link data queue             256     9.4     M3 53%, M2 42%  39         0.1   1.1 / 8.2     None      18.7        22.9
Link transmit flit          256     261.4   M3 27%, M6 21%  1,013      11.9  12.4 / 108.3  256       15.1        25.1
Ring eastbound              288     642.4   M6 73%, M4 12%  2,036      7.1   58.1 / 199.2  288       25.5        35.1
Ring westbound              288     627.7   M6 78%, M4 8%   2,541      8.8   49.1 / 161.0  288       12.9        31.5
Write data, lower half      256     301.8   M6 35%, M5 23%  1,731      3.4   57.8 / 295.3  None      95.5 (e)    19.5 (e)
Write data, upper half      256     303.0   M6 30%, M5 26%  1,825      3.2   59.3 / 294.1  None      90.5 (e)    25.0 (e)
Array set index             8       478.0   M6 51%, M7 20%  157        5.8   48.0 / 249.9  None      49.2 (e)    24.2 (e)
Write enables, strobes      48      492.1   M6 48%, M7 20%  217        11.8  23.6 / 182.3  None      36.0 (e)    41.9 (e)
Tag read data               768     279.2   M6 25%, M3 22%  192        0.2   13.7 / 124.9  None      20.8 (e)    23.0
Compare tag                 32      378.9   M6 26%, M3 24%  546        7.7   10.9 / 110.6  None      20.8 (e)    23.0
Tag error injection         64      361.4   M6 36%, M4 20%  301        2.6   14.3 / 149.0  None      20.8 (e)    23.0
Tag write word              64      394.3   M6 29%, M5 22%  2,338      5.5   17.0 / 123.7  None      30.4 (e)    21.2 (e)
Tag set index               8       496.9   M6 24%, M3 22%  513        13.4  8.1 / 106.8   None      13.7 (e)    28.2 (e)
Hit words to stage 3        64      265.3   M4 27%, M6 27%  450        10.0  18.4 / 102.0  None      38.7        24.2
Victim choice               36      286.4   M6 38%, M7 17%  174        6.9   14.9 / 116.5  None      14.5 (e)    57.7
Link receive flit           256     219.8   M5 38%, M3 27%  1,982      6.6   13.0 / 104.0  256       3.8         7.2
Home and snoop messages     81, 82  251.3   M3 33%, M2 26%  1,649      11.3  8.3 / 118.5   None      19.6        24.0
Ring-stop write data        256     521.7   M6 33%, M4 27%  4,219      9.3   22.6 / 126.5  1,024     11.3        21.5
Ring-stop request           80      623.6   M6 36%, M4 21%  635        12.3  19.4 / 115.4  288       11.6        19.2 (e)
Ring-stop responses         32      307.2   M3 22%, M4 19%  396        5.5   13.2 / 112.2  None      17.6        34.5
Link data to line buffers   256     150.2   M5 38%, M3 30%  296        1.2   20.3 / 99.9   None      122.1       34.9
Ring line to line buffers   512     113.9   M3 34%, M4 28%  1,117      1.2   11.3 / 89.4   None      122.1       34.9
Line buffers to fill queue  512     225.9   M3 48%, M2 18%  312        1.1   3.3 / 100.5   None      14.9        25.9
Line buffers to data flit   256     235.0   M3 43%, M2 18%  126        0.5   2.4 / 119.8   None      14.9        22.4
Fill queue to write data    512     440.4   M6 36%, M4 23%  1,580      3.1   26.8 / 126.5  None      15.9        34.5
Data flit to link queue     256     256.3   M5 31%, M3 21%  462        1.6   18.1 / 122.8  None      18.7        22.9
Read data to victim         256     433.0   M6 41%, M7 19%  1,139      4.3   42.9 / 147.2  None      70.9        107.8
Allocated line address      40      180.3   M3 39%, M2 22%  745        5.6   16.8 / 102.3  None      103.3       45.8
Line check bits             20      253.9   M4 31%, M2 21%  96         1.7   17.4 / 114.6  None      63.9        55.1
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========

Every stage of every bus has a positive setup slack at SS and a positive hold
slack at FF. The least setup slack is 3.8 ps and the least hold slack 7.2 ps,
both on the port stage of the link receive flit (``lnk_rx_flit`` to
``u_link.rx_flit``). Next in setup come the port stages of the ring-stop write
data (11.3 ps) and request (11.6 ps), the column heads to the data-out
register (12.6 ps) and the west stage of the ring westbound (12.9 ps). Next in
hold come the column heads to the data-out register (17.6 ps) and the lookup
stage of the ring-stop request (19.2 ps (e)).

3. Line read to both ports
==========================

A hit reads its line from the way's two data macros, one per half. Each half
climbs its column to the column head registers (``u_data_array.column_head_0``
to ``_3``) at A4, and the four heads are ORed into the data-out register
(``u_data_array.read_data``, 512 bits) and the half-line syndromes at A5. At
A6 and A7 the two halves in turn are corrected and go either to the read queue
of the ring stop (``u_ring.u_read_data``), whose head register drives
``rs_rdata``, or to the transmit register of the link
(``u_link.lnk_tx_flit``), which drives ``lnk_tx_flit``. A flit that finds the
link's data queue (``u_link.u_tx_drs``) occupied is written into it and
reaches the transmit register later.

Way 7 is the farthest way. Its lower and upper macros are the eastern macros
of the south row in columns 1 and 3, whose west sides stand 247.1 and 426.6 um
from the west edge. Its halves therefore have the longest climb to the column
heads, 275.8 um, and the longest way on to the ring-stop pins on the west edge
and to the link pins in the north-west. The table gives every stage of the
read from way 7 to both ports in run route-8, with its stage slacks.

==============================================  ========  ==========  ==========
Stage                                           Run       Setup SS    Hold FF
                                                (um)      (ps)        (ps)
==============================================  ========  ==========  ==========
Way 7 macros to column heads 1 and 3            275.8     33.7 (e)    99.7
Column heads to data-out register               222.7     12.6        17.6
Data-out register to ring-stop read queue       444.8     14.7        27.4
Read queue store to head (short)                66.1      14.7        31.4
Read queue head to ``rs_rdata``                 30.8      130.6       32.7
Data-out register to link transmit register     389.5     15.1        25.4
Data-out register to link data queue            364.9     18.7        22.9
Link data queue store to head (short)           9.4       18.7        22.9
Link data queue to transmit register            237.8     15.1        25.4
Transmit register to ``lnk_tx_flit``            31.9      30.6        25.1
==============================================  ========  ==========  ==========

A bit from way 7 runs up to 275.8 + 222.7 + 454.6 = 953 um to the ring-stop
pins and up to 275.8 + 222.7 + 409.5 = 908 um to the link pins, over four
register stages each way. Several stage slacks are those of side inputs, such
as the read handshake ``rs_rdata_ready`` at the head of the read queue. The
bus path slacks of the sections below count the line's own paths.

3.1 Farthest way to the column heads
------------------------------------

The two halves of way 7 climb the way channels of columns 1 and 3 through all
three rows, ORed in each tile with the tile's other way, into column heads 1
and 3. The table gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512, 256 per column
Macros                      ``u_data_array.u_way_7.u_lower.u_macro`` (column 1)
                            and ``u_upper.u_macro`` (column 3), south row
Length                      275.8 um
Layers                      M5 47%, M3 32%, M7 13%, M4 5%, M2 1%, M6 1% of
                            132,504 um
Route                       In the way channels of column 1 (x 232.0 to 247.1
                            um) and column 3 (x 411.4 to 426.6 um), M5 57,580
                            um, M3 41,719 um and M7 16,508 um. Over the macros
                            3,166 um of M5, mostly in the north row
Repeaters                   1,134, BUFx2 L 731, BUFx2 SL 345, BUFx3 L 46, 12
                            others
Per bit                     2.2 (2 to 3)
Other cells                 1,536, the tiles' ORs and the way gating
Spacing (um)                40.4 / 95.3, 1,014 of 3,182 over
Longest net                 95.3 um
Setup SS (ps)               33.7 (e), bus path 34.1 (e)
Hold FF (ps)                99.7, bus path 313.9 (e)
==========================  ====================================================

The stage slack is set by way 6, whose macros share the tiles with way 7 and
end at the same column heads. Its worst setup path runs from
``u_data_array.u_way_6.u_lower.u_macro/rd_out[70]`` to
``u_data_array.column_head_1[70]``, and way 7's own worst path ends at the
same bit with 0.4 ps more slack. The worst hold path starts at the read select
of way 10 (``u_data_array.u_way_10.lower_select``). Each tile's OR re-drives
the bit in its channel, so up a column the drive points stand about one tile
height, 84.5 um, apart. A third of the column's segments are therefore longer
than the 81.62 um planned for the through buses.

3.2 Column reads
----------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers, with one OR per bit in every tile's channel. The table
gives the four columns in run route-8. No column has a station.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Channel x (um)              149.3 to     232.0 to     328.7 to     411.4 to
                            164.4        247.1        343.9        426.6
Length (um)                 271.6        274.2        275.2        275.8
M5 share                    42%          41%          48%          41%
M3 share                    26%          29%          22%          28%
M4 share                    15%          14%          13%          14%
M7 share                    11%          11%          13%          12%
Wire (um)                   78,765       75,861       74,099       75,445
Repeaters                   671          566          570          568
BUFx2 share                 84%          99%          99%          91%
Per bit                     2.6 (1 to    2.2 (2 to    2.2 (2 to    2.2 (2 to
                            3)           3)           3)           3)
Other cells                 768          768          768          768
Spacing (um)                24.8 / 94.8  25.7 / 91.2  25.7 / 92.0  25.7 / 95.3
Over 81.62 um               494 of       513 of       537 of       501 of
                            2,975        2,870        2,874        2,872
Setup SS (ps)               37.2 (e)     33.7 (e)     93.3 (e)     66.3 (e)
Hold FF (ps)                133.8        99.7         132.0        108.3
Hold, bus path              186.0 (e)    179.1 (e)    171.5 (e)    210.1 (e)
==========================  ===========  ===========  ===========  ===========

The columns run in their way channels, mostly on M5 and M3, where section 8.5
of the specification plans M5 and M7. The worst hold paths of the columns
start at the ways' read select registers, and their own paths from the macros
hold 171.5 ps or more.

3.3 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register ORs the heads of its own two columns and
sits between them, and the half-line syndromes (``u_data_out.lower_syndrome``
and ``upper_syndrome``) are computed from the same sums. The table gives the
bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      222.7 um
Layers                      M6 28%, M4 17%, M3 16%, M2 16%, M5 14%, M7 9% of
                            93,915 um
Route                       69% outside the macro rows, mostly in the north
                            band. 16,102 um over the macros of the rows (16,020
                            um over the north row) and 12,941 um in their
                            channels
Repeaters                   1,106, INVx1 R 405, BUFx3 SL 122, BUFx2 SL 85, 494
                            others
Per bit                     1.7 (0 to 6)
Other cells                 1,532
Spacing (um)                16.2 / 106.1, 178 of 5,632 over
Longest net                 106.1 um
Setup SS (ps)               12.6
Hold FF (ps)                17.6
==========================  ====================================================

The worst setup path runs from ``u_data_array.column_head_0[70]`` to the
syndrome register ``u_data_out.lower_syndrome[4]``, and the worst hold path
from ``u_data_array.column_head_1[195]`` to ``u_data_array.read_data[195]``.

3.4 To the ring-stop port
-------------------------

The corrected half goes from the data-out register in the north band to the
read queue under the ring-stop pins on the west edge (``u_ring.u_read_data``,
257 bits with the first-beat flag), whose head register drives ``rs_rdata``. A
beat that finds the head occupied waits in the queue's store. The table gives
the read data bus and the queue's own stage in run route-8.

==========================  ==========================  ==========================
Item                        Ring-stop read data         Read queue store to head
==========================  ==========================  ==========================
Bits                        256                         257
Station                     ``u_ring.u_read_data``,     None
                            1,024 registers in (2.7,
                            214.5) to (33.5, 313.6) um
Length (um)                 454.6, queue stage 444.8,   66.1, short
                            port stage 30.8
Layers                      M6 40%, M7 20%, M4 19%, M5  M3 50%, M5 21%, M2 19%, M4
                            9%, M3 6%, M2 6%            9%, M7 1%
Wire (um)                   155,710                     8,030
Route                       North band and west band,   West band
                            95% outside the macro rows
Repeaters                   1,876 (1,364 queue, 512     267
                            port)
Queue stage cells           BUFx3 SL 284, BUFx6f SL     INVx1 SL 91, INVx1 L 84,
                            165, 915 others             92 others
Port stage cells            BUFx2 R 255, INVx1 R 254,
                            3 others
Per bit                     4.5 (2 to 11) queue, 2.0    1.0 (0 to 1)
                            port
Other cells                 1,922                       520
Spacing (um)                Queue 36.0 / 147.2, 567 of  4.5 / 62.1, 0 of 2,324
                            4,708 over. Port 10.1 /     over
                            28.7
Longest net (um)            147.2                       62.1
Setup SS (ps)               Queue 14.7, bus path 39.1.  14.7, bus path 377.0
                            Port 130.6
Hold FF (ps)                Queue 27.4, bus path        31.4
                            141.5. Port 32.7
==========================  ==========================  ==========================

The worst setup path of the queue stage and of the store-to-head stage is the
same, from the port ``rs_rdata_ready`` to ``u_ring.u_read_data.head[3]``. The
worst hold path of the queue stage is a store register's own hold loop
(``u_ring.u_read_data.u_store.storage[2][20]``).

3.5 To the link port
--------------------

The corrected half goes from the data-out register to the link's transmit
register ``u_link.lnk_tx_flit`` under the link pins, straight when the link's
data queue is empty and the flit is sent at once, and otherwise into the
queue's head or store. The transmit register also takes the heads of the home
and snoop queues, and the link transmit flit bus covers all three. The table
gives the four buses in run route-8.

==================  ==============  ==============  ==============  ==============
Item                Straight to     To the data     Queue store     Queues to
                    the register    queue           to head         the register
==================  ==============  ==============  ==============  ==============
Bus                 read_bypass     read_flit       link_queue      link_tx
Bits                256             256             256             256
Length (um)         409.5           364.9           9.4, short      261.4
Runs (um)           389.5 and 31.9  364.9           9.4             237.8 and 31.9
                    port                                            port
Layers              M6 36%, M4      M6 38%, M4      M3 53%, M2 42%  M3 27%, M6
                    18%, M7 17%     19%, M7 18%                     21%, M4 19%
Wire (um)           130,229         111,856         5,059           37,162
Repeaters           954 and 512     768             39              501 and 512
                    port                                            port
Main cells          INVx1 L 165,    BUFx3 SL 128,   BUFx2 R 31,     INVx1 R 220,
                    BUFx3 SL 129,   INVx4 SL 90,    BUFx4 R 8       BUFx3 SL 49,
                    660 others      550 others                      232 others
Per bit             3.5 and 2.0     2.7 (0 to 8)    0.1 (0 to 3)    9.9 and 2.0
Other cells         1,457           2,939           1,024           703
Spacing (um)        30.1 / 147.2    23.3 / 147.2    1.1 / 8.2       13.1 / 108.3
Over 81.62 um       367 of 3,299    340 of 5,744    0               56 of 3,399
Setup SS (ps)       15.1            18.7            18.7            15.1
Bus path            30.2            48.1            392.5           64.9
Hold FF (ps)        25.4            22.9            22.9            25.4
Bus path            120.4           79.7            22.9            28.9
Port stage (ps)     Setup 30.6,                                     Setup 30.6,
                    hold 25.1                                       hold 25.1
==================  ==============  ==============  ==============  ==============

The transmit register ``u_link.lnk_tx_flit`` is the station of both
``read_bypass`` and ``link_tx``, 256 registers in (81.9, 320.9) to (150.9,
327.7) um, and both share its port stage. The worst setup path into the
register starts at the bit position of the data error injection in the
configuration (``u_ring.u_config.inject_bit[1]``), which reaches the data
through the correction. The worst hold path into it is the register's own hold
loop.

4. Ring through buses
=====================

Each through bus enters on one short edge and leaves on the other at the same
height, level with the middle row of the macro field, and passes exactly one
station, because the ring's hop timing is fixed. Both stations (``u_station``)
are placed in the station channel between the second and third columns, 282 to
294 um from the west edge. With 350 ps outside the block on each side, a stage
has 769 - 350 - 23 = 396 ps inside it.

The 576 station registers fill the channel beside the middle row, 83.7 um
tall, and a bit's register need not be level with its pins, so a bit climbs on
the way in and again on the way out. In run route-8 the buses therefore
measure 642.4 um (eastbound) and 627.7 um (westbound) against the 478.17 um
long edge.

4.1 Route over the macro field
------------------------------

Both buses cross the field on M6 over the middle row of macros (y 86.7 to
170.7 um), as planned. The table splits the routed wire of each bus by the
parts of the field that it crosses in run route-8.

================================  ======================  ======================
Part of the field                 Eastbound (um)          Westbound (um)
================================  ======================  ======================
Middle row, over the macros       M6 70,001, M7 4,344,    M6 70,454, M7 2,461,
                                  M5 276                  M5 946
Middle row, way channels          M6 12,112, M7 4,747,    M6 12,303, M4 4,377,
                                  M4 4,573, M5 3,566      M5 2,087, M7 1,482
Middle row, station channel       M7 2,794, M6 2,771, M5  M6 2,657, M5 1,462, M4
                                  1,524, M4 1,143         1,343, M7 934
North row (y 171.3 to 255.3)      M6 5,943, M7 1,414      M6 5,615, M7 857
South row (y 2.2 to 86.2)         M6 531, M7 13           M6 1,139, M7 154
Outside the macro rows            M6 26,554, M4 12,962,   M6 31,778, M4 7,188,
                                  M7 2,552                M7 5,750
All wire                          162,387                 159,021
================================  ======================  ======================

About 70,000 um of each bus's M6, 57% to 59% of it, lies over the middle row's
macros, and about 12,000 um more crosses the six way channels and column gaps
of that row on M6. The short jogs to the repeaters in those channels take M4,
M5 and M7. Each bus climbs to its station in the station channel on M7 and M5
(eastbound 2,794 and 1,524 um, westbound 934 and 1,462 um) and reaches the
station registers there on M6 and M4. Less than 5% of each bus's wire strays
over the north row and less than 1% over the south row. The rest lies outside
the rows, in the west band between the west pins and the field and in the east
margin, where the buses also use M4.

4.2 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in (282.0,
                            86.8) to (293.3, 170.5) um
Length                      642.4 um, west stage 373.7 um, east stage 269.2 um
Layers                      M6 73%, M4 12%, M7 10%, M5 4%, M3 1%, M2 1% of
                            162,387 um
Repeaters                   2,036 (1,116 west, 920 east), 8 other cells
West stage cells            INVx2 SL 426, BUFx2 SL 332, BUFx3 SL 123, INVx3 SL
                            123, 112 others
East stage cells            BUFx2 SL 456, INVx2 SL 282, INVx3 SL 64, BUFx3 SL
                            53, 65 others
Per bit                     7.1, west 3.9 (2 to 7), east 3.2 (2 to 5)
Spacing (um)                West 64.3 / 122.4, 479 of 1,410 over. East 50.9 /
                            199.2, 270 of 1,210 over
Longest net                 199.2 um
Setup SS (ps)               West 25.5, east 27.0
Hold FF (ps)                West 35.1, east 87.7
==========================  ====================================================

The worst setup path of the west stage runs from ``ring_e_in[77]`` to its
station register, and that of the east stage from station register
``u_station.ring_e_out[273]`` to ``ring_e_out[273]``. The longest segment of
the bus, 199.2 um, runs in the east stage from ``load_slew34425`` to the
output buffer ``output33106``.

4.3 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-8. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in (282.6,
                            86.8) to (293.9, 170.5) um
Length                      627.7 um, east stage 270.5 um, west stage 359.1 um
Layers                      M6 78%, M4 8%, M7 7%, M5 4%, M3 1%, M2 1% of 159,021
                            um
Repeaters                   2,541 (1,170 east, 1,371 west), 3 other cells
East stage cells            INVx2 SL 308, BUFx2 L 213, BUFx2 R 185, BUFx4 R 116,
                            348 others
West stage cells            BUFx2 SL 299, INVx3 SL 288, INVx2 SL 239, BUFx6f SL
                            209, 336 others
Per bit                     8.8, east 4.1 (2 to 7), west 4.8 (3 to 9)
Spacing (um)                East 43.6 / 116.3, 256 of 1,458 over. West 54.0 /
                            161.0, 513 of 1,662 over
Longest net                 161.0 um
Setup SS (ps)               East 26.2, west 12.9
Hold FF (ps)                East 31.5, west 102.7
==========================  ====================================================

The west stage holds the least setup slack of both ring buses. Its worst path
runs from the station register of bit 250 (``u_station.ring_w_out[250]``) to
the pin ``ring_w_out[250]``.

The specification plans repeaters at most 81.62 um apart. In run route-8, 749
of the eastbound bus's 2,620 segments and 769 of the westbound bus's 3,120 are
longer, and the mean segment is 58.1 um (eastbound) and 49.1 um (westbound).
Every stage still meets setup and hold.

5. Data array buses
===================

5.1 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0 to
255 and 256 to 511) sits above its two columns and drives the write data pins
of twelve macros, 3,072 pins a half. The table gives both halves in run
route-8.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 301.8                       303.0
Layers                      M6 35%, M5 23%, M7 21%, M4  M6 30%, M5 26%, M7 20%, M4
                            10%, M3 8%, M2 3%           11%, M3 10%, M2 3%
Wire (um)                   165,759                     152,097
Repeaters                   1,731, BUFx2 R 287, INVx2   1,825, BUFx2 R 303, BUFx4
                            SL 170, 1,274 others        R 285, 1,237 others
Per bit                     3.4 (1 to 8)                3.2 (1 to 8)
Other cells                 1                           2
Spacing (um)                57.8 / 295.3, 1,607 of      59.3 / 294.1, 1,533 of
                            4,804 over                  4,899 over
Longest net (um)            295.3                       294.1
Setup SS (ps)               95.5 (e)                    90.5 (e)
Hold FF (ps)                19.5 (e)                    25.0 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 295.3 um (lower) and 294.1 um
(upper) from its driver, against the 253 um height of the field, and so do the
longest segments. The stage meets setup by 90 ps or more, and its hold slacks
at the macros' write data pins are 19.5 ps (e) and 25.0 ps (e).

5.2 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register (``u_lookup.stage2``).
The write enable and access strobe of each macro are decoded from 15 groups of
registers. The scan enable also reaches the strobes, but it is held low in the
functional mode and is left out. The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 478.0                       492.1
Layers                      M6 51%, M7 20%, M4 11%, M5  M6 48%, M7 20%, M5 10%, M3
                            10%, M3 4%, M2 3%           10%, M4 8%, M2 4%
Wire (um)                   10,594                      14,961
Repeaters                   157, BUFx2 R 37, BUFx3 SL   217, BUFx3 SL 32, INVx2 SL
                            20, 100 others              28, 157 others
Per bit                     5.8 (2 to 14)               11.8 (9 to 15)
Other cells                 1                           102
Spacing (um)                48.0 / 249.9, 86 of 350     23.6 / 182.3, 37 of 660
                            over                        over
Longest net (um)            249.9                       182.3
Setup SS (ps)               49.2 (e)                    36.0 (e)
Hold FF (ps)                24.2 (e)                    41.9 (e)
==========================  ==========================  ==========================

6. Tag row buses
================

6.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the lookup's
A2 word registers (``u_lookup.word``, 768 bits) and, through the check and
compare logic, to the syndrome, hit and error flag registers beside them. The
table gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      279.2 um
Layers                      M6 25%, M3 22%, M4 22%, M5 19%, M2 9%, M7 3% of
                            43,639 um
Repeaters                   192, INVx1 R 77, INVx1 L 56, INVx1 SL 19, 40 others
Per bit                     0.2 (0 to 4)
Other cells                 3,005
Spacing (um)                13.7 / 124.9, 238 of 5,994 over
Longest net                 124.9 um
Setup SS (ps)               20.8 (e)
Hold FF (ps)                23.0, bus path 196.4 (e)
==========================  ====================================================

The worst setup path runs from the read data of tag macro 6
(``u_lookup.u_tag_6.u_macro``) to a hit flag (``u_lookup.hit_way[6]``). The
worst hold path ends at a word register from the lookup's rewrite word
(``u_lookup.rewrite_word[7][60]`` to ``u_lookup.word[7][60]``).

6.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread along
the tag row to the check and compare logic of all twelve ways. They end at the
same registers as the tag read data. The table gives both buses in run
route-8.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Bits                        32                          64
Length (um)                 378.9                       361.4
Layers                      M6 26%, M3 24%, M4 18%, M2  M6 36%, M4 20%, M3 15%, M5
                            14%, M5 10%, M7 8%          13%, M2 12%, M7 5%
Wire (um)                   33,808                      23,764
Repeaters                   546, INVx1 L 66, INVx1 SL   301, INVx2 SL 41, INVx1 R
                            59, 421 others              40, 220 others
Per bit                     7.7 (4 to 13)               2.6 (0 to 12)
Other cells                 3,197                       2,012
Spacing (um)                10.9 / 110.6, 84 of 7,374   14.3 / 149.0, 89 of 3,596
                            over                        over
Longest net (um)            110.6                       149.0
Setup SS (ps)               20.8 (e), bus path 37.7     20.8 (e), bus path 62.6
Hold FF (ps)                23.0, bus path 50.6         23.0, bus path 41.6
==========================  ==========================  ==========================

Both stage slacks are those of the tag read data's worst paths. The buses' own
paths start at registers and are not estimates.

6.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins are
driven from (4 groups of source registers for the write word, 44 for the set
index). The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Bits                        64, to 12 macros            8, to 12 macros
Length (um)                 394.3                       496.9
Layers                      M6 29%, M5 22%, M3 19%, M4  M6 24%, M3 22%, M7 16%, M2
                            18%, M2 9%, M7 4%           16%, M5 13%, M4 10%
Wire (um)                   68,375                      14,785
Repeaters                   2,338, BUFx2 R 770, INVx1   513, INVx1 SL 97, INVx2 SL
                            R 740, 828 others           93, 323 others
Per bit                     5.5 (3 to 12)               13.4 (10 to 15)
Other cells                 859                         421
Spacing (um)                17.0 / 123.7, 135 of 5,718  8.1 / 106.8, 9 of 2,228
                            over                        over
Longest net (um)            123.7                       106.8
Setup SS (ps)               30.4 (e)                    13.7 (e)
Hold FF (ps)                21.2 (e)                    28.2 (e)
==========================  ==========================  ==========================

6.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The victim
way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag macros
and the replacement macro. The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 265.3                       286.4
Layers                      M4 27%, M6 27%, M3 16%, M2  M6 38%, M7 17%, M5 17%, M3
                            14%, M5 10%, M7 5%          13%, M4 8%, M2 6%
Wire (um)                   50,238                      8,724
Repeaters                   450, INVx1 L 73, BUFx2 R    174, INVx1 R 37, INVx1 SL
                            68, 309 others              34, 103 others
Per bit                     10.0 (2 to 14)              6.9 (6 to 7)
Other cells                 931                         243
Spacing (um)                18.4 / 102.0, 97 of 4,064   14.9 / 116.5, 35 of 970
                            over                        over
Longest net (um)            105.5                       116.5
Setup SS (ps)               38.7, bus path 47.0         14.5 (e)
Hold FF (ps)                24.2, bus path 62.6         57.7, bus path 205.7 (e)
==========================  ==========================  ==========================

7. Link buses
=============

The link's transmit flit is part of the line read and is given in section 3.5.

7.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port register
``u_link.rx_flit`` under its pins, and goes on to the receive queues of data,
snoops and completions. The table gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (10.6, 320.9)
                            to (76.6, 339.2) um
Length                      219.8 um, port stage 29.2 um, queue stage 201.8 um
Layers                      M5 38%, M3 27%, M4 12%, M7 9%, M6 8%, M2 6% of
                            42,458 um
Repeaters                   1,982 (1,042 port, 940 queue), 2,470 other cells
Port stage cells            BUFx2 R 517, BUFx4 R 461, 64 others
Queue stage cells           INVx1 R 348, BUFx2 R 217, 375 others
Per bit                     6.6, port 4.1 (3 to 5), queue 2.5 (0 to 8)
Spacing (um)                Port 8.6 / 44.9. Queue 14.0 / 104.0, 67 of 5,524
                            over
Longest net                 106.5 um
Setup SS (ps)               Port 3.8, queue 35.1, bus path 92.1
Hold FF (ps)                Port 7.2, queue 26.4, bus path 49.9
==========================  ====================================================

The port stage holds the least setup and hold slack of all buses. Its worst
setup path runs from ``lnk_rx_flit[155]`` to ``u_link.rx_flit[155]`` and its
worst hold path from ``lnk_rx_flit[64]`` to ``u_link.rx_flit[64]``. The stage
runs only 29.2 um, yet each bit passes 3 to 5 repeaters, because the registers
behind the link inputs also carry the input ports' hold margin.

7.2 Home and snoop messages
---------------------------

Home and snoop messages, formed from 55 groups of sources, are written into
the link's transmit queues (``u_link.u_tx_hom`` with 81-bit entries and
``u_link.u_tx_snoop`` with 82-bit entries). The table gives the bus in run
route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      251.3 um
Layers                      M3 33%, M2 26%, M4 16%, M6 11%, M5 7%, M7 7% of
                            52,576 um
Repeaters                   1,649, INVx1 R 682, INVx1 L 141, INVx1 SL 135, 691
                            others
Per bit                     11.3 (7 to 15)
Other cells                 2,691
Spacing (um)                8.3 / 118.5, 37 of 15,075 over
Longest net                 118.5 um
Setup SS (ps)               19.6
Hold FF (ps)                24.0
==========================  ====================================================

8. Ring-stop buses
==================

The ring-stop read data is part of the line read and is given in section 3.4.

8.1 Ring-stop write data
------------------------

Write data enters on the west edge into the four write beat registers
(``u_ring.write_beats``) and goes from there to the write-data register of the
array, whose upper half stands above the east columns. The table gives the bus
in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.write_beats``, 1,024 registers in (12.2,
                            171.1) to (96.4, 242.9) um
Length                      521.7 um, port stage 114.7 um, array stage 460.1 um
Layers                      M6 33%, M4 27%, M5 13%, M7 12%, M3 8%, M2 6% of
                            203,601 um
Repeaters                   4,219 (1,134 port, 3,085 array), 2,639 other cells
Port stage cells            BUFx2 R 782, BUFx4 R 259, 93 others
Array stage cells           INVx1 R 1,069, INVx1 L 366, 1,650 others
Per bit                     9.3, port 4.2 (1 to 8), array 5.0 (2 to 15)
Spacing (um)                Port 18.8 / 107.2, 325 of 3,184 over. Array 24.5 /
                            126.5, 562 of 6,214 over
Longest net                 126.5 um
Setup SS (ps)               Port 11.3, bus path 13.2. Array 15.9, bus path 65.8
Hold FF (ps)                Port 21.5. Array 34.5, bus path 101.4
==========================  ====================================================

8.2 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives the
bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in (103.6,
                            150.2) to (169.8, 281.5) um
Length                      623.6 um, port stage 276.3 um, lookup stage 498.1 um
Layers                      M6 36%, M4 21%, M5 14%, M7 11%, M3 10%, M2 7% of
                            25,145 um
Repeaters                   635 (322 port, 313 lookup), 751 other cells
Port stage cells            BUFx2 R 103, BUFx4 R 58, 161 others
Lookup stage cells          INVx1 SL 46, INVx1 R 43, 224 others
Per bit                     12.3, port 3.4 (1 to 8), lookup 8.9 (3 to 12)
Spacing (um)                Port 23.9 / 115.4, 81 of 1,028 over. Lookup 16.1 /
                            109.2, 10 of 1,402 over
Longest net                 115.4 um
Setup SS (ps)               Port 11.6, bus path 15.0. Lookup 13.7 (e), bus path
                            29.7 (e)
Hold FF (ps)                Port 24.4. Lookup 19.2 (e), bus path 22.1
==========================  ====================================================

The worst setup path of the lookup stage and its bus path both end at the set
index pins of tag macro 11 (``u_lookup.u_tag_11.u_macro``), and its worst hold
path ends at the read address of the replacement macro
(``u_lookup.u_repl.u_macro``), so these slacks are estimates.

8.3 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into the
response queue (``u_ring.u_response``) under the ring-stop pins. The table
gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      307.2 um
Layers                      M3 22%, M4 19%, M5 17%, M2 16%, M6 13%, M7 12% of
                            14,783 um
Repeaters                   396, INVx1 R 149, INVx1 L 51, INVx1 SL 45, 151
                            others
Per bit                     5.5 (4 to 7)
Other cells                 348
Spacing (um)                13.2 / 112.2, 80 of 2,177 over
Longest net                 112.2 um
Setup SS (ps)               17.6
Hold FF (ps)                34.5
==========================  ====================================================

9. Tracker data buses
=====================

A line moves between the array, the tracker's line buffers
(``u_tracker.g_entry[*].u_entry.lower`` and ``upper``), the fill queue
(``u_tracker.u_fill_queue``), the victim register and the link's data queue
(``u_link.u_tx_drs``) over the buses of this section. None of them has a
station.

9.1 Into the line buffers
-------------------------

The line buffers take a line from the link's receive data queue
(``u_link.u_rx_data``) or from the ring stop's write beats
(``u_ring.write_beats``). The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 150.2                       113.9
Layers                      M5 38%, M3 30%, M4 15%, M2  M3 34%, M4 28%, M5 17%, M2
                            9%, M7 6%, M6 2%            14%, M6 5%, M7 2%
Wire (um)                   29,029                      31,240
Repeaters                   296, INVx2 R 57, INVx2 L    1,117, INVx1 R 1,028,
                            49, 190 others              INVx1 SL 32, 57 others
Per bit                     1.2 (1 to 3)                1.2 (0 to 4)
Other cells                 512                         1,024
Spacing (um)                20.3 / 99.9, 116 of 5,571   11.3 / 89.4, 1 of 7,878
                            over                        over
Longest net (um)            99.9                        93.2
Setup SS (ps)               122.1, bus path 181.8       122.1, bus path 259.0
Hold FF (ps)                34.9, bus path 53.8         34.9, bus path 48.5
==========================  ==========================  ==========================

9.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half a
line at a time for the tracker's data flit register (``u_tracker.drs_flit``).
Both pass the nine entries' multiplexer. The table gives both buses in run
route-8.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 225.9                       235.0
Layers                      M3 48%, M2 18%, M5 13%, M4  M3 43%, M2 18%, M4 13%, M5
                            12%, M6 5%, M7 4%           11%, M7 8%, M6 8%
Wire (um)                   46,270                      45,101
Repeaters                   312, INVx1 SL 132, INVx2    126, INVx2 SL 18, BUFx2 L
                            SL 100, 80 others           15, 93 others
Per bit                     1.1 (0 to 7)                0.5 (0 to 5)
Other cells                 3,206                       2,350
Spacing (um)                3.3 / 100.5, 23 of 16,282   2.4 / 119.8, 56 of 10,146
                            over                        over
Longest net (um)            118.0                       119.8
Setup SS (ps)               14.9, bus path 228.4        14.9, bus path 159.7
Hold FF (ps)                25.9                        22.4, bus path 36.2
==========================  ==========================  ==========================

9.3 Fill data and the tracker's data flit
-----------------------------------------

The fill queue sends its line to the write-data register of the array, beside
the ring-stop write data. The tracker's data flit goes to the link's data
queue, which also takes the read data of section 3.5. The table gives both
buses in run route-8.

==========================  ==========================  ==========================
Item                        Fill data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 440.4                       256.3
Layers                      M6 36%, M4 23%, M5 14%, M7  M5 31%, M3 21%, M4 18%, M7
                            13%, M3 8%, M2 5%           16%, M2 9%, M6 5%
Wire (um)                   170,174                     36,144
Repeaters                   1,580, BUFx6f SL 141,       462, INVx1 R 187, INVx2 R
                            INVx3 SL 139, 1,300 others  73, 202 others
Per bit                     3.1 (1 to 13)               1.6 (0 to 7)
Other cells                 1,103                       2,307
Spacing (um)                26.8 / 126.5, 560 of 5,206  18.1 / 122.8, 15 of 4,414
                            over                        over
Longest net (um)            126.5                       122.8
Setup SS (ps)               15.9, bus path 163.4        18.7, bus path 113.5
Hold FF (ps)                34.5                        22.9, bus path 41.8
==========================  ==========================  ==========================

9.4 Victim data
---------------

A modified victim's line is read through the data-out path into the tracker's
victim register (``u_tracker.victim_data``). The table gives the bus in run
route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      433.0 um
Layers                      M6 41%, M7 19%, M4 19%, M5 9%, M2 6%, M3 6% of
                            122,054 um
Repeaters                   1,139, BUFx3 SL 196, BUFx6f SL 120, INVx4 SL 113,
                            710 others
Per bit                     4.3 (1 to 10)
Other cells                 632
Spacing (um)                42.9 / 147.2, 499 of 2,421 over
Longest net                 147.2 um
Setup SS (ps)               70.9, bus path 88.5
Hold FF (ps)                107.8
==========================  ====================================================

9.5 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``), and the 20 check bits of the ring
line at the head (``u_lookup.line_check``) go to the lookup's stage 3 register
and to the check bits of the line buffers. The table gives both buses in run
route-8.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 180.3                       253.9
Layers                      M3 39%, M2 22%, M5 17%, M4  M4 31%, M2 21%, M5 20%, M3
                            14%, M6 6%, M7 2%           16%, M6 11%, M7 1%
Wire (um)                   27,288                      6,693
Repeaters                   745, INVx1 L 229, INVx1 R   96, INVx1 R 21, INVx1 SL
                            203, 313 others             9, 66 others
Per bit                     5.6 (3 to 8)                1.7 (0 to 7)
Other cells                 747                         43
Spacing (um)                16.8 / 102.3, 13 of 4,570   17.4 / 114.6, 14 of 339
                            over                        over
Longest net (um)            102.3                       114.6
Setup SS (ps)               103.3                       63.9, bus path 121.3
Hold FF (ps)                45.8                        55.1
==========================  ==========================  ==========================

10. Other long paths
====================

The report also checks that the named buses leave no long path out. It follows
every other wire from a cell output through its repeaters to the next cells,
and walks every other register and macro data pin back to the registers that
start its stage. The table gives the wires longer than the quarter edge that
remain in run route-8, grouped by their source. Apart from the outputs of
logic cells, no group has more than 17 wires.

====================================  =====  ============
Source                                Wires  Longest (um)
====================================  =====  ============
Logic cells                           65     256.3
Tracker reader picks                  17     159.2
Data way read selects, 17 of 24       17     211.5
``u_lookup.stage2``                   15     196.5
``u_lookup.issue_locked``             9      184.0
``u_ring.u_request.head``             8      156.6
``u_lookup.inject_syndrome``          7      176.1
Request queue storage                 5      155.9
Unit resets (``u_reset.unit_rst_n``)  2      222.1
Scan enable (``scan_en``)             1      573.3
Other single registers                6      246.2
====================================  =====  ============

The stages longer than the quarter edge that remain end at control and state
registers or at fields of 64 bits or fewer. The table gives the largest groups
with the farthest start of each. Every pin was measured, because no logic cone
exceeds the report's limit of 3,000 nets.

============================================  ====  ============  ======================================
End                                           Pins  Longest (um)  Farthest start
============================================  ====  ============  ======================================
``u_lookup.place_line``                       80    384.8         ``u_lookup.hit_way``
``u_tracker.g_entry.u_entry.late_tid``        72    153.0         ``u_lookup.stage1``
``u_tracker.g_entry.u_entry.ring_id``         72    198.8         ``u_lookup.allocate``
``u_tracker.u_fill_queue.head_tag_word``      52    267.0         ``u_lookup.u_arbiter.later_responses``
``u_lookup.stage1``                           44    267.2         ``u_lookup.u_arbiter.later_responses``
``u_ring.u_config.error_count``               37    345.5         ``u_lookup.correctable``
``u_tracker.u_fill_queue.head_line``          37    211.8         ``u_lookup.u_arbiter.later_responses``
``u_tracker.writer_line``                     36    207.5         ``u_lookup.u_arbiter.later_drs``
``u_tracker.g_entry.u_entry.answered_state``  27    298.9         ``u_lookup.erroneous``
``u_lookup.rewrite_word``                     21    243.8         ``u_lookup.word``
``u_tracker.g_entry.u_entry.late_nid``        18    147.9         ``u_lookup.stage1``
``u_lookup.place_id``                         16    443.0         ``u_lookup.hit_way``
``u_lookup.inject_data_way``                  12    157.7         ``u_ring.u_config.inject_data_enable``
``u_lookup.inject_way``                       12    178.8         ``u_ring.u_config.inject_tag_enable``
163 other groups, under 12 pins each          449   775.9
============================================  ====  ============  ======================================

11. Open items
==============

In run route-8 every stage of every bus meets setup at SS and hold at FF. The
table lists what the report does not check and what stays open on the buses.

==================================  ============================================
Item                                State
==================================  ============================================
Other corners and the shift mode    Setup is reported at SS and hold at FF, in
                                    the functional mode only
Port stages                         Their slacks count from the register that
                                    each session chooses for the port budgets,
                                    and sign-off can choose another
Slacks at the macros                Estimates, because the SRAM timing views are
                                    typical only
Repeater spacing                    1,518 segments of the ring buses are longer
                                    than the planned 81.62 um, the longest 199.2
                                    um
Spacing along the route             Measured pin to pin, so a detour of the
                                    routed wire between two repeaters is not
                                    counted
==================================  ============================================

``make bus-report`` passes on this run: every bus is matched, every section
is computed, and every stage of a bus longer than the quarter edge has
0.0 ps or more for setup at SS and for hold at FF. Its bad inputs fail as
they must, no_such_bus on the bus nets rule alone and hold_uncertainty, timed
at FF, on the hold rule alone.
