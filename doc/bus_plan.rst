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

Every figure comes from the bus report on the routed database of run route-25,
the release 1.3 layout. The layout was built from synthesis to GDS by
``make signoff`` (sign-off run signoff-7) in a clean clone of commit 5d9d94b,
where the RTL last changed, and the flow settings are unchanged since commit
3791ead. The report ran with ``make bus-report`` on the build of that clone,
and its header reads ``5d9d94b``. The report's ring write and ring line buses
start at the write slot registers (``u_ring.g_write_slot[N].beat``). The final
stage of route-25 read +2.3 ps of setup at SS, +5.8 ps of hold at FF in the
functional and shift modes, no router DRC marker and 93,924 um2 of design area
(59% utilization). Release 1.0's bus plan on run route-8 is in the tree at
commit df5702f, the release commit, and in its last form, with hold at FF, at
commit 46f10c0. Release 1.1's bus plan on run route-20 is in the tree at
commit 1e81e40, and release 1.2's bus plan on run route-24 at commit 04ea521.

The table gives the run and the conditions of the report.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-25, clean clone of commit 5d9d94b (release
                            1.3), flow settings of commit 3791ead
Database                    ``6_final.odb`` of the flow (routed, after the
                            timing ECO), with ``6_final.spef`` extracted from
                            its wires
Bus report                  ``make bus-report`` in a clean clone of 5d9d94b
                            (``5d9d94b``)
Setup                       SS, 0.63 V, 100 C, slow cell libraries alone
Hold                        FF, fast cell libraries alone, in a session of its
                            own on the same database and SPEF
Clock                       Propagated, 769 ps, uncertainty 23 ps for setup and
                            8 ps for hold
Clock arrival               Mean over the registers 348.1 ps at SS and 221.7 ps
                            at FF (clock report of route-25)
Derates                     Cells and wires 0.95 early and 1.05 late, SRAM cells
                            0.90 and 1.10
Port budgets                From
                            ``u_tracker.u_fill_queue.g_slot[1].upper_half[20]``
                            at SS and ``u_link.u_tx_hom.u_store.storage[4][25]``
                            at FF
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro pin is therefore an estimate, marked (e) in the tables. In run
route-25 these are the setup slacks of the column reads, of the farthest way's
read, of the tag read data, of the compare tag and of the victim choice, the
setup and hold slacks of the array's write data, set index and enables and of
the tag's write word and set index, and the hold slack of the ring-stop
request's lookup stage, which ends at the set index of a tag macro. The bus
path setup slack of the tag read data and the bus path hold slacks of the
farthest way's read, the column reads, the tag read data and the victim choice
start at macros too. The worst stage paths of the tag error injection and the
hit words start at registers, and so do the compare tag's own paths, so these
slacks are not estimates.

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
-720.9 ps (eastbound) and -728.3 ps (westbound) in run route-25. On a placed
database the report states that the wires are not routed, gives wire estimates
from the pins' boxes and times on estimated parasitics, and all of its figures
are then estimates. Section 10 gives the report's check for long paths that no
named bus holds.

2. Summary
==========

The table lists the 39 buses of run route-25 with the worst stage slack of
each. Two of them are shorter than the quarter edge and stay in the table
because they are stages of the line read: the ring-stop read queue (91.5 um)
and the link data queue (12.1 um). Spacing gives the mean and the longest
segment.

==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Bus                         Bits    Length  Main layers     Repeaters  Per   Spacing       Stations  Setup SS    Hold FF
                                    (um)                               bit   (um)                    (ps)        (ps)
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Way 7 to column heads       512     274.1   M5 48%, M3 33%  1,230      2.4   39.4 / 92.4   None      10.7 (e)    87.2
Column 0 read               256     274.3   M5 39%, M3 26%  589        2.3   25.6 / 93.1   None      8.0 (e)     92.5
Column 1 read               256     272.2   M5 42%, M3 32%  568        2.2   25.7 / 92.4   None      12.9 (e)    87.2
Column 2 read               256     274.0   M5 49%, M3 23%  551        2.2   25.8 / 90.7   None      13.3 (e)    99.9
Column 3 read               256     274.1   M5 43%, M3 26%  662        2.6   24.9 / 90.9   None      10.7 (e)    97.4
Column heads to data-out    512     178.9   M6 28%, M4 22%  777        1.2   13.7 / 102.3  None      7.5         25.5
Ring-stop read data         256     448.3   M6 39%, M4 26%  1,592      5.8   29.1 / 127.8  2,048     10.6        33.0
Ring-stop read queue        257     91.5    M3 28%, M4 25%  105        0.3   3.5 / 71.2    None      10.6        33.0
Read data to link register  256     384.2   M6 34%, M4 23%  1,390      5.3   27.4 / 117.5  256       10.8        26.3
Read data to link queue     256     338.0   M6 38%, M4 25%  1,025      3.0   24.6 / 117.5  None      15.4        24.8
Link data queue             256     12.1    M3 51%, M2 42%  265        1.0   1.1 / 5.3     None      15.4        24.8
Link transmit flit          256     187.4   M3 36%, M5 22%  826        8.0   11.6 / 106.0  256       10.8        26.3
Ring eastbound              288     631.8   M6 72%, M7 12%  2,111      7.3   57.2 / 196.9  288       6.5         40.1
Ring westbound              288     638.0   M6 71%, M4 10%  2,412      8.4   53.2 / 201.2  288       10.2        32.7
Write data, lower half      256     298.7   M6 40%, M7 24%  2,196      4.0   50.9 / 265.7  None      27.7 (e)    22.1 (e)
Write data, upper half      256     301.4   M6 35%, M5 22%  2,609      4.4   53.3 / 297.7  None      40.1 (e)    21.2 (e)
Array set index             8       426.2   M6 51%, M7 14%  189        6.7   50.3 / 272.7  None      83.7 (e)    27.7 (e)
Write enables, strobes      48      458.5   M6 41%, M7 19%  167        7.9   17.3 / 188.3  None      33.4 (e)    27.9 (e)
Tag read data               768     212.6   M3 25%, M6 22%  109        0.1   11.4 / 179.2  None      10.5 (e)    34.3
Compare tag                 32      425.5   M6 29%, M3 19%  401        10.5  10.8 / 122.5  None      10.5 (e)    34.3
Tag error injection         64      353.6   M6 43%, M4 26%  218        2.2   13.8 / 157.5  None      11.8        34.3
Tag write word              64      486.3   M6 30%, M5 18%  5,300      11.4  10.9 / 120.8  None      20.9 (e)    26.0 (e)
Tag set index               8       569.0   M6 23%, M3 22%  644        13.9  8.5 / 92.8    None      11.7 (e)    26.9 (e)
Hit words to stage 3        64      382.8   M6 28%, M4 26%  455        9.6   21.0 / 134.1  None      10.5        20.7
Victim choice               36      234.7   M6 47%, M4 17%  115        4.0   16.4 / 179.2  None      8.0 (e)     77.5
Link receive flit           256     283.6   M5 42%, M3 24%  1,633      6.1   18.6 / 156.6  256       1.5         9.8
Home and snoop messages     81, 82  218.4   M3 39%, M2 20%  1,343      9.1   10.3 / 110.4  None      18.0        22.4
Ring-stop write data        256     488.9   M4 34%, M6 27%  3,303      8.2   27.4 / 130.6  1,536     10.6        18.5
Ring-stop request           80      629.0   M6 34%, M4 26%  546        9.9   19.2 / 119.5  288       10.9        24.7
Ring-stop responses         32      297.4   M5 26%, M4 23%  333        5.4   11.4 / 118.3  None      28.2        28.4
Link data to line buffers   256     181.0   M3 28%, M5 25%  399        1.4   17.4 / 122.7  None      73.6        25.2
Ring line to line buffers   512     270.2   M4 32%, M3 18%  700        1.3   18.6 / 114.9  None      73.6        25.2
Line buffers to fill queue  512     174.2   M3 51%, M2 23%  315        1.0   2.5 / 86.4    None      12.7        25.1
Line buffers to data flit   256     193.3   M3 48%, M2 22%  47         0.2   1.8 / 106.1   None      18.8        38.5
Fill queue to write data    512     454.3   M4 30%, M6 30%  1,910      3.7   21.5 / 130.6  None      10.6        26.8
Data flit to link queue     256     207.0   M5 25%, M3 25%  583        1.4   17.8 / 92.9   None      15.4        24.8
Read data to victim         256     421.7   M6 42%, M4 25%  947        3.6   39.0 / 129.7  None      96.3        48.1
Allocated line address      40      148.2   M3 38%, M5 26%  666        5.5   15.5 / 101.4  None      52.4        42.7
Line check bits             20      314.2   M6 32%, M4 20%  105        3.5   37.3 / 105.9  None      10.6        98.5
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========

