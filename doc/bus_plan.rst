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
route-20, the release 1.1 layout (flow of commit 370db9c, RTL of commit
d0a34e9). The report ran with ``make bus-report`` on the build of route-20
in a checkout of commit 99a9a1d with changes that were not yet committed, and
its header reads ``99a9a1d-dirty``. Commit 99a9a1d differs from 370db9c only
in the testbench, the run records and the sign-off configuration. The
report's ring write and ring line buses start at the write slot registers
(``u_ring.g_write_slot[N].beat``), as the bus report of commit 61174a3
defines them. The final stage of route-20 read +3.8 ps of setup at SS, +3.0
ps of hold at FF in the functional and shift modes, no router DRC marker and
94,435 um2 of design area. The sign-off run signoff-5, a clean clone of
e5ce830 that rebuilt the same final DEF, passed every group (``SIGNOFF
PASS``), and the bus report that followed it in the clone passed on the
same layout. Release 1.0's bus plan on run route-8 is in the tree
at commit df5702f, the release commit, and in its last form, with hold at FF,
at commit 46f10c0.

The table gives the run and the conditions of the report.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-20, flow of commit 370db9c, RTL of commit
                            d0a34e9 (release 1.1)
Database                    ``6_final.odb`` of the flow (routed, after the
                            timing ECO), with ``6_final.spef`` extracted from
                            its wires
Bus report                  ``make bus-report`` in checkout 99a9a1d with
                            uncommitted changes (``99a9a1d-dirty``)
Setup                       SS, 0.63 V, 100 C, slow cell libraries alone
Hold                        FF, fast cell libraries alone, in a session of its
                            own on the same database and SPEF
Clock                       Propagated, 769 ps, uncertainty 23 ps for setup and
                            8 ps for hold
Derates                     Cells and wires 0.95 early and 1.05 late, SRAM cells
                            0.90 and 1.10
Port budgets                From ``u_link.u_tx_hom.u_store.storage[4][59]`` at
                            SS and ``u_link.u_rx_data.head[231]`` at FF
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro pin is therefore an estimate, marked (e) in the tables. In run
route-20 these are the setup slacks of the column reads and of the farthest
way's read, the setup and hold slacks of the array's write data, set index
and enables and of the tag's write word and set index, and the setup slacks
of the tag read data and the victim choice. The stage setup slacks of the
compare tag and the tag error injection come from paths that start at tag
macros. The hold slack of the ring-stop request's lookup stage ends at the
set index of a tag macro. The bus path hold slacks of the farthest way's
read, the column reads, the tag read data and the victim choice start at
macros too.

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
-728.3 ps (eastbound) and -739.6 ps (westbound) in run route-20. On a placed
database the report states that the wires are not routed, gives wire
estimates from the pins' boxes and times on estimated parasitics, and all of
its figures are then estimates. Section 10 gives the report's check for long
paths that no named bus holds.

2. Summary
==========

The table lists the 39 buses of run route-20 with the worst stage slack of
each. Two of them are shorter than the quarter edge and stay in the table
because they are stages of the line read: the ring-stop read queue (101.8 um)
and the link data queue (21.4 um). The ring line to the line buffers, short
in release 1.0, runs 162.1 um in route-20 and is kept. Spacing gives the mean
and the longest segment.

==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Bus                         Bits    Length  Main layers     Repeaters  Per   Spacing       Stations  Setup SS    Hold FF
                                    (um)                               bit   (um)                    (ps)        (ps)
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========
Way 7 to column heads       512     271.5   M3 38%, M5 37%  1,247      2.4   39.3 / 96.0   None      53.5 (e)    70.1
Column 0 read               256     272.5   M5 43%, M3 26%  701        2.7   24.6 / 91.5   None      55.7 (e)    105.1
Column 1 read               256     272.7   M5 36%, M3 35%  562        2.2   25.7 / 89.6   None      53.9 (e)    70.1
Column 2 read               256     275.1   M5 40%, M3 29%  693        2.7   24.6 / 92.2   None      73.9 (e)    98.5
Column 3 read               256     275.0   M3 32%, M5 29%  685        2.7   24.9 / 96.0   None      53.5 (e)    128.4
Column heads to data-out    512     175.7   M6 23%, M4 22%  1,385      2.4   13.4 / 103.0  None      12.6        3.0
Ring-stop read data         256     455.1   M6 38%, M7 21%  2,023      7.4   25.4 / 134.6  2,048     11.5        31.4
Ring-stop read queue        257     101.8   M3 28%, M2 19%  129        0.4   3.9 / 81.5    None      11.5        31.4
Read data to link register  256     395.1   M6 36%, M7 20%  1,658      6.3   26.6 / 138.5  256       24.2        24.9
Read data to link queue     256     352.9   M6 38%, M7 21%  1,267      4.0   25.8 / 133.4  None      31.5        29.8
Link data queue             256     21.4    M3 56%, M2 40%  251        1.0   1.0 / 12.3    None      31.5        29.8
Link transmit flit          256     229.0   M3 22%, M5 21%  834        7.5   12.4 / 138.5  256       24.2        24.9
Ring eastbound              288     605.4   M6 71%, M4 11%  2,208      7.7   53.5 / 136.8  288       35.2        32.7
Ring westbound              288     598.6   M6 71%, M4 13%  3,191      11.1  40.9 / 136.0  288       11.7        21.4
Write data, lower half      256     300.1   M6 35%, M7 24%  1,918      3.7   56.7 / 254.5  None      95.9 (e)    24.1 (e)
Write data, upper half      256     303.8   M6 30%, M5 23%  2,016      3.5   58.8 / 284.1  None      72.7 (e)    16.7 (e)
Array set index             8       462.7   M6 54%, M7 18%  148        5.6   54.8 / 280.7  None      96.8 (e)    17.0 (e)
Write enables, strobes      48      466.2   M6 40%, M4 17%  183        10.3  17.2 / 189.1  None      71.2 (e)    34.8 (e)
Tag read data               768     177.6   M6 28%, M5 21%  134        0.2   17.1 / 151.8  None      14.4 (e)    27.6
Compare tag                 32      393.2   M6 23%, M3 22%  568        6.0   10.9 / 113.0  None      14.4 (e)    27.6
Tag error injection         64      326.1   M6 29%, M4 25%  260        2.5   12.5 / 149.3  None      17.6 (e)    27.6
Tag write word              64      454.5   M6 27%, M5 23%  4,451      8.6   13.6 / 129.2  None      44.0 (e)    26.3 (e)
Tag set index               8       464.6   M3 25%, M6 21%  731        12.5  9.3 / 98.4    None      13.8 (e)    24.2 (e)
Hit words to stage 3        64      274.3   M4 29%, M2 23%  425        6.3   16.0 / 124.9  None      36.2        27.6
Victim choice               36      201.3   M6 45%, M4 22%  172        8.3   18.7 / 151.8  None      19.6 (e)    52.4
Link receive flit           256     267.1   M5 42%, M3 23%  1,688      6.4   20.7 / 119.5  256       4.6         8.1
Home and snoop messages     81, 82  270.9   M3 29%, M2 20%  1,542      9.5   9.8 / 142.5   None      38.3        23.0
Ring-stop write data        256     484.0   M4 28%, M6 28%  3,547      9.0   26.8 / 133.9  1,536     29.3        8.2
Ring-stop request           80      610.6   M6 27%, M4 26%  646        12.3  15.1 / 107.2  288       12.0        24.2 (e)
Ring-stop responses         32      296.3   M4 22%, M3 21%  420        7.0   12.6 / 110.1  None      23.1        38.8
Link data to line buffers   256     166.8   M5 40%, M3 31%  309        1.2   24.1 / 95.3   None      100.1       43.3
Ring line to line buffers   512     162.1   M4 31%, M3 21%  559        1.1   22.9 / 119.1  None      100.1       43.3
Line buffers to fill queue  512     215.3   M3 51%, M2 19%  551        0.9   3.0 / 89.9    None      18.8        21.4
Line buffers to data flit   256     215.6   M3 48%, M2 20%  173        0.7   2.1 / 103.0   None      54.7        25.1
Fill queue to write data    512     402.6   M6 31%, M4 22%  2,164      4.2   23.2 / 170.3  None      29.3        45.5
Data flit to link queue     256     276.2   M5 31%, M3 21%  620        1.6   22.0 / 113.0  None      31.5        29.8
Read data to victim         256     411.1   M6 42%, M7 20%  1,330      5.1   36.8 / 133.4  None      147.8       79.6
Allocated line address      40      234.7   M3 32%, M5 30%  848        6.7   18.7 / 107.9  None      109.0       43.7
Line check bits             20      363.6   M6 25%, M5 22%  105        2.4   19.5 / 115.5  None      52.1        70.8
==========================  ======  ======  ==============  =========  ====  ============  ========  ==========  ==========

