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
north edge. The bus report names 39 buses, and 37 of them run farther than a
quarter of the long edge, 478.17 / 4 = 119.54 um. This document gives for each
bus its layers, its repeaters and their spacing, its stations, and its worst
routed stage slack for setup at SS and for hold at FF. The placement of the
buses is specified in the Adamite-CA specification, sections 8.2 to 8.5.

Every figure comes from the bus report on the routed database of run
route-24, the release 1.2 layout (flow of commit 3791ead, RTL of commit
c11b2ce). The report ran with ``make bus-report`` on the build of route-24 in
a clean checkout of commit 3791ead, and its header reads ``3791ead``. The
report's ring write and ring line buses start at the write slot registers
(``u_ring.g_write_slot[N].beat``). The final stage of route-24 read +4.1 ps
of setup at SS, +6.4 ps of hold at FF in the functional and shift modes, no
router DRC marker and 94,564 um2 of design area (59% utilization). Release
1.0's bus plan on run route-8 is in the tree at commit df5702f, the release
commit, and in its last form, with hold at FF, at commit 46f10c0. Release
1.1's bus plan on run route-20 is in the tree at commit 1e81e40.

The table gives the run and the conditions of the report.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-24, flow of commit 3791ead, RTL of commit
                            c11b2ce (release 1.2)
Database                    ``6_final.odb`` of the flow (routed, after the
                            timing ECO), with ``6_final.spef`` extracted from
                            its wires
Bus report                  ``make bus-report`` in a clean checkout of 3791ead
                            (``3791ead``)
Setup                       SS, 0.63 V, 100 C, slow cell libraries alone
Hold                        FF, fast cell libraries alone, in a session of its
                            own on the same database and SPEF
Clock                       Propagated, 769 ps, uncertainty 23 ps for setup and
                            8 ps for hold
Clock arrival               Mean over the registers 397.4 ps at SS and 252.8 ps
                            at FF
Derates                     Cells and wires 0.95 early and 1.05 late, SRAM cells
                            0.90 and 1.10
Port budgets                From ``u_lookup.quarter_sum[3][1]`` at SS and
                            ``u_ring.g_write_slot[3].beat[175]`` at FF
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro pin is therefore an estimate, marked (e) in the tables. In run
route-24 these are the setup slacks of the column reads, of the farthest
way's read and of the victim choice, the setup and hold slacks of the array's
write data, set index and enables and of the tag's write word and set index,
and the setup slack of the ring-stop request's lookup stage, which ends at the
set index of a tag macro. The bus path setup slack of the tag read data and
the bus path hold slacks of the farthest way's read, the column reads, the
tag read data and the victim choice start at macros too. The worst stage
paths of the tag read data, the compare tag and the tag error injection start
at registers, so their stage slacks are not estimates.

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
* The longest net is the largest pin-to-pin span of one of the bus's nets.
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
stage moves with that register, and sign-off and the flow's own timing
reports, which make their own choice, can read other figures on those
stages.

The report fails (a ``FAIL`` line and a non-zero exit) when a named bus
matches no nets, when a section of the report cannot be computed, or when a
bus longer than the quarter edge has a negative stage slack, for setup at SS
or for hold at FF. Missing or mismatched hold figures count as a section that
cannot be computed. ``make bus-report`` also runs two bad inputs, which must
fail on one rule each. The case no_such_bus names a ring bus by ports that the
block does not have and fails on the bus nets rule alone. The case
hold_uncertainty sets the hold uncertainty to one whole period (769 ps), and
its fast-corner session fails both ring buses on the hold rule alone, at
-728.6 ps (eastbound) and -729.3 ps (westbound) in run route-24. On a placed
database the report states that the wires are not routed, gives wire
estimates from the pins' boxes and times on estimated parasitics, and all of
its figures are then estimates. Section 10 gives the report's check for long
paths that no named bus holds.

2. Summary
==========

The table lists the 39 buses of run route-24 with the worst stage slack of
each. Two of them are shorter than the quarter edge and stay in the table
because they are stages of the line read: the ring-stop read queue (103.9 um)
and the link data queue (22.1 um). Spacing gives the mean and the longest
segment.