Every stage of every bus has a positive setup slack at SS and a positive hold
slack at FF. The least setup slack is 1.5 ps and the least hold slack is
9.8 ps, both on the port stage of the link receive flit (``lnk_rx_flit[121]``
to ``u_link.rx_flit[121]`` in setup and ``lnk_rx_flit[219]`` to
``u_link.rx_flit[219]`` in hold). Next in setup come the west stage of the
ring eastbound (6.5 ps, from ``ring_e_in[191]`` to its station register), the
column heads to the data-out register (7.5 ps), the victim choice and column 0
(8.0 ps (e) each) and the west stage of the ring westbound (10.2 ps). Next in
hold come the port stage of the ring-stop write data (18.5 ps), the hit words
(20.7 ps, from a side input) and the two halves of the write data (21.2 ps (e)
upper and 22.1 ps (e) lower).

The flow's final timing report names the same setup path as the worst of the
layout, at +2.3 ps, which is 0.8 ps more than the bus report. It reads the
west stage path of the ring eastbound (``ring_e_in[191]``) at +7.3 ps, also
0.8 ps more. Its hold report lists 20 paths, from +5.8 to +8.4 ps, and none of
them ends at the link receive port, where the bus report reads 9.8 ps. Its
worst hold path, +5.8 ps in the functional and the shift mode, is the scan
connection from ``u_station.ring_w_out[83]`` to the scan input of
``u_station.ring_w_out[24]``, which belongs to no bus. The port budgets of
each timing session count from a register of its own choice (section 1.1), and
the difference on the port paths was not traced further.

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
247.1 and 426.6 um from the west edge. In run route-25 its climb to the column
heads measures 274.1 um, as long as the longest bit of column 3 and 1.9 um
longer than that of column 1 (section 3.2). The table gives every stage of the
read from way 7 to both ports in run route-25, with its stage slacks.

==============================================  ========  ==========  ==========
Stage                                           Run       Setup SS    Hold FF
                                                (um)      (ps)        (ps)
==============================================  ========  ==========  ==========
Way 7 macros to column heads 1 and 3            274.1     10.7 (e)    87.2
Column heads to data-out register               178.9     7.5         25.5
Data-out register to ring-stop read queue       424.6     10.6        33.0
Read queue store to head (short)                91.5      10.6        33.0
Read queue head to ``rs_rdata``                 31.6      125.7       36.8
Data-out register to link transmit register     362.2     10.8        26.3
Data-out register to link data queue            338.0     15.4        24.8
Link data queue store to head (short)           12.1      15.4        24.8
Link data queue to transmit register            163.5     10.8        26.3
Transmit register to ``lnk_tx_flit``            32.2      34.7        33.1
==============================================  ========  ==========  ==========

A bit from way 7 runs up to 274.1 + 178.9 + 448.3 = 901 um to the ring-stop
pins and up to 274.1 + 178.9 + 384.2 = 837 um to the link pins, over four
register stages each way. Several stage slacks are those of side inputs, such
as the read handshake ``rs_rdata_ready`` at the head of the read queue and the
syndrome registers (``u_data_out.upper_syndrome``) at the link's transmit
register and data queue. The bus path slacks of the sections below count the
line's own paths.

3.1 Farthest way to the column heads
------------------------------------

The two halves of way 7 climb the way channels of columns 1 and 3 through all
three rows, ORed in each tile with the tile's other way, into column heads 1
and 3. The table gives the bus in run route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512, 256 per column
Macros                      ``u_data_array.u_way_7.u_lower.u_macro`` (column 1)
                            and ``u_upper.u_macro`` (column 3), south row
Length                      274.1 um
Layers                      M5 48%, M3 33%, M7 12%, M4 5%, M2 1%, M6 0% of
                            131,690 um
Route                       In the way channels of column 1 (x 232.0 to 247.1
                            um) and column 3 (x 411.4 to 426.6 um), M5 60,123
                            um, M3 41,607 um and M7 15,693 um. Over the macros
                            2,134 um, mostly M5 over the north row
Repeaters                   1,230, BUFx2 L 1,117, BUFx2 SL 95, BUFx4 L 17, 1
                            other