Every stage of every bus has a positive setup slack at SS and a positive hold
slack at FF. The least setup slack is 4.6 ps, on the port stage of the link
receive flit (``lnk_rx_flit`` to ``u_link.rx_flit``). The least hold slack is
3.0 ps, on the column heads to the data-out register
(``u_data_array.column_head_3[25]`` to ``u_data_array.read_data[281]``).
Next in setup come the read queue stage of the ring-stop read data (11.5 ps,
from the read handshake ``rs_rdata_ready``), the west stage of the ring
westbound (11.7 ps), the port stage of the ring-stop request (12.0 ps) and
the column heads to the data-out register (12.6 ps). Next in hold come the
port stages of the link receive flit (8.1 ps) and the ring-stop write data
(8.2 ps) and the upper half of the write data (16.7 ps (e)).

The flow's final timing report names the same two paths as the worst of the
layout, at +3.8 ps of setup and +3.0 ps of hold. On the link port path it
reads 0.8 ps less than the bus report. The port budgets of each timing
session count from a register of its own choice (section 1.1), and the
difference was not traced further.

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
247.1 and 426.6 um from the west edge. In run route-20 its climb to the column
heads measures 271.5 um, slightly less than the longest bit of each whole
column (272.5 to 275.1 um, section 3.2). The table gives every stage of the
read from way 7 to both ports in run route-20, with its stage slacks.

==============================================  ========  ==========  ==========
Stage                                           Run       Setup SS    Hold FF
                                                (um)      (ps)        (ps)
==============================================  ========  ==========  ==========
Way 7 macros to column heads 1 and 3            271.5     53.5 (e)    70.1
Column heads to data-out register               175.7     12.6        3.0
Data-out register to ring-stop read queue       467.0     11.5        31.4
Read queue store to head (short)                101.8     11.5        31.4
Read queue head to ``rs_rdata``                 31.6      141.1       44.3
Data-out register to link transmit register     373.2     24.2        24.9
Data-out register to link data queue            352.9     31.5        29.8
Link data queue store to head (short)           21.4      31.5        29.8
Link data queue to transmit register            207.0     24.2        24.9
Transmit register to ``lnk_tx_flit``            31.8      29.0        34.8
==============================================  ========  ==========  ==========

A bit from way 7 runs up to 271.5 + 175.7 + 455.1 = 902 um to the ring-stop
pins and up to 271.5 + 175.7 + 395.1 = 842 um to the link pins, over four
register stages each way. Several stage slacks are those of side inputs, such
as the read handshake ``rs_rdata_ready`` at the head of the read queue. The
bus path slacks of the sections below count the line's own paths.

3.1 Farthest way to the column heads
------------------------------------

The two halves of way 7 climb the way channels of columns 1 and 3 through all
three rows, ORed in each tile with the tile's other way, into column heads 1
and 3. The table gives the bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512, 256 per column
Macros                      ``u_data_array.u_way_7.u_lower.u_macro`` (column 1)
                            and ``u_upper.u_macro`` (column 3), south row
Length                      271.5 um
Layers                      M3 38%, M5 37%, M7 17%, M4 6%, M2 2%, M6 1% of
                            134,819 um
Route                       In the way channels of column 1 (x 232.0 to 247.1
                            um) and column 3 (x 411.4 to 426.6 um), M3 49,473
                            um, M5 44,086 um and M7 21,081 um. Over the macros
                            5,576 um, mostly M5 over the north row
Repeaters                   1,247, BUFx2 SL 758, BUFx2 L 205, BUFx3 SL 125, 159
                            others