==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Bus                         Bits    Length  Main layers     Repeaters  Per   Spacing       Stations  Setup SS    Hold FF
                                    (um)                               bit   (um)                    (ps)        (ps)
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Way 7 to column heads       512     274.9   M5 46%, M3 35%  1,138      2.2   40.5 / 92.4   None      26.1 (e)    103.0
Column 0 read               256     275.0   M5 45%, M3 27%  487        1.9   26.6 / 95.3   None      47.3 (e)    112.5
Column 1 read               256     276.3   M5 41%, M3 34%  574        2.2   25.6 / 92.4   None      26.1 (e)    103.0
Column 2 read               256     272.9   M5 45%, M3 28%  562        2.2   25.7 / 92.7   None      64.3 (e)    93.6
Column 3 read               256     274.9   M5 40%, M3 27%  564        2.2   25.7 / 91.5   None      73.5 (e)    107.0
Column heads to data-out    512     163.9   M2 21%, M6 20%  1,092      1.8   15.4 / 105.7  None      25.8        14.7
Ring-stop read data         256     452.6   M6 36%, M7 20%  1,919      6.6   29.2 / 146.9  2,048     27.2        31.7
Ring-stop read queue        257     103.9   M3 31%, M2 22%  198        0.8   3.4 / 84.7    None      27.2        31.7
Read data to link register  256     412.0   M6 35%, M4 16%  1,505      5.6   26.5 / 127.6  256       30.4        20.6
Read data to link queue     256     362.5   M6 37%, M4 17%  1,093      3.2   26.0 / 127.6  None      52.1        29.4
Link data queue             256     22.1    M3 55%, M2 39%  255        1.0   1.1 / 12.7    None      52.1        29.4
Link transmit flit          256     224.2   M3 28%, M5 19%  812        8.5   11.5 / 106.3  256       30.4        20.6
Ring eastbound              288     634.1   M6 65%, M4 16%  2,064      7.2   57.0 / 202.8  288       28.6        32.4
Ring westbound              288     632.0   M6 69%, M4 12%  2,683      9.3   46.4 / 168.4  288       12.5        31.7
Write data, lower half      256     296.5   M6 39%, M7 24%  2,498      4.6   48.6 / 258.4  None      27.2 (e)    31.5 (e)
Write data, upper half      256     299.8   M6 28%, M5 24%  1,914      3.4   62.3 / 297.0  None      97.4 (e)    26.1 (e)
Array set index             8       467.2   M6 46%, M7 15%  122        5.3   52.1 / 193.7  None      161.7 (e)   23.4 (e)
Write enables, strobes      48      484.4   M6 41%, M7 14%  182        8.8   20.1 / 181.8  None      50.5 (e)    49.6 (e)
Tag read data               768     180.4   M4 24%, M5 22%  263        0.3   12.5 / 119.2  None      38.3        24.5
Compare tag                 32      410.7   M3 23%, M4 22%  611        4.7   10.2 / 122.9  None      38.3        24.5
Tag error injection         64      361.1   M6 39%, M4 21%  340        2.3   13.9 / 208.3  None      38.3        24.5
Tag write word              64      442.1   M6 31%, M5 20%  4,470      7.1   13.0 / 195.5  None      34.2 (e)    25.2 (e)
Tag set index               8       498.2   M6 24%, M3 23%  764        14.0  9.1 / 121.2   None      17.2 (e)    23.8 (e)
Hit words to stage 3        64      234.2   M4 30%, M6 21%  426        7.3   20.5 / 138.1  None      25.1        23.8
Victim choice               36      286.3   M6 46%, M5 16%  184        5.8   16.0 / 119.2  None      11.8 (e)    61.2
Link receive flit           256     258.2   M5 44%, M3 21%  1,894      7.2   23.6 / 138.4  256       2.9         6.6
Home and snoop messages     81, 82  257.9   M3 31%, M2 24%  1,248      6.8   10.1 / 171.2  None      69.6        23.3
Ring-stop write data        256     491.2   M6 33%, M4 26%  3,830      10.1  25.3 / 186.8  1,536     20.8        23.6
Ring-stop request           80      723.2   M6 26%, M4 20%  735        16.3  17.1 / 119.7  288       4.3         15.1
Ring-stop responses         32      314.8   M4 27%, M3 24%  434        8.1   12.0 / 117.4  None      14.9        23.0
Link data to line buffers   256     164.9   M5 38%, M3 28%  290        1.1   21.2 / 103.8  None      123.1       38.9
Ring line to line buffers   512     168.3   M4 30%, M3 20%  572        1.1   21.4 / 102.1  None      123.1       38.9
Line buffers to fill queue  512     224.2   M3 47%, M2 19%  266        1.0   3.5 / 99.6    None      34.3        30.1
Line buffers to data flit   256     277.7   M3 45%, M2 19%  72         0.3   2.1 / 126.9   None      54.1        25.0
Fill queue to write data    512     433.2   M6 38%, M4 20%  1,982      3.9   23.7 / 187.2  None      29.5        37.1
Data flit to link queue     256     218.1   M5 35%, M3 22%  619        1.6   22.5 / 117.9  None      52.1        29.4
Read data to victim         256     439.5   M6 42%, M7 18%  1,140      4.2   37.8 / 145.7  None      172.7       80.7
Allocated line address      40      218.3   M3 28%, M5 28%  776        5.6   22.2 / 107.2  None      119.4       37.0
Line check bits             20      362.1   M6 25%, M5 21%  95         2.3   31.4 / 136.2  None      53.5        69.8
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========

Every stage of every bus has a positive setup slack at SS and a positive hold
slack at FF. The least setup slack is 2.9 ps and the least hold slack is
6.6 ps, both on the port stage of the link receive flit (``lnk_rx_flit[252]``
to ``u_link.rx_flit[252]`` in setup and ``lnk_rx_flit[40]`` to
``u_link.rx_flit[40]`` in hold). Next in setup come the port stage of the
ring-stop request (4.3 ps, from the request handshake ``rs_req_valid``), the
victim choice (11.8 ps (e)), the west stage of the ring westbound (12.5 ps)
and the ring-stop responses (14.9 ps, from the response handshake
``rs_rsp_ready``). Next in hold come the column heads to the data-out
register (14.7 ps), the lookup stage of the ring-stop request (15.1 ps) and
the port stage of the link transmit flit (20.6 ps).

The flow's final timing report names the same setup path as the worst of the
layout, at +4.1 ps, which is 1.2 ps more than the bus report. It reads the
link receive port's hold path at +6.9 ps, 0.3 ps more than the bus report.
Its worst hold path, +6.4 ps in the functional and the shift mode, is the scan
connection from ``u_data_array.column_head_0[103]`` to the scan input of
``u_data_array.column_head_0[89]``, which belongs to no bus. The port budgets
of each timing session count from a register of its own choice (section 1.1),
and the difference on the port paths was not traced further.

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

Way 7 is the farthest way from both ports. Its lower and upper macros are the
eastern macros of the south row in columns 1 and 3, whose west sides stand
247.1 and 426.6 um from the west edge. In run route-24 its climb to the column
heads measures 274.9 um, as long as the longest bit of column 3 and 1.4 um
short of that of column 1 (section 3.2). The table gives every stage of the
read from way 7 to both ports in run route-24, with its stage slacks.

==============================================  ========  ==========  ==========
Stage                                           Run       Setup SS    Hold FF
                                                (um)      (ps)        (ps)
==============================================  ========  ==========  ==========
Way 7 macros to column heads 1 and 3            274.9     26.1 (e)    103.0
Column heads to data-out register               163.9     25.8        14.7
Data-out register to ring-stop read queue       476.8     27.2        31.7
Read queue store to head (short)                103.9     27.2        31.7
Read queue head to ``rs_rdata``                 31.2      137.9       49.5
Data-out register to link transmit register     387.5     30.4        22.1
Data-out register to link data queue            362.5     52.1        29.4
Link data queue store to head (short)           22.1      52.1        29.4
Link data queue to transmit register            202.3     30.4        22.1
Transmit register to ``lnk_tx_flit``            28.2      76.4        20.6
==============================================  ========  ==========  ==========

A bit from way 7 runs up to 274.9 + 163.9 + 452.6 = 891 um to the ring-stop
pins and up to 274.9 + 163.9 + 412.0 = 851 um to the link pins, over four
register stages each way. Several stage slacks are those of side inputs, such
as the read handshake ``rs_rdata_ready`` at the head of the read queue and
the transmit register's own hold loop. The bus path slacks of the sections
below count the line's own paths.

3.1 Farthest way to the column heads
------------------------------------