Per bit                     2.4 (1 to 3)
Other cells                 1,536, the tiles' ORs and the way gating
Spacing (um)                39.4 / 92.4, 626 of 3,278 over
Longest net                 92.4 um
Setup SS (ps)               10.7 (e), bus path 10.7 (e)
Hold FF (ps)                87.2, bus path 341.7 (e)
==========================  ====================================================

The stage slack is way 7's own. Its worst setup path runs from
``u_data_array.u_way_7.u_upper.u_macro/rd_out[95]`` to
``u_data_array.column_head_3[95]``, and column 3 shares it. The worst hold
path starts at the read select of way 10
(``u_data_array.u_way_10.lower_select``). Each tile's OR re-drives the bit in
its channel, so up a column the drive points stand about one tile height,
84.5 um, apart. 626 of the bus's 3,278 segments (19%) are therefore longer
than the 81.62 um planned for the through buses.

3.2 Column reads
----------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers, with one OR per bit in every tile's channel. The table
gives the four columns in run route-25. No column has a station.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Channel x (um)              149.3 to     232.0 to     328.7 to     411.4 to
                            164.4        247.1        343.9        426.6
Length (um)                 274.3        272.2        274.0        274.1
M5 share                    39%          42%          49%          43%
M3 share                    26%          32%          23%          26%
M4 share                    15%          13%          13%          14%
M7 share                    13%          9%           11%          13%
Wire (um)                   81,516       74,640       74,034       75,457
Repeaters                   589          568          551          662
BUFx2 share                 86%          97%          100%         99.5%
Per bit                     2.3 (2 to    2.2 (2 to    2.2 (2 to    2.6 (1 to
                            4)           3)           3)           3)
Other cells                 768          768          768          768
Spacing (um)                25.6 / 93.1  25.7 / 92.4  25.8 / 90.7  24.9 / 90.9
Over 81.62 um               234 of       291 of       329 of       335 of
                            2,894        2,872        2,855        2,966
Setup SS (ps)               8.0 (e)      12.9 (e)     13.3 (e)     10.7 (e)
Hold FF (ps)                92.5         87.2         99.9         97.4
Hold, bus path              210.6 (e)    205.7 (e)    207.8 (e)    225.3 (e)
==========================  ===========  ===========  ===========  ===========

The columns run mostly on M5 and M3, where section 8.5 of the specification
plans M5 and M7. Column 2 keeps 97% of its wire in its way channel, and
columns 1 and 3 keep 96%. Column 0 keeps 78% there and has 16,096 um (20%)
over the macros of the middle and north rows. The worst hold paths of the
columns start at the ways' read select registers, and their own paths from the
macros hold 205.7 ps or more.

3.3 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register ORs the heads of its own two columns and
sits between them, and the half-line syndromes (``u_data_out.lower_syndrome``
and ``upper_syndrome``) are computed from the same sums. The table gives the
bus in run route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      178.9 um
Layers                      M6 28%, M4 22%, M2 18%, M3 17%, M5 9%, M7 6% of
                            73,208 um
Route                       89% outside the macro rows. 5,115 um over the macros
                            (5,036 um over the north row of the field and 80 um
                            over the tag row) and 3,228 um in the rows' channels
Repeaters                   777, INVx1 R 385, INVx1 L 116, BUFx2 L 88, 188
                            others
Per bit                     1.2 (0 to 5)
Other cells                 1,551
Spacing (um)                13.7 / 102.3, 47 of 5,264 over
Longest net                 102.3 um
Setup SS (ps)               7.5
Hold FF (ps)                25.5
==========================  ====================================================

The worst setup path runs from ``u_data_array.column_head_0[65]`` to the
syndrome register ``u_data_out.lower_syndrome[8]``. The worst hold path runs
from ``u_data_array.column_head_1[17]`` to ``u_data_array.read_data[17]``.

3.4 To the ring-stop port
-------------------------

The corrected half goes from the data-out register in the north band to the
read queue under the ring-stop pins on the west edge (``u_ring.u_read_data``,
257 bits with the first-beat flag), whose head register drives ``rs_rdata``. A
beat that finds the head occupied waits in the queue's store. The table gives
the read data bus and the queue's own stage in run route-25.

==========================  ==========================  ==========================
Item                        Ring-stop read data         Read queue store to head
==========================  ==========================  ==========================
Bits                        256                         257
Station                     ``u_ring.u_read_data``,     None
                            2,048 registers in (18.6,
                            184.8) to (50.2, 314.4) um
Length (um)                 448.3, queue stage 424.6,   91.5, short
                            port stage 31.6
Layers                      M6 39%, M4 26%, M7 15%, M5  M3 28%, M4 25%, M2 21%, M5
                            9%, M3 6%, M2 5%            13%, M7 11%, M6 2%
Wire (um)                   144,082                     16,372
Route                       95% outside the macro       All outside the macro rows
                            rows, 4,618 um over the
                            north row's macros
Repeaters                   1,592 (1,080 queue, 512     105
                            port)
Queue stage cells           BUFx3 SL 150, INVx3 SL      INVx1 L 66, INVx1 R 26, 13
                            124, 806 others             others
Port stage cells            BUFx2 R 256, INVx1 R 252,
                            4 others
Per bit                     3.8 (2 to 6) queue, 2.0     0.3 (0 to 2)
                            port
Other cells                 3,390                       1,240
Spacing (um)                Queue 31.3 / 127.8, 451 of  3.5 / 71.2, 0 of 4,137
                            7,026 over. Port 9.0 /      over
                            25.3
Longest net (um)            129.7                       77.1
Setup SS (ps)               Queue 10.6, bus path 14.0.  10.6, bus path 345.8
                            Port 125.7
Hold FF (ps)                Queue 33.0, bus path        33.0
                            136.6. Port 36.8
==========================  ==========================  ==========================

The queue stage runs 424.6 um and the port stage 31.6 um, and the longest bit
covers 448.3 um over both. The worst setup path of the queue stage and of the
store-to-head stage is the same, from the port ``rs_rdata_ready`` to
``u_ring.u_read_data.head[57]``. Their worst hold path is also shared, from
the store register ``u_ring.u_read_data.u_store.storage[4][6]`` to
``u_ring.u_read_data.head[6]``.

3.5 To the link port
--------------------