Per bit                     2.4 (1 to 3)
Other cells                 1,536, the tiles' ORs and the way gating
Spacing (um)                39.3 / 96.0, 886 of 3,296 over
Longest net                 96.0 um
Setup SS (ps)               53.5 (e), bus path 53.5 (e)
Hold FF (ps)                70.1, bus path 303.1 (e)
==========================  ====================================================

The stage slack is way 7's own. Its worst setup path runs from
``u_data_array.u_way_7.u_upper.u_macro/rd_out[73]`` to
``u_data_array.column_head_3[73]``, and column 3 shares it. The worst hold
path starts at the read select of way 11
(``u_data_array.u_way_11.lower_select``). Each tile's OR re-drives the bit in
its channel, so up a column the drive points stand about one tile height,
84.5 um, apart. 886 of the bus's 3,296 segments (27%) are therefore longer
than the 81.62 um planned for the through buses.

3.2 Column reads
----------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers, with one OR per bit in every tile's channel. The table
gives the four columns in run route-20. No column has a station.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Channel x (um)              149.3 to     232.0 to     328.7 to     411.4 to
                            164.4        247.1        343.9        426.6
Length (um)                 272.5        272.7        275.1        275.0
M5 share                    43%          36%          40%          29%
M3 share                    26%          35%          29%          32%
M4 share                    15%          14%          13%          14%
M7 share                    8%           10%          13%          20%
Wire (um)                   82,682       77,772       74,867       75,769
Repeaters                   701          562          693          685
BUFx2 share                 77%          97%          98%          61%
Per bit                     2.7 (1 to    2.2 (2 to    2.7 (1 to    2.7 (1 to
                            4)           3)           3)           3)
Other cells                 768          768          768          768
Spacing (um)                24.6 / 91.5  25.7 / 89.6  24.6 / 92.2  24.9 / 96.0
Over 81.62 um               369 of       371 of       467 of       515 of
                            3,005        2,866        2,997        2,991
Setup SS (ps)               55.7 (e)     53.9 (e)     73.9 (e)     53.5 (e)
Hold FF (ps)                105.1        70.1         98.5         128.4
Hold, bus path              208.7 (e)    202.5 (e)    208.0 (e)    211.5 (e)
==========================  ===========  ===========  ===========  ===========

The columns run mostly on M5 and M3, where section 8.5 of the specification
plans M5 and M7. Columns 2 and 3 keep more than 95% of their wire in their
way channels and column 1 keeps 89%. Column 0 keeps 75% there and has 17,704
um (21%) over the macros of the middle and north rows. The worst hold paths of the columns start at the ways' read
select registers, and their own paths from the macros hold 202.5 ps or more.

3.3 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register ORs the heads of its own two columns and
sits between them, and the half-line syndromes (``u_data_out.lower_syndrome``
and ``upper_syndrome``) are computed from the same sums. The table gives the
bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      175.7 um
Layers                      M6 23%, M4 22%, M3 16%, M2 16%, M5 14%, M7 9% of
                            86,315 um
Route                       81% outside the macro rows. 9,036 um over the
                            macros (8,480 um over the north row of the field
                            and 512 um over the tag row) and 6,989 um in the
                            rows' channels
Repeaters                   1,385, BUFx2 R 366, INVx1 R 345, BUFx4 R 149, 525
                            others
Per bit                     2.4 (0 to 6)
Other cells                 1,550
Spacing (um)                13.4 / 103.0, 38 of 5,825 over
Longest net                 182.4 um
Setup SS (ps)               12.6
Hold FF (ps)                3.0
==========================  ====================================================

The worst setup path runs from ``u_data_array.column_head_0[42]`` to the
syndrome register ``u_data_out.lower_syndrome[4]``. The worst hold path, from
``u_data_array.column_head_3[25]`` to ``u_data_array.read_data[281]``, is
also the worst hold path of the whole layout in the flow's final report.

3.4 To the ring-stop port
-------------------------

The corrected half goes from the data-out register in the north band to the
read queue under the ring-stop pins on the west edge (``u_ring.u_read_data``,
257 bits with the first-beat flag), whose head register drives ``rs_rdata``. A
beat that finds the head occupied waits in the queue's store. The table gives
the read data bus and the queue's own stage in run route-20.

==========================  ==========================  ==========================
Item                        Ring-stop read data         Read queue store to head
==========================  ==========================  ==========================
Bits                        256                         257
Station                     ``u_ring.u_read_data``,     None
                            2,048 registers in (17.9,
                            168.4) to (48.4, 314.2) um
Length (um)                 455.1, queue stage 467.0,   101.8, short
                            port stage 31.6
Layers                      M6 38%, M7 21%, M4 19%, M5  M3 28%, M2 19%, M4 18%, M7
                            9%, M2 7%, M3 6%            17%, M5 15%, M6 3%
Wire (um)                   169,193                     18,412
Route                       83% outside the macro       All outside the macro rows
                            rows, 19,749 um over the
                            north row's macros
Repeaters                   2,023 (1,511 queue, 512     129
                            port)
Queue stage cells           BUFx3 SL 340, INVx4 SL      INVx1 L 43, INVx1 R 25, 61
                            214, 957 others             others
Port stage cells            BUFx2 R 256, INVx1 R 251,
                            5 others
Per bit                     5.4 (2 to 11) queue, 2.0    0.4 (0 to 3)
                            port
Other cells                 3,406                       1,279
Spacing (um)                Queue 27.2 / 134.6, 387 of  3.9 / 81.5, 0 of 4,208
                            7,340 over. Port 8.9 /      over
                            26.3
Longest net (um)            134.6                       191.9
Setup SS (ps)               Queue 11.5, bus path 20.1.  11.5, bus path 354.1
                            Port 141.1
Hold FF (ps)                Queue 31.4, bus path        31.4
                            153.0. Port 44.3
==========================  ==========================  ==========================

The report gives the queue stage a longer run (467.0 um) than the whole bus
(455.1 um), and the cause was not traced. The worst setup path of the queue stage and of the
store-to-head stage is the same, from the port ``rs_rdata_ready`` to
``u_ring.u_read_data.head[202]``. Their worst hold path is also shared, from
the store register ``u_ring.u_read_data.u_store.storage[2][14]`` to
``u_ring.u_read_data.head[14]``.