The two halves of way 7 climb the way channels of columns 1 and 3 through all
three rows, ORed in each tile with the tile's other way, into column heads 1
and 3. The table gives the bus in run route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512, 256 per column
Macros                      ``u_data_array.u_way_7.u_lower.u_macro`` (column 1)
                            and ``u_upper.u_macro`` (column 3), south row
Length                      274.9 um
Layers                      M5 46%, M3 35%, M7 11%, M4 5%, M2 2%, M6 1% of
                            133,807 um
Route                       In the way channels of column 1 (x 232.0 to 247.1
                            um) and column 3 (x 411.4 to 426.6 um), M5 55,268
                            um, M3 44,892 um and M7 14,199 um. Over the macros
                            5,724 um, mostly M5 over the north row
Repeaters                   1,138, BUFx2 L 881, BUFx2 SL 175, BUFx3 SL 57, 25
                            others
Per bit                     2.2 (1 to 4)
Other cells                 1,536, the tiles' ORs and the way gating
Spacing (um)                40.5 / 92.4, 760 of 3,186 over
Longest net                 92.4 um
Setup SS (ps)               26.1 (e), bus path 26.1 (e)
Hold FF (ps)                103.0, bus path 295.5 (e)
==========================  ====================================================

The stage slack is way 7's own. Its worst setup path runs from
``u_data_array.u_way_7.u_lower.u_macro/rd_out[15]`` to
``u_data_array.column_head_1[15]``, and column 1 shares it. The worst hold
path starts at the read select of way 10
(``u_data_array.u_way_10.lower_select``). Each tile's OR re-drives the bit in
its channel, so up a column the drive points stand about one tile height,
84.5 um, apart. 760 of the bus's 3,186 segments (24%) are therefore longer
than the 81.62 um planned for the through buses.

3.2 Column reads
----------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers, with one OR per bit in every tile's channel. The table
gives the four columns in run route-24. No column has a station.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Channel x (um)              149.3 to     232.0 to     328.7 to     411.4 to
                            164.4        247.1        343.9        426.6
Length (um)                 275.0        276.3        272.9        274.9
M5 share                    45%          41%          45%          40%
M3 share                    27%          34%          28%          27%
M4 share                    15%          14%          14%          14%
M7 share                    5%           6%           10%          14%
Wire (um)                   83,335       76,589       74,160       75,720
Repeaters                   487          574          562          564
BUFx2 share                 48%          98%          94%          87%
Per bit                     1.9 (0 to    2.2 (1 to    2.2 (2 to    2.2 (2 to
                            4)           4)           3)           3)
Other cells                 769          768          768          768
Spacing (um)                26.6 / 95.3  25.6 / 92.4  25.7 / 92.7  25.7 / 91.5
Over 81.62 um               243 of       364 of       409 of       396 of
                            2,792        2,878        2,869        2,870
Setup SS (ps)               47.3 (e)     26.1 (e)     64.3 (e)     73.5 (e)
Hold FF (ps)                112.5        103.0        93.6         107.0
Hold, bus path              187.7 (e)    202.7 (e)    201.2 (e)    203.2 (e)
==========================  ===========  ===========  ===========  ===========

The columns run mostly on M5 and M3, where section 8.5 of the specification
plans M5 and M7. Column 2 keeps 96% of its wire in its way channel, column 3
95% and column 1 92%. Column 0 keeps 74% there and has 18,720 um (22%) over
the macros of the middle and north rows. The worst hold paths of the columns
start at the ways' read select registers, and their own paths from the macros
hold 187.7 ps or more.

3.3 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register ORs the heads of its own two columns and
sits between them, and the half-line syndromes (``u_data_out.lower_syndrome``
and ``upper_syndrome``) are computed from the same sums. The table gives the
bus in run route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      163.9 um
Layers                      M2 21%, M6 20%, M3 20%, M4 19%, M5 13%, M7 8% of
                            94,340 um
Route                       81% outside the macro rows. 10,282 um over the
                            macros (8,777 um over the north row of the field
                            and 1,505 um over the tag row) and 7,879 um in the
                            rows' channels
Repeaters                   1,092, INVx1 R 254, INVx1 SL 196, INVx1 L 157, 485
                            others
Per bit                     1.8 (0 to 6)
Other cells                 1,505
Spacing (um)                15.4 / 105.7, 65 of 5,556 over
Longest net                 105.7 um
Setup SS (ps)               25.8
Hold FF (ps)                14.7
==========================  ====================================================

The worst setup path runs from ``u_data_array.column_head_0[218]`` to the
syndrome register ``u_data_out.lower_syndrome[7]``. The worst hold path runs
from ``u_data_array.column_head_1[105]`` to ``u_data_array.read_data[105]``.

3.4 To the ring-stop port
-------------------------

The corrected half goes from the data-out register in the north band to the
read queue under the ring-stop pins on the west edge (``u_ring.u_read_data``,
257 bits with the first-beat flag), whose head register drives ``rs_rdata``. A
beat that finds the head occupied waits in the queue's store. The table gives
the read data bus and the queue's own stage in run route-24.

==========================  ==========================  ==========================
Item                        Ring-stop read data         Read queue store to head
==========================  ==========================  ==========================
Bits                        256                         257
Station                     ``u_ring.u_read_data``,     None
                            2,048 registers in (16.8,
                            167.3) to (49.3, 317.1) um
Length (um)                 452.6, queue stage 476.8,   103.9, short
                            port stage 31.2
Layers                      M6 36%, M7 20%, M4 19%, M5  M3 31%, M2 22%, M7 19%, M4
                            10%, M2 8%, M3 6%           17%, M5 9%, M6 2%
Wire (um)                   163,877                     15,940
Route                       84% outside the macro       All outside the macro rows
                            rows, 18,283 um over the
                            north row's macros
Repeaters                   1,919 (1,407 queue, 512     198
                            port)
Queue stage cells           BUFx3 SL 363, INVx4 SL      INVx1 SL 108, INVx2 SL 36,
                            161, 883 others             54 others
Port stage cells            INVx1 R 256, BUFx2 R 255,
                            1 other
Per bit                     4.6 (2 to 12) queue, 2.0    0.8 (0 to 3)
                            port
Other cells                 3,346                       1,115
Spacing (um)                Queue 31.3 / 146.9, 482 of  3.4 / 84.7, 2 of 4,099
                            7,182 over. Port 9.0 /      over
                            24.7
Longest net (um)            146.9                       85.2
Setup SS (ps)               Queue 27.2, bus path 27.5.  27.2, bus path 377.9
                            Port 137.9