The corrected half goes from the data-out register to the link's transmit
register ``u_link.lnk_tx_flit`` under the link pins, straight when the link's
data queue is empty and the flit is sent at once, and otherwise into the
queue's head or store. The transmit register also takes the heads of the home
and snoop queues, and the link transmit flit bus covers all three. The table
gives the four buses in run route-25.

==================  ==============  ==============  ==============  ==============
Item                Straight to     To the data     Queue store     Queues to
                    the register    queue           to head         the register
==================  ==============  ==============  ==============  ==============
Bus                 read_bypass     read_flit       link_queue      link_tx
Bits                256             256             256             256
Length (um)         384.2           338.0           12.1, short     187.4
Runs (um)           362.2 and 32.2  338.0           12.1            163.5 and 32.2
                    port                                            port
Layers              M6 34%, M4      M6 38%, M4      M3 51%, M2 42%  M3 36%, M5
                    23%, M7 15%     25%, M7 15%                     22%, M7 14%
Wire (um)           121,820         106,472         4,823           25,969
Repeaters           878 and 512     1,025           265             314 and 512
                    port                                            port
Main cells          BUFx3 SL 108,   INVx1 L 288,    INVx1 L 254,    INVx1 R 170,
                    INVx3 SL 92,    BUFx3 SL 108,   BUFx2 R 6, 5    INVx3 SL 25,
                    678 others      629 others      others          119 others
Per bit             3.3 and 2.0     3.0 (2 to 6)    1.0 (0 to 3)    6.0 and 2.0
Other cells         1,625           2,737           769             689
Spacing (um)        31.6 / 117.5    24.6 / 117.5    1.1 / 5.3       12.2 / 106.0
Over 81.62 um       283 of 3,438    270 of 6,008    0               18 of 3,316
Setup SS (ps)       10.8            15.4            15.4            10.8
Bus path            15.5            20.6            411.3           62.2
Hold FF (ps)        26.3            24.8            24.8            26.3
Bus path            107.5           104.2           24.8            26.3
Port stage (ps)     Setup 34.7,                                     Setup 34.7,
                    hold 33.1                                       hold 33.1
==================  ==============  ==============  ==============  ==============

The transmit register ``u_link.lnk_tx_flit`` is the station of both
``read_bypass`` and ``link_tx``, 256 registers in (79.9, 320.9) to (150.8,
338.7) um, and both share its port stage. The worst setup path into the
register starts at a syndrome register (``u_data_out.upper_syndrome[8]`` to
``u_link.lnk_tx_flit[13]``), which is a side input of both buses. The worst
hold path into it comes from the head of the link's data queue
(``u_link.u_tx_drs.head[158]`` to ``u_link.lnk_tx_flit[158]``), which is a
path of ``link_tx`` and a side input of ``read_bypass``.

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
the way in and again on the way out. In run route-25 the buses therefore
measure 631.8 um (eastbound) and 638.0 um (westbound) against the 478.17 um
long edge.

4.1 Route over the macro field
------------------------------

Both buses cross the field on M6 over the middle row of macros (y 86.7 to
170.7 um), as planned. The table splits the routed wire of each bus by the
parts of the field that it crosses in run route-25.

================================  ======================  ======================
Part of the field                 Eastbound (um)          Westbound (um)
================================  ======================  ======================
Middle row, over the macros       M6 70,191, M7 8,008,    M6 64,203, M7 4,601,
                                  M5 533                  M5 1,875
Middle row, way channels          M6 11,888, M7 4,799,    M6 9,805, M4 4,859, M5
                                  M4 4,472, M5 3,396      2,951, M7 2,591
Middle row, station channel       M6 2,573, M7 2,390, M4  M6 2,258, M5 1,788, M4
                                  1,496, M5 891           1,557, M3 1,205
North row (y 171.3 to 255.3)      M6 6,037, M7 1,934      M6 6,946, M7 947
South row (y 2.2 to 86.2)         M6 2,000, M7 514        M6 7,053, M4 801
Outside the macro rows            M6 29,514, M4 9,365,    M6 29,398, M4 10,065,
                                  M7 2,596                M7 5,377
All wire                          168,654                 168,276
================================  ======================  ======================

Over the middle row's macros lie 70,191 um of the eastbound bus's M6 (57% of
it) and 64,203 um of the westbound bus's (54%), and 11,888 and 9,805 um more
cross the six way channels and column gaps of that row on M6. The short jogs
to the repeaters in those channels take M4, M5 and M7. The station channel,
where each bus reaches its station registers, holds 8,062 um of the eastbound
bus's wire, the most on M6 and M7, and 8,167 um of the westbound bus's, the
most on M6, both on all six layers. About 5% of the wire of each bus strays
over the north row, and 2% of the eastbound and 5% of the westbound wire over
the south row. The rest, 27% of the eastbound and 29% of the westbound wire,
lies outside the rows, where the buses also use M4.

4.2 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in (282.0,
                            86.8) to (293.6, 170.5) um
Length                      631.8 um, west stage 366.3 um, east stage 271.6 um
Layers                      M6 72%, M7 12%, M4 9%, M5 4%, M3 1%, M2 1% of
                            168,654 um
Repeaters                   2,111 (1,234 west, 877 east), 17 other cells
West stage cells            INVx2 SL 414, BUFx2 SL 405, INVx3 SL 131, BUFx3 SL
                            65, 219 others
East stage cells            BUFx2 SL 503, INVx2 SL 291, BUFx3 SL 50, INVx1 SL 7,
                            26 others
Per bit                     7.3, west 4.3 (3 to 7), east 3.0 (2 to 6)
Spacing (um)                West 60.3 / 131.0, 441 of 1,522 over. East 53.3 /
                            196.9, 254 of 1,182 over
Longest net                 196.9 um
Setup SS (ps)               West 6.5, east 19.4
Hold FF (ps)                West 40.1, east 91.4
==========================  ====================================================

The west stage holds the least setup slack of both ring buses. Its worst path
runs from ``ring_e_in[191]`` to its station register, and that of the east
stage from station register ``u_station.ring_e_out[182]`` to
``ring_e_out[182]``. The longest segment of the bus, 196.9 um, runs in the
east stage from ``rebuffer3968`` to the output buffer ``output35235``.

4.3 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-25. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in (282.1,
                            87.1) to (293.9, 170.5) um
Length                      638.0 um, east stage 275.1 um, west stage 362.9 um
Layers                      M6 71%, M4 10%, M7 9%, M5 6%, M3 2%, M2 1% of
                            168,276 um