3.5 To the link port
--------------------

The corrected half goes from the data-out register to the link's transmit
register ``u_link.lnk_tx_flit`` under the link pins, straight when the link's
data queue is empty and the flit is sent at once, and otherwise into the
queue's head or store. The transmit register also takes the heads of the home
and snoop queues, and the link transmit flit bus covers all three. The table
gives the four buses in run route-20.

==================  ==============  ==============  ==============  ==============
Item                Straight to     To the data     Queue store     Queues to
                    the register    queue           to head         the register
==================  ==============  ==============  ==============  ==============
Bus                 read_bypass     read_flit       link_queue      link_tx
Bits                256             256             256             256
Length (um)         395.1           352.9           21.4, short     229.0
Runs (um)           373.2 and 31.8  352.9           21.4            207.0 and 31.8
                    port                                            port
Layers              M6 36%, M7      M6 38%, M7      M3 56%, M2 40%  M3 22%, M5
                    20%, M4 17%     21%, M4 18%                     21%, M6 20%
Wire (um)           144,138         127,060         4,646           33,998
Repeaters           1,094 and 564   1,267           251             270 and 564
                    port                                            port
Main cells          BUFx3 SL 192,   BUFx3 SL 194,   INVx1 L 122,    INVx1 R 31,
                    BUFx6f SL 145,  INVx1 L 153,    INVx1 SL 69,    INVx1 SL 30,
                    757 others      920 others      60 others       209 others
Per bit             4.1 and 2.2     4.0 (1 to 11)   1.0 (0 to 3)    5.3 and 2.2
Other cells         1,718           2,762           785             719
Spacing (um)        30.8 / 138.5    25.8 / 133.4    1.0 / 12.3      13.6 / 138.5
Over 81.62 um       252 of 3,585    243 of 6,143    0               23 of 3,094
Setup SS (ps)       24.2            31.5            31.5            24.2
Bus path            40.8            33.1            371.6           78.7
Hold FF (ps)        24.9            29.8            29.8            24.9
Bus path            131.5           112.0           29.8            24.9
Port stage (ps)     Setup 29.0,                                     Setup 29.0,
                    hold 34.8                                       hold 34.8
==================  ==============  ==============  ==============  ==============

The transmit register ``u_link.lnk_tx_flit`` is the station of both
``read_bypass`` and ``link_tx``, 256 registers in (80.2, 320.9) to (150.9,
326.0) um, and both share its port stage. The worst setup path into the
register starts at a side input, the tracker register
``u_tracker.hom_choice[2]``. The worst hold path into it comes from the head
of the link's data queue (``u_link.u_tx_drs.head[83]``).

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
the way in and again on the way out. In run route-20 the buses therefore
measure 605.4 um (eastbound) and 598.6 um (westbound) against the 478.17 um
long edge.

4.1 Route over the macro field
------------------------------

Both buses cross the field on M6 over the middle row of macros (y 86.7 to
170.7 um), as planned. The table splits the routed wire of each bus by the
parts of the field that it crosses in run route-20.

================================  ======================  ======================
Part of the field                 Eastbound (um)          Westbound (um)
================================  ======================  ======================
Middle row, over the macros       M6 69,460, M7 6,865,    M6 64,203, M7 4,156,
                                  M5 654                  M5 1,326
Middle row, way channels          M6 11,773, M4 4,481,    M6 10,182, M4 4,781,
                                  M7 3,961, M5 2,805      M5 1,922, M7 1,877
Middle row, station channel       M6 2,506, M5 1,483, M4  M6 1,998, M4 1,718, M5
                                  1,356, M7 1,216         1,679, M3 1,148
North row (y 171.3 to 255.3)      M6 4,981, M7 1,428      M6 5,790, M7 786
South row (y 2.2 to 86.2)         M6 2,538, M7 512        M6 6,131, M4 504
Outside the macro rows            M6 24,660, M4 11,755,   M6 26,310, M4 13,817,
                                  M2 3,723                M7 3,591
All wire                          162,916                 161,998
================================  ======================  ======================

Over the middle row's macros lie 69,460 um of the eastbound bus's M6 (60% of
it) and 64,203 um of the westbound bus's (56%), and 11,773 and 10,182 um more
cross the six way channels and column gaps of that row on M6. The short jogs
to the repeaters in those channels take M4, M5 and M7. In the station channel
each bus has about 7,700 um of wire on all six layers, M6 the most, where it
reaches its station registers. About 4% of each bus's wire strays over the
north row, and 2% (eastbound) and 5% (westbound) over the south row. The rest,
27% of the eastbound and 30% of the westbound wire, lies outside the rows,
where the buses also use M4.

4.2 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in (282.0,
                            86.8) to (293.3, 170.5) um
Length                      605.4 um, west stage 357.3 um, east stage 256.2 um
Layers                      M6 71%, M4 11%, M7 9%, M5 4%, M2 3%, M3 1% of
                            162,916 um
Repeaters                   2,208 (1,239 west, 969 east), 17 other cells
West stage cells            INVx2 SL 479, BUFx2 SL 266, INVx3 SL 139, BUFx3 SL
                            113, 242 others
East stage cells            BUFx2 SL 422, INVx2 SL 228, INVx3 SL 64, BUFx2 L
                            56, 199 others
Per bit                     7.7, west 4.3 (2 to 7), east 3.4 (2 to 7)
Spacing (um)                West 57.7 / 136.8, 357 of 1,538 over. East 48.4 /
                            134.7, 215 of 1,263 over
Longest net                 136.8 um
Setup SS (ps)               West 41.4, east 35.2
Hold FF (ps)                West 32.7, east 88.0
==========================  ====================================================

The worst setup path of the west stage runs from ``ring_e_in[162]`` to its
station register, and that of the east stage from station register
``u_station.ring_e_out[133]`` to ``ring_e_out[133]``. The longest segment of
the bus, 136.8 um, runs in the west stage from ``rebuffer21089`` to
``rebuffer36157``.

4.3 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-20. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in (282.6,
                            86.8) to (293.9, 170.5) um