Hold FF (ps)                Queue 31.7, bus path        31.7
                            138.0. Port 49.5
==========================  ==========================  ==========================

The report gives the queue stage a longer run (476.8 um) than the whole bus
(452.6 um), and the cause was not traced. The worst setup path of the queue
stage and of the store-to-head stage is the same, from the port
``rs_rdata_ready`` to ``u_ring.u_read_data.head[180]``. Their worst hold path
is also shared, from the store register
``u_ring.u_read_data.u_store.storage[3][246]`` to
``u_ring.u_read_data.head[246]``.

3.5 To the link port
--------------------

The corrected half goes from the data-out register to the link's transmit
register ``u_link.lnk_tx_flit`` under the link pins, straight when the link's
data queue is empty and the flit is sent at once, and otherwise into the
queue's head or store. The transmit register also takes the heads of the home
and snoop queues, and the link transmit flit bus covers all three. The table
gives the four buses in run route-24.

==================  ==============  ==============  ==============  ==============
Item                Straight to     To the data     Queue store     Queues to
                    the register    queue           to head         the register
==================  ==============  ==============  ==============  ==============
Bus                 read_bypass     read_flit       link_queue      link_tx
Bits                256             256             256             256
Length (um)         412.0           362.5           22.1, short     224.2
Runs (um)           387.5 and 28.2  362.5           22.1            202.3 and 28.2
                    port                                            port
Layers              M6 35%, M4      M6 37%, M4      M3 55%, M2 39%  M3 28%, M5
                    16%, M7 16%     17%, M7 17%                     19%, M6 19%
Wire (um)           137,256         120,628         4,882           28,674
Repeaters           993 and 512     1,093           255             300 and 512
                    port                                            port
Main cells          BUFx3 SL 193,   INVx1 SL 277,   INVx1 SL 243,   INVx1 SL 68,
                    INVx4 SL 112,   BUFx3 SL 198,   INVx1 L 11, 1   INVx1 L 55,
                    688 others      618 others      other           177 others
Per bit             3.6 and 2.0     3.2 (1 to 8)    1.0 (0 to 1)    6.5 and 2.0
Other cells         1,707           2,777           770             719
Spacing (um)        30.5 / 127.6    26.0 / 127.6    1.1 / 12.7      12.2 / 106.3
Over 81.62 um       283 of 3,387    253 of 5,916    0               40 of 3,110
Setup SS (ps)       30.4            52.1            52.1            30.4
Bus path            30.4            52.1            429.1           83.9
Hold FF (ps)        22.1            29.4            29.4            22.1
Bus path            130.7           105.5           29.4            31.6
Port stage (ps)     Setup 76.4,                                     Setup 76.4,
                    hold 20.6                                       hold 20.6
==================  ==============  ==============  ==============  ==============

The transmit register ``u_link.lnk_tx_flit`` is the station of both
``read_bypass`` and ``link_tx``, 256 registers in (80.0, 320.9) to (150.9,
324.4) um, and both share its port stage. The worst setup path into the
register comes straight from the data-out register
(``u_data_array.read_data[260]`` to ``u_link.lnk_tx_flit[4]``), which is a
side input of ``link_tx``. The worst hold path into it is the register's own
hold loop (``u_link.lnk_tx_flit[239]``).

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
the way in and again on the way out. In run route-24 the buses therefore
measure 634.1 um (eastbound) and 632.0 um (westbound) against the 478.17 um
long edge.

4.1 Route over the macro field
------------------------------

Both buses cross the field on M6 over the middle row of macros (y 86.7 to
170.7 um), as planned. The table splits the routed wire of each bus by the
parts of the field that it crosses in run route-24.

================================  ======================  ======================
Part of the field                 Eastbound (um)          Westbound (um)
================================  ======================  ======================
Middle row, over the macros       M6 68,044, M7 6,103,    M6 63,059, M7 5,681,
                                  M5 1,722                M5 1,070
Middle row, way channels          M6 8,924, M4 6,518, M7  M6 10,060, M4 4,319,
                                  3,382, M5 3,080         M7 2,731, M5 2,028
Middle row, station channel       M7 2,499, M6 2,080, M4  M6 2,146, M5 1,817, M4
                                  1,737, M5 1,554         1,518, M3 1,165
North row (y 171.3 to 255.3)      M6 6,612, M7 1,288      M6 7,800, M7 1,327
South row (y 2.2 to 86.2)         M6 1,574, M7 559        M6 5,696, M7 574
Outside the macro rows            M6 20,061, M4 17,651,   M6 25,295, M4 13,257,
                                  M2 3,143                M7 2,970
All wire                          165,678                 164,166
================================  ======================  ======================

Over the middle row's macros lie 68,044 um of the eastbound bus's M6 (63% of
it) and 63,059 um of the westbound bus's (55%), and 8,924 and 10,060 um more
cross the six way channels and column gaps of that row on M6. The short jogs
to the repeaters in those channels take M4, M5 and M7. The station channel,
where each bus reaches its station registers, holds 9,120 um of the
eastbound bus's wire, the most on M7 and M6, and 7,583 um of the westbound
bus's, the most on M6, both on all six layers. About 5% of the eastbound and
6% of the westbound wire strays over the north row, and 1% and 4% over the
south row. The rest, 27% of the eastbound and 30% of the westbound wire, lies
outside the rows, where the buses also use M4.

4.2 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in (282.0,
                            87.9) to (293.9, 170.5) um
Length                      634.1 um, west stage 368.5 um, east stage 268.1 um
Layers                      M6 65%, M4 16%, M7 9%, M5 6%, M2 3%, M3 2% of
                            165,678 um
Repeaters                   2,064 (1,155 west, 909 east), 10 other cells
West stage cells            BUFx3 SL 243, INVx4 SL 230, INVx2 SL 148, INVx3 SL
                            106, 428 others
East stage cells            BUFx2 SL 312, INVx2 SL 180, BUFx3 SL 153, INVx3 SL
                            66, 198 others
Per bit                     7.2, west 4.0 (2 to 10), east 3.2 (2 to 5)
Spacing (um)                West 61.8 / 135.1, 357 of 1,449 over. East 51.2 /
                            202.8, 217 of 1,201 over
Longest net                 202.8 um
Setup SS (ps)               West 28.6, east 45.4
Hold FF (ps)                West 32.4, east 72.2
==========================  ====================================================