Repeaters                   2,412 (1,029 east, 1,383 west), 11 other cells
East stage cells            INVx2 SL 294, BUFx2 L 163, BUFx2 R 154, BUFx2 SL
                            139, 279 others
West stage cells            INVx3 SL 350, BUFx2 SL 255, INVx2 SL 215, INVx4 SL
                            143, 420 others
Per bit                     8.4, east 3.6 (2 to 5), west 4.8 (2 to 11)
Spacing (um)                East 49.7 / 127.2, 226 of 1,318 over. West 55.9 /
                            201.2, 382 of 1,681 over
Longest net                 201.2 um
Setup SS (ps)               East 44.4, west 10.2
Hold FF (ps)                East 32.7, west 101.0
==========================  ====================================================

The worst setup path of the west stage runs from the station register of bit
166 (``u_station.ring_w_out[166]``) to the pin ``ring_w_out[166]``. The east
stage holds the least hold slack of both ring buses, from ``ring_w_in[85]`` to
its station register. The longest segment of both buses, 201.2 um, runs in the
west stage from ``rebuffer3672`` to ``rebuffer50117``.

The specification plans repeaters at most 81.62 um apart. In run route-25, 695
of the eastbound bus's 2,704 segments and 608 of the westbound bus's 2,999 are
longer, and the mean segment is 57.2 um (eastbound) and 53.2 um (westbound).
Every stage still meets setup and hold.

5. Data array buses
===================

5.1 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0 to
255 and 256 to 511) sits above its two columns and drives the write data pins
of twelve macros, 3,072 pins a half. The table gives both halves in run
route-25.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 298.7                       301.4
Layers                      M6 40%, M7 24%, M5 19%, M4  M6 35%, M5 22%, M7 20%, M4
                            9%, M3 6%, M2 2%            10%, M3 9%, M2 3%
Wire (um)                   163,549                     149,402
Repeaters                   2,196, BUFx2 R 712, BUFx4   2,609, BUFx2 R 953, BUFx4
                            R 200, 1,284 others         R 400, 1,256 others
Per bit                     4.0 (1 to 13)               4.4 (1 to 9)
Other cells                 4                           7
Spacing (um)                50.9 / 265.7, 1,567 of      53.3 / 297.7, 1,665 of
                            5,272 over                  5,688 over
Longest net (um)            265.7                       297.7
Setup SS (ps)               27.7 (e)                    40.1 (e)
Hold FF (ps)                22.1 (e)                    21.2 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 265.7 um (lower) and 297.7 um
(upper) from its driver, against the 253 um height of the field, and so do the
longest segments. The stage meets setup by 27.7 ps (e) or more, on the lower
half from ``u_lookup.array_write_data[184]`` to the write data pin of way 9's
lower macro, and its hold slacks at the macros' write data pins are 22.1 ps
(e) and 21.2 ps (e).

5.2 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register (``u_lookup.stage2``).
The write enable and access strobe of each macro are decoded from 21 groups of
registers. The scan enable also reaches the strobes, but it is held low in the
functional mode and is left out. The table gives both buses in run route-25.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 426.2                       458.5
Layers                      M6 51%, M7 14%, M4 12%, M5  M6 41%, M7 19%, M3 12%, M4
                            10%, M3 7%, M2 5%           12%, M5 9%, M2 7%
Wire (um)                   11,095                      11,974
Repeaters                   189, BUFx2 R 60, BUFx4 R    167, INVx1 R 24, INVx1 SL
                            19, 110 others              23, 120 others
Per bit                     6.7 (4 to 11)               7.9 (6 to 9)
Other cells                 0                           121
Spacing (um)                50.3 / 272.7, 95 of 381     17.3 / 188.3, 36 of 653
                            over                        over
Longest net (um)            272.7                       188.3
Setup SS (ps)               83.7 (e)                    33.4 (e)
Hold FF (ps)                27.7 (e)                    27.9 (e)
==========================  ==========================  ==========================

6. Tag row buses
================

6.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the lookup's
A2 word registers (``u_lookup.word``, 768 bits) and, through the check and
compare logic, to the syndrome, hit and error flag registers beside them. The
table gives the bus in run route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      212.6 um
Layers                      M3 25%, M6 22%, M4 22%, M5 18%, M2 11%, M7 2% of
                            36,042 um
Repeaters                   109, INVx1 R 48, INVx1 L 31, INVx1 SL 11, 19 others
Per bit                     0.1 (0 to 5)
Other cells                 3,021
Spacing (um)                11.4 / 179.2, 38 of 5,859 over
Longest net                 179.2 um
Setup SS (ps)               10.5 (e), bus path 10.5 (e)
Hold FF (ps)                34.3, bus path 223.5 (e)
==========================  ====================================================

The worst setup path is one of the bus's own, from tag macro 8
(``u_lookup.u_tag_8.u_macro``) to an error flag (``u_lookup.erroneous[8]``).
The worst hold path ends at a word register from the lookup's rewrite word
(``u_lookup.rewrite_word[11][58]`` to ``u_lookup.word[11][58]``). The longest
segment, 179.2 um, runs from tag macro 10 (``u_lookup.u_tag_10.u_macro``) to a
logic cell, and it is also the longest segment of the victim choice.

6.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread along
the tag row to the check and compare logic of all twelve ways. They end at the
same registers as the tag read data. The table gives both buses in run
route-25.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Bits                        32                          64
Length (um)                 425.5                       353.6
Layers                      M6 29%, M3 19%, M4 18%, M7  M6 43%, M4 26%, M3 13%, M2
                            15%, M2 12%, M5 7%          9%, M5 7%, M7 1%
Wire (um)                   30,897                      21,104
Repeaters                   401, INVx3 SL 57, INVx1 L   218, BUFx2 L 34, BUFx3 L
                            44, 300 others              17, 167 others
Per bit                     10.5 (6 to 17)              2.2 (1 to 7)
Other cells                 3,226                       2,026
Spacing (um)                10.8 / 122.5, 88 of 7,328   13.8 / 157.5, 126 of 3,490
                            over                        over
Longest net (um)            122.5                       157.5
Setup SS (ps)               10.5 (e), bus path 11.8     11.8, bus path 15.6
Hold FF (ps)                34.3, bus path 101.1        34.3, bus path 51.0
==========================  ==========================  ==========================

The compare tag shares the worst setup path of the tag read data, from tag
macro 8 (section 6.1), so its stage slack is an estimate. Its own worst path,
from ``u_lookup.stage1[5]`` to the hit flag ``u_lookup.hit_way[11]``, is the
worst setup path of the error injection. All three tag buses share the worst
hold path from the rewrite word. The bus paths of the compare tag and the
error injection start at registers and are not estimates.