Length                      598.6 um, east stage 256.2 um, west stage 345.7 um
Layers                      M6 71%, M4 13%, M7 7%, M5 5%, M3 2%, M2 2% of
                            161,998 um
Repeaters                   3,191 (1,462 east, 1,729 west), 9 other cells
East stage cells            BUFx2 R 696, INVx2 L 213, INVx2 SL 149, BUFx2 L
                            121, 283 others
West stage cells            BUFx6f SL 420, INVx3 SL 286, INVx1 SL 286, INVx2 SL
                            234, 503 others
Per bit                     11.1, east 5.1 (2 to 7), west 6.0 (4 to 12)
Spacing (um)                East 36.5 / 136.0, 258 of 1,759 over. West 44.7 /
                            133.9, 296 of 2,017 over
Longest net                 136.0 um
Setup SS (ps)               East 41.4, west 11.7
Hold FF (ps)                East 21.4, west 105.9
==========================  ====================================================

The west stage holds the least setup slack of both ring buses. Its worst path
runs from the station register of bit 215 (``u_station.ring_w_out[215]``) to
the pin ``ring_w_out[215]``. The east stage holds their least hold slack, from
``ring_w_in[41]`` to its station register.

The specification plans repeaters at most 81.62 um apart. In run route-20, 572
of the eastbound bus's 2,801 segments and 554 of the westbound bus's 3,776 are
longer, and the mean segment is 53.5 um (eastbound) and 40.9 um (westbound).
Every stage still meets setup and hold.

5. Data array buses
===================

5.1 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0 to
255 and 256 to 511) sits above its two columns and drives the write data pins
of twelve macros, 3,072 pins a half. The table gives both halves in run
route-20.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 300.1                       303.8
Layers                      M6 35%, M7 24%, M5 22%, M4  M6 30%, M5 23%, M7 23%, M4
                            9%, M3 7%, M2 3%            10%, M3 10%, M2 4%
Wire (um)                   170,648                     150,782
Repeaters                   1,918, BUFx2 R 347, INVx1   2,016, BUFx2 R 546, BUFx4
                            R 160, 1,411 others         R 216, 1,254 others
Per bit                     3.7 (1 to 8)                3.5 (1 to 10)
Other cells                 20                          3
Spacing (um)                56.7 / 254.5, 1,561 of      58.8 / 284.1, 1,581 of
                            5,010 over                  5,091 over
Longest net (um)            254.5                       284.1
Setup SS (ps)               95.9 (e)                    72.7 (e)
Hold FF (ps)                24.1 (e)                    16.7 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 254.5 um (lower) and 284.1 um
(upper) from its driver, against the 253 um height of the field, and so do the
longest segments. The stage meets setup by 72 ps or more, and its hold slacks
at the macros' write data pins are 24.1 ps (e) and 16.7 ps (e).

5.2 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register (``u_lookup.stage2``).
The write enable and access strobe of each macro are decoded from 21 groups of
registers. The scan enable also reaches the strobes, but it is held low in the
functional mode and is left out. The table gives both buses in run route-20.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 462.7                       466.2
Layers                      M6 54%, M7 18%, M5 10%, M4  M6 40%, M4 17%, M7 13%, M3
                            10%, M3 5%, M2 3%           11%, M5 11%, M2 7%
Wire (um)                   10,749                      11,001
Repeaters                   148, BUFx2 R 24, INVx2 SL   183, BUFx3 SL 34, BUFx6f
                            15, 109 others              SL 29, 120 others
Per bit                     5.6 (2 to 9)                10.3 (7 to 14)
Other cells                 1                           121
Spacing (um)                54.8 / 280.7, 100 of 341    17.2 / 189.1, 34 of 668
                            over                        over
Longest net (um)            280.7                       189.1
Setup SS (ps)               96.8 (e)                    71.2 (e)
Hold FF (ps)                17.0 (e)                    34.8 (e)
==========================  ==========================  ==========================

6. Tag row buses
================

6.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the lookup's
A2 word registers (``u_lookup.word``, 768 bits) and, through the check and
compare logic, to the syndrome, hit and error flag registers beside them. The
table gives the bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      177.6 um
Layers                      M6 28%, M5 21%, M4 20%, M3 17%, M2 9%, M7 5% of
                            49,490 um
Repeaters                   134, INVx1 R 56, INVx1 L 41, INVx1 SL 10, 27 others
Per bit                     0.2 (0 to 4)
Other cells                 3,026
Spacing (um)                17.1 / 151.8, 338 of 6,069 over
Longest net                 151.8 um
Setup SS (ps)               14.4 (e)
Hold FF (ps)                27.6, bus path 201.3 (e)
==========================  ====================================================

The worst setup path runs from the read data of tag macro 10
(``u_lookup.u_tag_10.u_macro``) to an error flag (``u_lookup.erroneous[10]``).
The worst hold path ends at a word register from the lookup's rewrite word
(``u_lookup.rewrite_word[3][47]`` to ``u_lookup.word[3][47]``).

6.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread along
the tag row to the check and compare logic of all twelve ways. They end at the
same registers as the tag read data. The table gives both buses in run
route-20.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Bits                        32                          64
Length (um)                 393.2                       326.1
Layers                      M6 23%, M3 22%, M4 20%, M2  M6 29%, M4 25%, M2 18%, M3
                            14%, M7 12%, M5 9%          17%, M5 9%, M7 3%
Wire (um)                   34,743                      19,995
Repeaters                   568, INVx1 R 66, INVx1 L    260, BUFx2 L 32, INVx1 R
                            64, 438 others              29, 199 others
Per bit                     6.0 (3 to 11)               2.5 (0 to 8)
Other cells                 3,222                       2,024
Spacing (um)                10.9 / 113.0, 111 of 7,384  12.5 / 149.3, 81 of 3,539
                            over                        over
Longest net (um)            113.0                       207.1
Setup SS (ps)               14.4 (e), bus path 35.5     17.6 (e), bus path 80.5
Hold FF (ps)                27.6, bus path 36.4         27.6, bus path 59.9
==========================  ==========================  ==========================