The worst setup path of the west stage runs from ``ring_e_in[211]`` to its
station register, and that of the east stage from station register
``u_station.ring_e_out[58]`` to ``ring_e_out[58]``. The longest segment of
the bus, 202.8 um, runs in the east stage from ``rebuffer4507`` to the output
buffer ``output34899``.

4.3 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-24. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in (282.6,
                            86.8) to (293.9, 170.5) um
Length                      632.0 um, east stage 272.1 um, west stage 360.0 um
Layers                      M6 69%, M4 12%, M7 8%, M5 5%, M2 3%, M3 3% of
                            164,166 um
Repeaters                   2,683 (1,265 east, 1,418 west), 12 other cells
East stage cells            BUFx2 R 415, INVx2 L 194, INVx2 SL 191, BUFx2 L
                            166, 299 others
West stage cells            INVx2 SL 272, INVx3 SL 183, BUFx6f SL 180, INVx4 SL
                            180, 603 others
Per bit                     9.3, east 4.4 (2 to 6), west 4.9 (3 to 12)
Spacing (um)                East 40.7 / 121.6, 228 of 1,554 over. West 51.6 /
                            168.4, 323 of 1,717 over
Longest net                 168.4 um
Setup SS (ps)               East 39.1, west 12.5
Hold FF (ps)                East 31.7, west 85.4
==========================  ====================================================

The west stage holds the least setup slack of both ring buses. Its worst path
runs from the station register of bit 21 (``u_station.ring_w_out[21]``) to
the pin ``ring_w_out[21]``. The east stage holds their least hold slack, from
``ring_w_in[134]`` to its station register.

The specification plans repeaters at most 81.62 um apart. In run route-24, 574
of the eastbound bus's 2,650 segments and 551 of the westbound bus's 3,271 are
longer, and the mean segment is 57.0 um (eastbound) and 46.4 um (westbound).
Every stage still meets setup and hold.

5. Data array buses
===================

5.1 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0 to
255 and 256 to 511) sits above its two columns and drives the write data pins
of twelve macros, 3,072 pins a half. The table gives both halves in run
route-24.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 296.5                       299.8
Layers                      M6 39%, M7 24%, M5 20%, M4  M6 28%, M5 24%, M7 23%, M4
                            8%, M3 7%, M2 3%            11%, M3 10%, M2 3%
Wire (um)                   171,553                     155,070
Repeaters                   2,498, BUFx2 R 809, BUFx4   1,914, BUFx2 R 445, BUFx4
                            R 337, 1,352 others         R 278, 1,191 others
Per bit                     4.6 (1 to 13)               3.4 (1 to 8)
Other cells                 12                          3
Spacing (um)                48.6 / 258.4, 1,588 of      62.3 / 297.0, 1,651 of
                            5,582 over                  4,989 over
Longest net (um)            258.4                       297.0
Setup SS (ps)               27.2 (e)                    97.4 (e)
Hold FF (ps)                31.5 (e)                    26.1 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 258.4 um (lower) and 297.0 um
(upper) from its driver, against the 253 um height of the field, and so do the
longest segments. The stage meets setup by 27.2 ps (e) or more, on the lower
half from ``u_lookup.array_write_data[71]`` to the write data pin of way 6's
lower macro, and its hold slacks at the macros' write data pins are 31.5 ps
(e) and 26.1 ps (e).

5.2 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register (``u_lookup.stage2``).
The write enable and access strobe of each macro are decoded from 21 groups of
registers. The scan enable also reaches the strobes, but it is held low in the
functional mode and is left out. The table gives both buses in run route-24.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 467.2                       484.4
Layers                      M6 46%, M7 15%, M5 14%, M4  M6 41%, M7 14%, M5 14%, M3
                            12%, M3 10%, M2 4%          13%, M4 10%, M2 7%
Wire (um)                   10,744                      13,011
Repeaters                   122, INVx1 R 13, BUFx6f SL  182, INVx1 R 21, INVx2 SL
                            11, 98 others               18, 143 others
Per bit                     5.3 (2 to 8)                8.8 (6 to 11)
Other cells                 2                           124
Spacing (um)                52.1 / 193.7, 89 of 316     20.1 / 181.8, 35 of 665
                            over                        over
Longest net (um)            193.7                       181.8
Setup SS (ps)               161.7 (e)                   50.5 (e)
Hold FF (ps)                23.4 (e)                    49.6 (e)
==========================  ==========================  ==========================

6. Tag row buses
================

6.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the lookup's
A2 word registers (``u_lookup.word``, 768 bits) and, through the check and
compare logic, to the syndrome, hit and error flag registers beside them. The
table gives the bus in run route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      180.4 um
Layers                      M4 24%, M5 22%, M6 21%, M3 21%, M2 10%, M7 2% of
                            41,483 um
Repeaters                   263, BUFx2 R 76, INVx1 R 63, INVx1 SL 43, 81 others
Per bit                     0.3 (0 to 5)
Other cells                 3,000
Spacing (um)                12.5 / 119.2, 162 of 5,955 over
Longest net                 119.2 um
Setup SS (ps)               38.3, bus path 58.5 (e)
Hold FF (ps)                24.5, bus path 193.7 (e)
==========================  ====================================================

The worst setup path is a side input, from the request's tag in the stage 1
register (``u_lookup.stage1[86]``) to a hit flag (``u_lookup.hit_way[10]``).
The worst path from the macros runs from tag macro 10
(``u_lookup.u_tag_10.u_macro``) to the same flag. The worst hold path ends at
a word register from the lookup's rewrite word
(``u_lookup.rewrite_word[11][60]`` to ``u_lookup.word[11][60]``).

6.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread along
the tag row to the check and compare logic of all twelve ways. They end at the
same registers as the tag read data. The table gives both buses in run
route-24.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Bits                        32                          64
Length (um)                 410.7                       361.1
Layers                      M3 23%, M4 22%, M6 19%, M2  M6 39%, M4 21%, M3 16%, M2
                            14%, M5 13%, M7 9%          11%, M5 10%, M7 3%
Wire (um)                   31,168                      23,253
Repeaters                   611, BUFx2 R 79, INVx1 SL   340, BUFx2 R 94, INVx1 SL
                            66, 466 others              33, 213 others
Per bit                     4.7 (2 to 14)               2.3 (0 to 6)
Other cells                 3,213                       2,023
Spacing (um)                10.2 / 122.9, 84 of 7,336   13.9 / 208.3, 119 of 3,625
                            over                        over