6.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins are
driven from (4 groups of source registers for the write word, 57 for the set
index). The table gives both buses in run route-25.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Bits                        64, to 12 macros            8, to 12 macros
Length (um)                 486.3                       569.0
Layers                      M6 30%, M5 18%, M3 17%, M4  M6 23%, M3 22%, M7 21%, M5
                            14%, M2 12%, M7 8%          14%, M2 11%, M4 9%
Wire (um)                   63,915                      20,525
Repeaters                   5,300, BUFx2 R 2,961,       644, INVx1 SL 174, INVx1 L
                            BUFx4 R 1,251, 1,088        124, 346 others
                            others
Per bit                     11.4 (8 to 16)              13.9 (11 to 16)
Other cells                 859                         738
Spacing (um)                10.9 / 120.8, 157 of 8,676  8.5 / 92.8, 7 of 3,387
                            over                        over
Longest net (um)            133.8                       100.5
Setup SS (ps)               20.9 (e)                    11.7 (e)
Hold FF (ps)                26.0 (e)                    26.9 (e)
==========================  ==========================  ==========================

The worst setup path of the set index starts at a hit flag
(``u_lookup.hit_way[9]``) and ends at tag macro 11. Its worst hold path runs
from the address register of the tag initialization
(``u_lookup.u_tag_init.address[1]``) to tag macro 1, and it is also the worst
hold path of the request's lookup stage (section 8.2).

6.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The victim
way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag macros
and the replacement macro. The table gives both buses in run route-25.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 382.8                       234.7
Layers                      M6 28%, M4 26%, M2 20%, M3  M6 47%, M4 17%, M2 10%, M3
                            11%, M5 8%, M7 7%           10%, M5 9%, M7 7%
Wire (um)                   57,188                      7,764
Repeaters                   455, BUFx2 R 77, BUFx2 SL   115, INVx1 R 47, INVx1 SL
                            52, 326 others              19, 49 others
Per bit                     9.6 (3 to 15)               4.0 (4 to 5)
Other cells                 902                         258
Spacing (um)                21.0 / 134.1, 166 of 4,014  16.4 / 179.2, 38 of 932
                            over                        over
Longest net (um)            134.1                       179.2
Setup SS (ps)               10.5, bus path 12.8         8.0 (e)
Hold FF (ps)                20.7, bus path 62.5         77.5, bus path 216.5 (e)
==========================  ==========================  ==========================

The worst setup path of the victim choice runs from tag macro 1
(``u_lookup.u_tag_1.u_macro``) to ``u_lookup.aged_rrpv[16]``. Those of the hit
words start at side inputs, the victim way register ``u_lookup.victim_way[7]``
in setup and the aged replacement state ``u_lookup.aged_rrpv[20]`` in hold.

7. Link buses
=============

The link's transmit flit is part of the line read and is given in section 3.5.

7.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port register
``u_link.rx_flit`` under its pins, and goes on to the receive queues of data,
snoops and completions. The table gives the bus in run route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (9.4, 320.9) to
                            (76.3, 340.6) um
Length                      283.6 um, port stage 31.0 um, queue stage 259.4 um
Layers                      M5 42%, M3 24%, M4 12%, M7 12%, M2 6%, M6 4% of
                            42,721 um
Repeaters                   1,633 (1,002 port, 631 queue), 1,860 other cells
Port stage cells            BUFx4 R 647, BUFx2 R 302, 53 others
Queue stage cells           INVx1 R 242, INVx2 R 155, 234 others
Per bit                     6.1, port 3.9 (3 to 5), queue 2.2 (0 to 8)
Spacing (um)                Port 9.1 / 45.2. Queue 21.3 / 156.6, 161 of 4,449
                            over
Longest net                 156.6 um
Setup SS (ps)               Port 1.5, queue 47.9, bus path 153.9
Hold FF (ps)                Port 9.8, queue 28.1, bus path 36.7
==========================  ====================================================

The port stage holds the least setup slack and the least hold slack of all
buses. Its worst setup path runs from ``lnk_rx_flit[121]`` to
``u_link.rx_flit[121]``, which the flow's final report also names as the
layout's worst at +2.3 ps, and its worst hold path from ``lnk_rx_flit[219]``
to ``u_link.rx_flit[219]``. The stage runs only 31.0 um, yet each bit passes 3
to 5 repeaters, because the registers behind the link inputs also carry the
input ports' hold margin.

7.2 Home and snoop messages
---------------------------

Home and snoop messages, formed from 55 groups of sources, are written into
the link's transmit queues (``u_link.u_tx_hom`` with 81-bit entries and
``u_link.u_tx_snoop`` with 82-bit entries). The table gives the bus in run
route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      218.4 um
Layers                      M3 39%, M2 20%, M5 16%, M7 10%, M4 9%, M6 7% of
                            47,152 um
Repeaters                   1,343, INVx1 R 503, INVx1 L 330, INVx1 SL 116, 394
                            others
Per bit                     9.1 (7 to 11)
Other cells                 2,528
Spacing (um)                10.3 / 110.4, 18 of 14,131 over
Longest net                 110.4 um
Setup SS (ps)               18.0
Hold FF (ps)                22.4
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
route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.g_write_slot[N].beat``, 1,536 registers in
                            (2.7, 183.7) to (21.2, 255.8) um
Length                      488.9 um, port stage 28.6 um, array stage 464.8 um
Layers                      M4 34%, M6 27%, M5 13%, M7 9%, M3 9%, M2 8% of
                            225,222 um
Repeaters                   3,303 (1,176 port, 2,127 array), 1,043 other cells
Port stage cells            BUFx2 R 665, BUFx4 R 511
Array stage cells           INVx1 SL 358, INVx3 SL 255, 1,514 others
Per bit                     8.2, port 4.1 (3 to 7), array 4.2 (1 to 10)
Spacing (um)                Port 10.2 / 33.6, 0 of 2,712 over. Array 36.8 /
                            130.6, 730 of 4,994 over
Longest net                 130.6 um
Setup SS (ps)               Port 71.3. Array 10.6, bus path 30.8
Hold FF (ps)                Port 18.5. Array 26.8, bus path 82.9
==========================  ====================================================