The compare tag's stage slacks are those of the tag read data's worst paths.
The worst setup path of the error injection starts at tag macro 3
(``u_lookup.u_tag_3.u_macro``) and ends at ``u_lookup.hit_way[3]``, and its
worst hold path is that of the tag read data. The buses' own paths start at
registers and are not estimates.

6.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins are
driven from (4 groups of source registers for the write word, 56 for the set
index). The table gives both buses in run route-20.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Bits                        64, to 12 macros            8, to 12 macros
Length (um)                 454.5                       464.6
Layers                      M6 27%, M5 23%, M4 16%, M3  M3 25%, M6 21%, M2 16%, M5
                            16%, M2 12%, M7 5%          14%, M7 12%, M4 11%
Wire (um)                   78,919                      21,316
Repeaters                   4,451, BUFx2 R 2,208,       731, INVx1 SL 188, INVx2
                            BUFx4 R 1,116, 1,127        SL 123, 420 others
                            others
Per bit                     8.6 (6 to 15)               12.5 (10 to 15)
Other cells                 868                         714
Spacing (um)                13.6 / 129.2, 203 of 7,836  9.3 / 98.4, 2 of 3,352
                            over                        over
Longest net (um)            148.7                       192.2
Setup SS (ps)               44.0 (e)                    13.8 (e)
Hold FF (ps)                26.3 (e)                    24.2 (e)
==========================  ==========================  ==========================

6.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The victim
way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag macros
and the replacement macro. The table gives both buses in run route-20.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 274.3                       201.3
Layers                      M4 29%, M2 23%, M6 20%, M3  M6 45%, M4 22%, M5 11%, M3
                            15%, M5 8%, M7 4%           9%, M7 7%, M2 6%
Wire (um)                   47,357                      8,280
Repeaters                   425, BUFx2 R 67, INVx1 R    172, INVx1 R 42, INVx1 SL
                            48, 310 others              41, 89 others
Per bit                     6.3 (2 to 12)               8.3 (8 to 9)
Other cells                 919                         237
Spacing (um)                16.0 / 124.9, 86 of 4,122   18.7 / 151.8, 65 of 962
                            over                        over
Longest net (um)            124.9                       151.8
Setup SS (ps)               36.2, bus path 75.7         19.6 (e)
Hold FF (ps)                27.6, bus path 35.3         52.4, bus path 232.3 (e)
==========================  ==========================  ==========================

7. Link buses
=============

The link's transmit flit is part of the line read and is given in section 3.5.

7.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port register
``u_link.rx_flit`` under its pins, and goes on to the receive queues of data,
snoops and completions. The table gives the bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (9.9, 320.9)
                            to (76.5, 340.6) um
Length                      267.1 um, port stage 29.9 um, queue stage 251.9 um
Layers                      M5 42%, M3 23%, M4 13%, M7 11%, M2 6%, M6 5% of
                            45,692 um
Repeaters                   1,688 (1,051 port, 637 queue), 1,836 other cells
Port stage cells            BUFx2 R 496, BUFx4 R 468, 87 others
Queue stage cells           INVx1 R 193, INVx2 R 140, 304 others
Per bit                     6.4, port 4.1 (3 to 6), queue 2.3 (0 to 8)
Spacing (um)                Port 7.8 / 43.5. Queue 24.6 / 119.5, 190 of 4,352
                            over
Longest net                 133.4 um
Setup SS (ps)               Port 4.6, queue 30.7, bus path 165.3
Hold FF (ps)                Port 8.1, queue 31.1, bus path 39.9
==========================  ====================================================

The port stage holds the least setup slack of all buses and the second least
hold slack. Its worst setup path runs from ``lnk_rx_flit[246]`` to
``u_link.rx_flit[246]``, which the flow's final report also names as the
layout's worst at +3.8 ps, and its worst hold path from ``lnk_rx_flit[33]`` to
``u_link.rx_flit[33]``. The stage runs only 29.9 um, yet each bit passes 3 to
6 repeaters, because the registers behind the link inputs also carry the
input ports' hold margin.

7.2 Home and snoop messages
---------------------------

Home and snoop messages, formed from 55 groups of sources, are written into
the link's transmit queues (``u_link.u_tx_hom`` with 81-bit entries and
``u_link.u_tx_snoop`` with 82-bit entries). The table gives the bus in run
route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      270.9 um
Layers                      M3 29%, M2 20%, M4 15%, M7 13%, M5 12%, M6 11% of
                            62,353 um
Repeaters                   1,542, INVx1 R 474, INVx1 L 265, INVx2 SL 136, 667
                            others
Per bit                     9.5 (7 to 13)
Other cells                 2,581
Spacing (um)                9.8 / 142.5, 38 of 14,312 over
Longest net                 192.2 um
Setup SS (ps)               38.3
Hold FF (ps)                23.0
==========================  ====================================================

8. Ring-stop buses
==================

The ring-stop read data is part of the line read and is given in section 3.4.

8.1 Ring-stop write data
------------------------

Write data enters on the west edge into the six write-beat slots and goes from
there to the write-data register of the array, whose upper half stands above
the east columns. In the release 1.1 RTL each slot is a register of its own
behind its own clock gate (``u_ring.g_write_slot[N].beat``). The table gives
the bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.g_write_slot[N].beat``, 1,536 registers in
                            (2.7, 183.7) to (21.2, 255.8) um
Length                      484.0 um, port stage 30.0 um, array stage 457.9 um
Layers                      M4 28%, M6 28%, M5 13%, M7 12%, M3 10%, M2 8% of
                            232,256 um
Repeaters                   3,547 (1,324 port, 2,223 array), 1,088 other cells
Port stage cells            BUFx2 R 890, BUFx4 R 434
Array stage cells           INVx2 SL 295, INVx1 L 250, 1,678 others
Per bit                     9.0, port 4.7 (3 to 8), array 4.3 (1 to 11)
Spacing (um)                Port 9.9 / 38.6, 0 of 2,860 over. Array 36.5 /
                            133.9, 487 of 4,936 over
Longest net                 133.9 um
Setup SS (ps)               Port 80.3. Array 29.3, bus path 46.4
Hold FF (ps)                Port 8.2. Array 45.5, bus path 77.9
==========================  ====================================================