Longest net (um)            122.9                       208.3
Setup SS (ps)               38.3                        38.3, bus path 106.9
Hold FF (ps)                24.5, bus path 53.7         24.5, bus path 51.0
==========================  ==========================  ==========================

The three tag buses end at the same registers and share the worst stage
paths of section 6.1. The worst setup path starts at the compare tag's own
register and the worst hold path at the rewrite word. The buses' own paths
start at registers and are not estimates.

6.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins are
driven from (4 groups of source registers for the write word, 57 for the set
index). The table gives both buses in run route-24.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Bits                        64, to 12 macros            8, to 12 macros
Length (um)                 442.1                       498.2
Layers                      M6 31%, M5 20%, M3 17%, M4  M6 24%, M3 23%, M7 18%, M2
                            14%, M2 10%, M7 8%          14%, M5 12%, M4 10%
Wire (um)                   71,198                      24,871
Repeaters                   4,470, BUFx2 R 1,959,       764, INVx2 SL 141, INVx1
                            BUFx4 R 1,348, 1,163        SL 138, 485 others
                            others
Per bit                     7.1 (4 to 15)               14.0 (11 to 16)
Other cells                 890                         750
Spacing (um)                13.0 / 195.5, 191 of 7,881  9.1 / 121.2, 24 of 3,554
                            over                        over
Longest net (um)            195.5                       121.2
Setup SS (ps)               34.2 (e)                    17.2 (e)
Hold FF (ps)                25.2 (e)                    23.8 (e)
==========================  ==========================  ==========================

The worst setup path of the set index starts at the read pointer of the
ring-stop request queue (``u_ring.u_request.u_store.read_pointer[1]``) and
ends at tag macro 7, and it is also the worst path of the request's lookup
stage (section 8.2).

6.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The victim
way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag macros
and the replacement macro. The table gives both buses in run route-24.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 234.2                       286.3
Layers                      M4 30%, M6 21%, M2 16%, M3  M6 46%, M5 16%, M7 15%, M4
                            15%, M5 14%, M7 3%          12%, M3 6%, M2 5%
Wire (um)                   53,771                      10,048
Repeaters                   426, BUFx2 R 79, INVx1 R    184, INVx1 R 48, INVx1 SL
                            70, 277 others              38, 98 others
Per bit                     7.3 (1 to 13)               5.8 (5 to 7)
Other cells                 927                         267
Spacing (um)                20.5 / 138.1, 96 of 4,096   16.0 / 119.2, 21 of 999
                            over                        over
Longest net (um)            138.1                       119.2
Setup SS (ps)               25.1, bus path 40.6         11.8 (e)
Hold FF (ps)                23.8, bus path 47.4         61.2, bus path 203.0 (e)
==========================  ==========================  ==========================

The worst setup path of the victim choice runs from tag macro 11
(``u_lookup.u_tag_11.u_macro``) to ``u_lookup.aged_rrpv[8]``. That of the
hit words starts at a side input, the tracker register
``u_tracker.reader_message``.

7. Link buses
=============

The link's transmit flit is part of the line read and is given in section 3.5.

7.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port register
``u_link.rx_flit`` under its pins, and goes on to the receive queues of data,
snoops and completions. The table gives the bus in run route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (10.7, 320.9)
                            to (75.4, 340.3) um
Length                      258.2 um, port stage 29.2 um, queue stage 250.4 um
Layers                      M5 44%, M3 21%, M7 14%, M4 11%, M2 5%, M6 5% of
                            53,797 um
Repeaters                   1,894 (1,138 port, 756 queue), 1,883 other cells
Port stage cells            BUFx2 R 640, BUFx4 R 338, 160 others
Queue stage cells           INVx1 R 236, INVx2 R 167, 353 others
Per bit                     7.2, port 4.4 (3 to 6), queue 2.7 (0 to 8)
Spacing (um)                Port 8.5 / 49.1. Queue 28.2 / 138.4, 318 of 4,567
                            over
Longest net                 138.4 um
Setup SS (ps)               Port 2.9, queue 52.1, bus path 114.5
Hold FF (ps)                Port 6.6, queue 23.7, bus path 28.4
==========================  ====================================================

The port stage holds the least setup slack and the least hold slack of all
buses. Its worst setup path runs from ``lnk_rx_flit[252]`` to
``u_link.rx_flit[252]``, which the flow's final report also names as the
layout's worst at +4.1 ps, and its worst hold path from ``lnk_rx_flit[40]`` to
``u_link.rx_flit[40]``. The stage runs only 29.2 um, yet each bit passes 3 to
6 repeaters, because the registers behind the link inputs also carry the
input ports' hold margin.

7.2 Home and snoop messages
---------------------------

Home and snoop messages, formed from 55 groups of sources, are written into
the link's transmit queues (``u_link.u_tx_hom`` with 81-bit entries and
``u_link.u_tx_snoop`` with 82-bit entries). The table gives the bus in run
route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      257.9 um
Layers                      M3 31%, M2 24%, M4 16%, M5 11%, M7 9%, M6 9% of
                            57,212 um
Repeaters                   1,248, INVx1 R 465, INVx1 SL 161, INVx1 L 98, 524
                            others
Per bit                     6.8 (4 to 10)
Other cells                 2,786
Spacing (um)                10.1 / 171.2, 57 of 13,941 over
Longest net                 171.2 um
Setup SS (ps)               69.6
Hold FF (ps)                23.3
==========================  ====================================================

8. Ring-stop buses
==================

The ring-stop read data is part of the line read and is given in section 3.4.

8.1 Ring-stop write data
------------------------

Write data enters on the west edge into the six write-beat slots and goes from
there to the write-data register of the array, whose upper half stands above
the east columns. In the RTL each slot is a register of its own behind its own
clock gate (``u_ring.g_write_slot[N].beat``). The table gives the bus in run
route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.g_write_slot[N].beat``, 1,536 registers in
                            (2.7, 183.7) to (21.2, 255.8) um
Length                      491.2 um, port stage 30.7 um, array stage 468.6 um
Layers                      M6 33%, M4 26%, M7 13%, M5 12%, M3 9%, M2 7% of
                            235,479 um
Repeaters                   3,830 (1,786 port, 2,044 array), 1,162 other cells
Port stage cells            BUFx2 R 1,140, BUFx4 R 597, 49 others
Array stage cells           INVx2 SL 324, INVx3 SL 213, 1,507 others
Per bit                     10.1, port 6.1 (4 to 10), array 4.0 (1 to 14)
Spacing (um)                Port 8.3 / 36.1, 0 of 3,322 over. Array 36.0 /
                            186.8, 685 of 5,279 over