The port stage's worst setup path runs from ``rs_wdata[0]`` to
``u_ring.g_write_slot[2].beat[0]`` and its worst hold path from
``rs_wdata[209]`` to ``u_ring.g_write_slot[1].beat[209]``. The array stage's
worst setup path starts at a side input (``u_lookup.stage1[105]``), and its
worst hold path comes from the fill queue
(``u_tracker.u_fill_queue.g_slot[1].lower_half[130]``).

8.2 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives the
bus in run route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in (55.0, 147.8)
                            to (111.0, 183.7) um
Length                      629.0 um, port stage 121.9 um, lookup stage 520.5 um
Layers                      M6 34%, M4 26%, M3 12%, M5 12%, M7 10%, M2 7% of
                            23,068 um
Repeaters                   546 (167 port, 379 lookup), 840 other cells
Port stage cells            BUFx2 R 87, BUFx4 R 23, 57 others
Lookup stage cells          INVx1 SL 103, INVx1 L 58, 218 others
Per bit                     9.9, port 2.0 (1 to 4), lookup 7.8 (2 to 12)
Spacing (um)                Port 33.8 / 110.5, 187 of 743 over. Lookup 13.7 /
                            119.5, 8 of 1,951 over
Longest net                 119.5 um
Setup SS (ps)               Port 17.8, bus path 124.4. Lookup 10.9, bus path
                            14.6
Hold FF (ps)                Port 24.7. Lookup 26.9 (e), bus path 39.6
==========================  ====================================================

The worst setup path of the port stage starts at a side input, the request
handshake (``rs_req_valid`` to ``u_ring.u_request.head[35]``). That of the
lookup stage starts at another side input (``u_lookup.stage2[104]`` to
``u_lookup.issue_locked[3]``). The lookup stage's worst hold path runs from
the address register of the tag initialization
(``u_lookup.u_tag_init.address[1]``) to the set index of tag macro 1
(``u_lookup.u_tag_1.u_macro``), so that slack is an estimate, and its worst
hold path from the queue runs from ``u_ring.u_request.head[16]`` to
``u_lookup.stage1[69]``.

8.3 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into the
response queue (``u_ring.u_response``) under the ring-stop pins. The table
gives the bus in run route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      297.4 um
Layers                      M5 26%, M4 23%, M3 20%, M2 12%, M7 11%, M6 8% of
                            12,259 um
Repeaters                   333, INVx1 R 150, INVx2 SL 42, INVx1 L 35, 106
                            others
Per bit                     5.4 (3 to 7)
Other cells                 340
Spacing (um)                11.4 / 118.3, 101 of 2,094 over
Longest net                 118.3 um
Setup SS (ps)               28.2
Hold FF (ps)                28.4
==========================  ====================================================

The worst setup path starts at the response handshake ``rs_rsp_ready`` and
ends at ``u_ring.u_response.head[17]``.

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
(``u_ring.g_write_slot[N].beat``). The table gives both buses in run route-25.
Both end at the same line buffer registers and share their worst stage paths,
which start at side inputs (``u_ring.read_line[0]`` in setup and
``u_tracker.victim_data[188]`` in hold).

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 181.0                       270.2
Layers                      M3 28%, M5 25%, M4 20%, M2  M4 32%, M3 18%, M6 17%, M5
                            12%, M7 9%, M6 6%           17%, M2 9%, M7 7%
Wire (um)                   30,034                      89,223
Repeaters                   399, INVx1 R 94, INVx1 SL   700, INVx1 L 137, INVx1 SL
                            66, 239 others              130, 433 others
Per bit                     1.4 (1 to 7)                1.3 (1 to 5)
Other cells                 513                         1,033
Spacing (um)                17.4 / 122.7, 36 of 5,618   18.6 / 114.9, 160 of 7,798
                            over                        over
Longest net (um)            122.7                       116.5
Setup SS (ps)               73.6, bus path 125.4        73.6, bus path 88.8
Hold FF (ps)                25.2, bus path 26.1         25.2, bus path 62.4
==========================  ==========================  ==========================

9.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half a
line at a time for the tracker's data flit register (``u_tracker.drs_flit``).
Both pass the entries' multiplexer. The table gives both buses in run
route-25.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 174.2                       193.3
Layers                      M3 51%, M2 23%, M5 11%, M4  M3 48%, M2 22%, M4 13%, M5
                            11%, M6 2%, M7 1%           9%, M6 6%, M7 2%
Wire (um)                   40,356                      38,836
Repeaters                   315, INVx1 SL 179, INVx2    47, BUFx2 L 14, INVx1 L 9,
                            SL 49, 87 others            24 others
Per bit                     1.0 (0 to 2)                0.2 (0 to 2)
Other cells                 3,179                       2,341
Spacing (um)                2.5 / 86.4, 8 of 15,740     1.8 / 106.1, 11 of 10,066
                            over                        over
Longest net (um)            116.2                       116.2
Setup SS (ps)               12.7, bus path 234.9        18.8, bus path 151.3
Hold FF (ps)                25.1, bus path 25.2         38.5
==========================  ==========================  ==========================

9.3 Fill data and the tracker's data flit
-----------------------------------------

The fill queue sends its line to the write-data register of the array, beside
the ring-stop write data. The tracker's data flit goes to the link's data
queue, which also takes the read data of section 3.5. The table gives both
buses in run route-25.

==========================  ==========================  ==========================
Item                        Fill data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 454.3                       207.0
Layers                      M4 30%, M6 30%, M5 12%, M7  M5 25%, M3 25%, M7 19%, M4
                            10%, M3 9%, M2 8%           16%, M2 9%, M6 7%
Wire (um)                   144,462                     27,040
Repeaters                   1,910, INVx1 L 275, INVx1   583, INVx1 L 293, INVx1 R
                            SL 240, 1,395 others        200, 90 others
Per bit                     3.7 (0 to 10)               1.4 (0 to 5)
Other cells                 1,031                       1,904
Spacing (um)                21.5 / 130.6, 598 of 5,499  17.8 / 92.9, 4 of 4,280
                            over                        over
Longest net (um)            130.6                       100.7
Setup SS (ps)               10.6, bus path 87.8         15.4, bus path 80.7
Hold FF (ps)                26.8                        24.8, bus path 48.2
==========================  ==========================  ==========================

9.4 Victim data
---------------

A modified victim's line is read through the data-out path into the tracker's
victim register (``u_tracker.victim_data``). The table gives the bus in run
route-25.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      421.7 um
Layers                      M6 42%, M4 25%, M7 14%, M5 9%, M2 5%, M3 5% of
                            101,597 um