The port stage's worst hold path runs from ``rs_wdata[99]`` to
``u_ring.g_write_slot[5].beat[99]``. The array stage's worst setup path starts
at a side input (``u_lookup.stage1[104]``), and its worst hold path comes from
the fill queue (``u_tracker.u_fill_queue.g_slot[2].lower_half[238]``).

8.2 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives the
bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in (100.9,
                            133.8) to (154.1, 255.5) um
Length                      610.6 um, port stage 228.2 um, lookup stage 452.7 um
Layers                      M6 27%, M4 26%, M5 15%, M3 14%, M2 10%, M7 8% of
                            23,924 um
Repeaters                   646 (230 port, 416 lookup), 836 other cells
Port stage cells            BUFx2 L 43, BUFx2 R 33, 154 others
Lookup stage cells          INVx1 SL 90, INVx1 R 77, 249 others
Per bit                     12.3, port 3.1 (2 to 4), lookup 9.2 (3 to 12)
Spacing (um)                Port 25.7 / 107.2, 51 of 845 over. Lookup 10.5 /
                            90.1, 24 of 1,932 over
Longest net                 107.2 um
Setup SS (ps)               Port 12.0, bus path 80.9. Lookup 12.9, bus path
                            51.8
Hold FF (ps)                Port 27.7. Lookup 24.2 (e), bus path 28.1
==========================  ====================================================

The worst setup path of the port stage starts at a side input
(``u_tracker.reader_active`` to ``u_ring.u_request.head[14]``), and that of the
lookup stage at the arbiter (``u_lookup.u_arbiter.later_hom[3]`` to
``u_lookup.stage1[80]``). The worst hold path of the lookup stage ends at the
set index of tag macro 2 (``u_lookup.u_tag_2.u_macro``), so that slack is an
estimate.

8.3 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into the
response queue (``u_ring.u_response``) under the ring-stop pins. The table
gives the bus in run route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      296.3 um
Layers                      M4 22%, M3 21%, M5 21%, M6 13%, M2 12%, M7 12% of
                            14,544 um
Repeaters                   420, INVx1 R 178, INVx2 SL 47, INVx1 SL 45, 150
                            others
Per bit                     7.0 (6 to 8)
Other cells                 352
Spacing (um)                12.6 / 110.1, 78 of 2,193 over
Longest net                 212.6 um
Setup SS (ps)               23.1
Hold FF (ps)                38.8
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
(``u_link.u_rx_data``) or from the ring stop's write slots
(``u_ring.g_write_slot[N].beat``). The table gives both buses in run route-20.
The ring line runs 162.1 um in this run, longer than the quarter edge.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 166.8                       162.1
Layers                      M5 40%, M3 31%, M4 15%, M2  M4 31%, M3 21%, M5 20%, M6
                            9%, M7 4%, M6 1%            14%, M2 9%, M7 5%
Wire (um)                   29,871                      84,229
Repeaters                   309, INVx1 L 75, INVx1 SL   559, INVx1 L 178, INVx2
                            64, 170 others              SL 81, 300 others
Per bit                     1.2 (0 to 4)                1.1 (0 to 5)
Other cells                 513                         1,029
Spacing (um)                24.1 / 95.3, 19 of 5,645    22.9 / 119.1, 61 of 7,435
                            over                        over
Longest net (um)            95.3                        128.5
Setup SS (ps)               100.1, bus path 285.5       100.1, bus path 188.3
Hold FF (ps)                43.3, bus path 45.8         43.3, bus path 70.7
==========================  ==========================  ==========================

9.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half a
line at a time for the tracker's data flit register (``u_tracker.drs_flit``).
Both pass the entries' multiplexer. The table gives both buses in run
route-20.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 215.3                       215.6
Layers                      M3 51%, M2 19%, M5 11%, M4  M3 48%, M2 20%, M4 12%, M5
                            10%, M6 6%, M7 3%           11%, M6 7%, M7 3%
Wire (um)                   44,514                      41,002
Repeaters                   551, BUFx2 R 351, BUFx4 R   173, BUFx2 R 81, BUFx2 L
                            70, 130 others              15, 77 others
Per bit                     0.9 (0 to 6)                0.7 (0 to 3)
Other cells                 3,368                       2,345
Spacing (um)                3.0 / 89.9, 8 of 16,171     2.1 / 103.0, 25 of 10,195
                            over                        over
Longest net (um)            124.8                       124.8
Setup SS (ps)               18.8, bus path 193.8        54.7, bus path 205.7
Hold FF (ps)                21.4, bus path 22.8         25.1, bus path 25.8
==========================  ==========================  ==========================

9.3 Fill data and the tracker's data flit
-----------------------------------------

The fill queue sends its line to the write-data register of the array, beside
the ring-stop write data. The tracker's data flit goes to the link's data
queue, which also takes the read data of section 3.5. The table gives both
buses in run route-20.

==========================  ==========================  ==========================
Item                        Fill data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 402.6                       276.2
Layers                      M6 31%, M4 22%, M7 15%, M5  M5 31%, M3 21%, M7 20%, M4
                            13%, M3 11%, M2 8%          15%, M2 7%, M6 7%
Wire (um)                   165,948                     37,642
Repeaters                   2,164, INVx1 L 258, INVx2   620, INVx1 R 187, INVx1 L
                            SL 257, 1,649 others        153, 280 others
Per bit                     4.2 (0 to 10)               1.6 (0 to 6)
Other cells                 1,061                       1,902
Spacing (um)                23.2 / 170.3, 431 of 5,785  22.0 / 113.0, 50 of 4,267
                            over                        over
Longest net (um)            170.3                       132.1
Setup SS (ps)               29.3, bus path 144.9        31.5, bus path 113.5
Hold FF (ps)                45.5                        29.8, bus path 43.5
==========================  ==========================  ==========================

9.4 Victim data
---------------

A modified victim's line is read through the data-out path into the tracker's
victim register (``u_tracker.victim_data``). The table gives the bus in run
route-20.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      411.1 um
Layers                      M6 42%, M7 20%, M4 18%, M5 8%, M2 7%, M3 5% of
                            125,933 um
Repeaters                   1,330, INVx1 R 194, BUFx3 SL 187, BUFx6f SL 168,
                            781 others