Longest net                 186.8 um
Setup SS (ps)               Port 20.8. Array 29.5, bus path 45.6
Hold FF (ps)                Port 23.6. Array 37.1, bus path 100.7
==========================  ====================================================

The port stage's worst setup path runs from ``rs_wdata[151]`` to
``u_ring.g_write_slot[2].beat[151]`` and its worst hold path from
``rs_wdata[163]`` to ``u_ring.g_write_slot[3].beat[163]``. The array stage's
worst setup path starts at a side input (``u_lookup.stage1[105]``), and its
worst hold path comes from the fill queue
(``u_tracker.u_fill_queue.g_slot[2].lower_half[253]``).

8.2 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives the
bus in run route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in (98.5,
                            124.1) to (182.5, 270.4) um
Length                      723.2 um, port stage 274.3 um, lookup stage 499.4 um
Layers                      M6 26%, M4 20%, M7 17%, M5 15%, M3 14%, M2 8% of
                            31,792 um
Repeaters                   735 (263 port, 472 lookup), 948 other cells
Port stage cells            BUFx2 R 107, BUFx4 R 24, 132 others
Lookup stage cells          INVx1 SL 72, INVx1 R 66, 334 others
Per bit                     16.3, port 3.3 (2 to 6), lookup 13.0 (3 to 17)
Spacing (um)                Port 27.2 / 119.7, 86 of 863 over. Lookup 12.9 /
                            113.1, 21 of 2,092 over
Longest net                 119.7 um
Setup SS (ps)               Port 4.3, bus path 33.8. Lookup 17.2 (e), bus path
                            53.3
Hold FF (ps)                Port 26.0, bus path 28.6. Lookup 15.1
==========================  ====================================================

The worst setup path of the port stage starts at a side input, the request
handshake (``rs_req_valid`` to ``u_ring.u_request.head[41]``), which the
flow's final report reads at +5.4 ps. That of the lookup stage runs from the
queue's read pointer (``u_ring.u_request.u_store.read_pointer[1]``) to the
set index of tag macro 7 (``u_lookup.u_tag_7.u_macro``), so that slack is an
estimate. The worst hold path of the lookup stage runs from
``u_ring.u_request.head[34]`` to ``u_lookup.stage1[87]``.

8.3 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into the
response queue (``u_ring.u_response``) under the ring-stop pins. The table
gives the bus in run route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      314.8 um
Layers                      M4 27%, M3 24%, M2 17%, M5 17%, M6 12%, M7 4% of
                            14,105 um
Repeaters                   434, INVx1 R 161, INVx1 SL 57, BUFx3 SL 32, 184
                            others
Per bit                     8.1 (6 to 11)
Other cells                 348
Spacing (um)                12.0 / 117.4, 101 of 2,233 over
Longest net                 117.4 um
Setup SS (ps)               14.9
Hold FF (ps)                23.0
==========================  ====================================================

The worst setup path starts at the response handshake ``rs_rsp_ready`` and
ends at ``u_ring.u_response.head[20]``.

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
(``u_link.u_rx_data``) or from the ring stop's write slots
(``u_ring.g_write_slot[N].beat``). The table gives both buses in run route-24.
The ring line runs 168.3 um, longer than the quarter edge.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 164.9                       168.3
Layers                      M5 38%, M3 28%, M4 19%, M2  M4 30%, M3 20%, M5 20%, M6
                            9%, M7 6%, M6 1%            15%, M2 9%, M7 5%
Wire (um)                   26,420                      83,321
Repeaters                   290, INVx1 SL 72, INVx1 R   572, INVx2 SL 122, INVx2
                            53, 165 others              L 96, 354 others
Per bit                     1.1 (1 to 4)                1.1 (0 to 4)
Other cells                 512                         1,031
Spacing (um)                21.2 / 103.8, 20 of 5,632   21.4 / 102.1, 44 of 8,019
                            over                        over
Longest net (um)            103.8                       136.8
Setup SS (ps)               123.1, bus path 285.6       123.1, bus path 160.0
Hold FF (ps)                38.9                        38.9, bus path 56.5
==========================  ==========================  ==========================

9.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half a
line at a time for the tracker's data flit register (``u_tracker.drs_flit``).
Both pass the entries' multiplexer. The table gives both buses in run
route-24.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 224.2                       277.7
Layers                      M3 47%, M2 19%, M5 15%, M4  M3 45%, M2 19%, M5 13%, M4
                            10%, M6 6%, M7 3%           12%, M6 7%, M7 4%
Wire (um)                   43,738                      40,672
Repeaters                   266, INVx2 SL 113, INVx3    72, BUFx3 SL 12, INVx1 L
                            SL 78, 75 others            9, 51 others
Per bit                     1.0 (0 to 4)                0.3 (0 to 3)
Other cells                 3,207                       2,351
Spacing (um)                3.5 / 99.6, 16 of 14,981    2.1 / 126.9, 34 of 10,091
                            over                        over
Longest net (um)            126.9                       126.9
Setup SS (ps)               34.3, bus path 219.0        54.1, bus path 190.4
Hold FF (ps)                30.1, bus path 34.9         25.0, bus path 37.8
==========================  ==========================  ==========================

9.3 Fill data and the tracker's data flit
-----------------------------------------

The fill queue sends its line to the write-data register of the array, beside
the ring-stop write data. The tracker's data flit goes to the link's data
queue, which also takes the read data of section 3.5. The table gives both
buses in run route-24.

==========================  ==========================  ==========================
Item                        Fill data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 433.2                       218.1
Layers                      M6 38%, M4 20%, M7 17%, M5  M5 35%, M3 22%, M4 15%, M7
                            10%, M3 8%, M2 7%           14%, M2 9%, M6 5%
Wire (um)                   163,241                     35,694
Repeaters                   1,982, INVx1 SL 353, INVx2  619, INVx1 SL 260, INVx1 R
                            SL 311, 1,318 others        169, 190 others
Per bit                     3.9 (1 to 12)               1.6 (0 to 5)
Other cells                 1,066                       1,904
Spacing (um)                23.7 / 187.2, 632 of 5,606  22.5 / 117.9, 38 of 4,252
                            over                        over