Repeaters                   947, INVx1 R 201, BUFx3 SL 119, INVx3 SL 99, 528
                            others
Per bit                     3.6 (1 to 7)
Other cells                 829
Spacing (um)                39.0 / 129.7, 416 of 2,537 over
Longest net                 129.7 um
Setup SS (ps)               96.3, bus path 100.4
Hold FF (ps)                48.1
==========================  ====================================================

9.5 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``). The lookup forms the 20 check bits of
the ring line at the head from its eight quarter-sum registers
(``u_lookup.quarter_sum``), so the check bit bus starts at those registers. It
ends at the lookup's stage 3 register and at the check bits of the line
buffers (such as ``u_tracker.g_entry[0].u_entry.lower_check``), among other
registers of the lookup. The table gives both buses in run route-25.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 148.2                       314.2
Layers                      M3 38%, M5 26%, M2 16%, M4  M6 32%, M4 20%, M5 18%, M7
                            8%, M6 8%, M7 5%            16%, M3 11%, M2 3%
Wire (um)                   22,290                      9,131
Repeaters                   666, INVx1 R 355, INVx1 L   105, INVx1 L 21, INVx1 R
                            96, 215 others              13, 71 others
Per bit                     5.5 (3 to 7)                3.5 (0 to 6)
Other cells                 712                         83
Spacing (um)                15.5 / 101.4, 16 of 4,280   37.3 / 105.9, 54 of 432
                            over                        over
Longest net (um)            101.4                       105.9
Setup SS (ps)               52.4                        10.6, bus path 32.3
Hold FF (ps)                42.7                        98.5, bus path 124.7
==========================  ==========================  ==========================

10. Other long paths
====================

The report also checks that the named buses leave no long path out. It follows
every other wire from a cell output through its repeaters to the next cells,
and walks every other register and macro data pin back to the registers that
start its stage. The table gives the wires longer than the quarter edge that
remain in run route-25, grouped by their source. Apart from the outputs of
logic cells, no group has more than 18 wires. The last group holds the reset
input ``rst_n``, whose wire is the longest of the group, and ``lnk_rx_valid``.

=======================================  =====  ============
Source                                   Wires  Longest (um)
=======================================  =====  ============
Logic cells                              93     262.7
Tracker picks (upper and lower)          18     281.2
Data way read selects, 13 of 24          13     203.3
``u_lookup.issue_locked``                12     284.3
``u_lookup.stage2``                      8      183.8
``u_lookup.inject_syndrome``             7      181.7
``u_tracker.g_entry.u_entry.ring_id``    6      125.0
``u_tracker.u_fill_queue.head_way``      4      322.4
``u_lookup.allocate_way``                4      251.4
``u_lookup.allocate_ring_id``            4      130.3
Unit resets (``u_reset.unit_rst_n``)     3      183.7
Scan enable (``scan_en``)                1      575.3
Other registers and two inputs           22     248.4
=======================================  =====  ============

The stages longer than the quarter edge that remain end at control and state
registers and at fields of the lookup and the tracker. The table gives the
groups of 32 pins or more with the farthest start of each. The report lists
no pin under its heading of logic cones over 3,000 nets, so every pin was
measured.

==================================================  ====  ============  ==================================================
End                                                 Pins  Longest (um)  Farthest start
==================================================  ====  ============  ==================================================
``u_lookup.hold_header``                            162   450.8         ``u_lookup.erroneous``
``u_lookup.u_repl.u_macro``                         104   485.1         ``scan_en``
``u_lookup.place_line``                             80    409.5         ``u_lookup.erroneous``
``u_data_out.inject_mask``                          65    270.5         ``u_ring.u_config.inject_bit``
``u_tracker.g_entry.u_entry.g_miss.late_tid``       64    470.3         ``u_lookup.erroneous``
``u_tracker.u_fill_queue.head_tag_word``            52    300.0         ``u_lookup.u_arbiter.later_responses``
``u_lookup.stage1``                                 48    386.8         ``u_tracker.u_fill_queue.head_opcode``
``u_lookup.inject_word``                            42    288.0         ``u_ring.u_config.inject_bit``
``u_tracker.u_fill_queue.head_line``                40    296.1         ``u_lookup.hit_way``
``u_tracker.writer_line``                           40    279.4         ``u_lookup.u_arbiter.later_drs``
``u_ring.u_config.error_count``                     32    426.4         ``u_lookup.erroneous``
``u_tracker.g_entry.u_entry.way``                   32    252.8         ``u_lookup.allocate_way``
191 other groups, under 32 pins each                666   775.9
==================================================  ====  ============  ==================================================

The longest of the other groups, 775.9 um, ends at tag macro 11
(``u_lookup.u_tag_11.u_macro``) and starts at the scan enable, which is held
low in the functional mode. The scan enable is also the farthest start of the
104 pins of the replacement macro (``u_lookup.u_repl.u_macro``), 485.1 um
away.

11. Open items
==============

In run route-25 every stage of every bus meets setup at SS and hold at FF. The
table lists what the report does not check and what stays open on the buses.

==================================  ============================================
Item                                State
==================================  ============================================
Other corners and the shift mode    Setup is reported at SS and hold at FF, in
                                    the functional mode only. The shift mode's
                                    hold is measured only for the whole layout
                                    by the flow (+5.8 ps)
Port stages                         Their slacks count from the register that
                                    each session chooses for the port budgets,
                                    and sign-off and the flow can choose another
                                    (the link receive port reads 1.5 ps here and
                                    2.3 ps in the flow's final report)
Slacks at the macros                Estimates, because the SRAM timing views are
                                    typical only
Repeater spacing                    1,303 segments of the ring buses are longer
                                    than the planned 81.62 um, the longest 201.2
                                    um
Spacing along the route             Measured pin to pin, so a detour of the
                                    routed wire between two repeaters is not
                                    counted
Sign-off of the layout              Passed in run signoff-7 (``SIGNOFF PASS``),
                                    with +2.2 ps of setup at SS and +5.8 ps of
                                    hold at FF for the whole layout
==================================  ============================================

``make bus-report`` passes on this run. Its last line reads ``PASS  bus plan:
every bus matched, every section computed, every kept stage at 0.0 ps or more
in setup at ss and 0.0 ps or more in hold at ff``. Its bad inputs fail as they
must, no_such_bus on the bus nets rule alone and hold_uncertainty, timed at
FF, on the hold rule alone.