Per bit                     5.1 (1 to 11)
Other cells                 853
Spacing (um)                36.8 / 133.4, 327 of 2,811 over
Longest net                 134.6 um
Setup SS (ps)               147.8, bus path 150.7
Hold FF (ps)                79.6, bus path 90.5
==========================  ====================================================

9.5 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``). The release 1.1 lookup forms the 20
check bits of the ring line at the head from its eight quarter-sum registers
(``u_lookup.quarter_sum``), so the check bit bus starts at those registers. It
ends at the lookup's stage 3 register and at the check bits of the line
buffers (such as ``u_tracker.g_entry[0].u_entry.lower_check``), among other
registers of the lookup. The table gives both buses in run route-20.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 234.7                       363.6
Layers                      M3 32%, M5 30%, M2 15%, M6  M6 25%, M5 22%, M4 18%, M7
                            10%, M4 8%, M7 5%           18%, M3 9%, M2 7%
Wire (um)                   31,582                      8,940
Repeaters                   848, INVx1 R 316, INVx1 L   105, INVx1 L 14, INVx1 R
                            154, 378 others             12, 79 others
Per bit                     6.7 (4 to 9)                2.4 (0 to 8)
Other cells                 711                         93
Spacing (um)                18.7 / 107.9, 43 of 4,393   19.5 / 115.5, 17 of 445
                            over                        over
Longest net (um)            107.9                       115.5
Setup SS (ps)               109.0                       52.1, bus path 65.4
Hold FF (ps)                43.7                        70.8, bus path 82.9
==========================  ==========================  ==========================

10. Other long paths
====================

The report also checks that the named buses leave no long path out. It follows
every other wire from a cell output through its repeaters to the next cells,
and walks every other register and macro data pin back to the registers that
start its stage. The table gives the wires longer than the quarter edge that
remain in run route-20, grouped by their source. Apart from the outputs of
logic cells, no group has more than 37 wires.

====================================  =====  ============
Source                                Wires  Longest (um)
====================================  =====  ============
Logic cells                           116    261.0
``u_lookup.stage2``                   37     248.9
``u_lookup.stage3``                   19     140.6
Tracker picks (upper and lower)       18     184.8
Data way read selects, 9 of 24        9      132.9
``u_tracker.victim_data``             7      201.8
``u_lookup.inject_syndrome``          7      157.7
``u_lookup.issue_locked``             6      130.7
Unit resets (``u_reset.unit_rst_n``)  2      275.4
Scan enable (``scan_en``)             1      538.6
Other registers                       19     216.3
====================================  =====  ============

The stages longer than the quarter edge that remain end at control and state
registers and at fields of the lookup and the tracker. The table gives the
groups of 32 pins or more with the farthest start of each. The report lists
no pin under its heading of logic cones over 3,000 nets, so every pin was
measured.

==================================================  ====  ============  ==================================================
End                                                 Pins  Longest (um)  Farthest start
==================================================  ====  ============  ==================================================
``u_lookup.hold_header``                            162   409.9         ``u_lookup.erroneous``
``u_lookup.place_line``                             80    413.4         ``u_lookup.erroneous``
``u_data_out.inject_mask``                          65    175.1         ``u_ring.u_config.inject_bit``
``u_ring.u_config.error_count``                     64    340.7         ``u_lookup.correctable``
``u_tracker.g_entry.u_entry.g_miss.late_tid``       64    217.5         ``u_lookup.stage1``
``u_tracker.g_entry.u_entry.ring_id``               64    213.2         ``u_lookup.allocate_miss_entry``
``u_tracker.u_fill_queue.head_tag_word``            52    333.1         ``u_lookup.hit_way``
``u_lookup.stage1``                                 48    298.3         ``u_lookup.hit_way``
``u_lookup.inject_word``                            42    210.2         ``u_ring.u_config.inject_bit``
``u_tracker.u_fill_queue.head_line``                40    376.7         ``u_lookup.hit_way``
``u_tracker.writer_line``                           40    285.1         ``u_lookup.u_arbiter.later_drs``
``u_lookup.u_repl.u_macro``                         36    485.1         ``scan_en``
``u_tracker.g_entry.u_entry.way``                   32    136.9         ``u_lookup.allocate_writeback_entry``
``u_tracker.update_line``                           32    163.6         ``u_tracker.g_entry.u_entry.g_miss.update_seen``
187 other groups, under 32 pins each                677   775.9
==================================================  ====  ============  ==================================================

The longest of the other groups, 775.9 um, ends at tag macro 11
(``u_lookup.u_tag_11.u_macro``) and starts at the scan enable, which is held
low in the functional mode.

11. Open items
==============

In run route-20 every stage of every bus meets setup at SS and hold at FF. The
table lists what the report does not check and what stays open on the buses.

==================================  ============================================
Item                                State
==================================  ============================================
Other corners and the shift mode    Setup is reported at SS and hold at FF, in
                                    the functional mode only. The shift mode's
                                    hold is measured only for the whole layout
                                    by the flow (+3.0 ps)
Port stages                         Their slacks count from the register that
                                    each session chooses for the port budgets,
                                    and sign-off and the flow can choose another
                                    (the link receive port reads 4.6 ps here
                                    and 3.8 ps in the flow's final report)
Slacks at the macros                Estimates, because the SRAM timing views are
                                    typical only
Repeater spacing                    1,126 segments of the ring buses are longer
                                    than the planned 81.62 um, the longest 136.8
                                    um
Spacing along the route             Measured pin to pin, so a detour of the
                                    routed wire between two repeaters is not
                                    counted
Checkout of the report              Run in a checkout with uncommitted changes
                                    (``99a9a1d-dirty``). The report also passed
                                    in the clean clone of signoff-5, whose only
                                    change is the sign-off table that the run
                                    records (``e5ce830-dirty``)
Sign-off of the layout              signoff-5 passed on a clean clone
==================================  ============================================

``make bus-report`` passes on this run. Its last line reads ``PASS  bus plan:
every bus matched, every section computed, every kept stage at 0.0 ps or more
in setup at ss and 0.0 ps or more in hold at ff``. Its bad inputs fail as they
must, no_such_bus on the bus nets rule alone and hold_uncertainty, timed at
FF, on the hold rule alone.