Longest net (um)            187.2                       117.9
Setup SS (ps)               29.5, bus path 164.9        52.1, bus path 137.9
Hold FF (ps)                37.1                        29.4, bus path 36.2
==========================  ==========================  ==========================

9.4 Victim data
---------------

A modified victim's line is read through the data-out path into the tracker's
victim register (``u_tracker.victim_data``). The table gives the bus in run
route-24.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      439.5 um
Layers                      M6 42%, M7 18%, M4 17%, M5 9%, M2 8%, M3 5% of
                            120,002 um
Repeaters                   1,140, INVx1 R 222, BUFx3 SL 204, INVx4 SL 153, 561
                            others
Per bit                     4.2 (2 to 10)
Other cells                 849
Spacing (um)                37.8 / 145.7, 390 of 2,624 over
Longest net                 146.9 um
Setup SS (ps)               172.7, bus path 180.1
Hold FF (ps)                80.7
==========================  ====================================================

9.5 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``). The lookup forms the 20 check bits of
the ring line at the head from its eight quarter-sum registers
(``u_lookup.quarter_sum``), so the check bit bus starts at those registers. It
ends at the lookup's stage 3 register and at the check bits of the line
buffers (such as ``u_tracker.g_entry[0].u_entry.lower_check``), among other
registers of the lookup. The table gives both buses in run route-24.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 218.3                       362.1
Layers                      M3 28%, M5 28%, M2 16%, M4  M6 25%, M5 21%, M4 20%, M7
                            10%, M6 10%, M7 9%          15%, M3 12%, M2 6%
Wire (um)                   30,066                      9,921
Repeaters                   776, INVx1 R 258, INVx1 L   95, INVx1 SL 16, INVx2 SL
                            101, 417 others             13, 66 others
Per bit                     5.6 (2 to 9)                2.3 (0 to 7)
Other cells                 715                         103
Spacing (um)                22.2 / 107.2, 35 of 4,460   31.4 / 136.2, 23 of 443
                            over                        over
Longest net (um)            118.6                       136.2
Setup SS (ps)               119.4                       53.5, bus path 55.8
Hold FF (ps)                37.0                        69.8, bus path 70.4
==========================  ==========================  ==========================

10. Other long paths
====================

The report also checks that the named buses leave no long path out. It follows
every other wire from a cell output through its repeaters to the next cells,
and walks every other register and macro data pin back to the registers that
start its stage. The table gives the wires longer than the quarter edge that
remain in run route-24, grouped by their source. Apart from the outputs of
logic cells, no group has more than 36 wires.

=======================================  =====  ============
Source                                   Wires  Longest (um)
=======================================  =====  ============
Logic cells                              108    253.5
``u_lookup.stage2``                      36     236.3
Tracker picks (upper and lower)          18     178.8
``u_lookup.issue_locked``                12     340.9
``u_ring.u_request.head``                8      182.2
Data way read selects, 7 of 24           7      217.6
``u_lookup.inject_syndrome``             7      166.7
``u_tracker.g_entry.u_entry.ring_id``    6      136.5
``u_tracker.victim_data``                4      224.6
Unit resets (``u_reset.unit_rst_n``)     2      272.3
Scan enable (``scan_en``)                1      576.2
Other registers and ``rs_req_valid``     22     284.4
=======================================  =====  ============

The stages longer than the quarter edge that remain end at control and state
registers and at fields of the lookup and the tracker. The table gives the
groups of 32 pins or more with the farthest start of each. The report lists
no pin under its heading of logic cones over 3,000 nets, so every pin was
measured.

==================================================  ====  ============  ==================================================
End                                                 Pins  Longest (um)  Farthest start
==================================================  ====  ============  ==================================================
``u_lookup.hold_header``                            162   417.1         ``u_lookup.word``
``u_lookup.place_line``                             80    414.9         ``u_lookup.hit_way``
``u_data_out.inject_mask``                          65    163.2         ``u_ring.u_config.inject_bit``
``u_ring.u_config.error_count``                     64    308.6         ``u_lookup.correctable``
``u_tracker.g_entry.u_entry.g_miss.late_tid``       64    278.8         ``u_lookup.erroneous``
``u_tracker.g_entry.u_entry.ring_id``               56    242.0         ``u_lookup.allocate``
``u_tracker.u_fill_queue.head_tag_word``            52    352.1         ``u_lookup.hit_way``
``u_lookup.stage1``                                 48    326.2         ``u_lookup.hit_way``
``u_lookup.inject_word``                            42    160.2         ``u_ring.u_config.inject_bit``
``u_tracker.u_fill_queue.head_line``                40    352.1         ``u_lookup.hit_way``
``u_tracker.writer_line``                           40    260.4         ``u_lookup.u_arbiter.later_drs``
``u_tracker.g_entry.u_entry.way``                   32    258.0         ``u_lookup.allocate_way``
184 other groups, under 32 pins each                662   775.9
==================================================  ====  ============  ==================================================

The longest of the other groups, 775.9 um, ends at tag macro 11
(``u_lookup.u_tag_11.u_macro``) and starts at the scan enable, which is held
low in the functional mode.

11. Open items
==============

In run route-24 every stage of every bus meets setup at SS and hold at FF. The
table lists what the report does not check and what stays open on the buses.

==================================  ============================================
Item                                State
==================================  ============================================
Other corners and the shift mode    Setup is reported at SS and hold at FF, in
                                    the functional mode only. The shift mode's
                                    hold is measured only for the whole layout
                                    by the flow (+6.4 ps)
Port stages                         Their slacks count from the register that
                                    each session chooses for the port budgets,
                                    and sign-off and the flow can choose another
                                    (the link receive port reads 2.9 ps here
                                    and 4.1 ps in the flow's final report)
Slacks at the macros                Estimates, because the SRAM timing views are
                                    typical only
Repeater spacing                    1,125 segments of the ring buses are longer
                                    than the planned 81.62 um, the longest 202.8
                                    um
Spacing along the route             Measured pin to pin, so a detour of the
                                    routed wire between two repeaters is not
                                    counted
Sign-off of the layout              No sign-off result yet for the route-24
                                    layout
==================================  ============================================

``make bus-report`` passes on this run. Its last line reads ``PASS  bus plan:
every bus matched, every section computed, every kept stage at 0.0 ps or more
in setup at ss and 0.0 ps or more in hold at ff``. Its bad inputs fail as they
must, no_such_bus on the bus nets rule alone and hold_uncertainty, timed at
FF, on the hold rule alone.
