..
   ============================================================================
   bus_plan.rst  Long buses of adamite_ca and their routed figures
   ============================================================================

=====================
Adamite-CA bus plan
=====================

1. Design
=========

The data macros fill the south-east of ``adamite_ca``, the tag row lies
along the north edge, the ring stop and both ends of the westbound and
eastbound through buses sit on the west and east edges, and the link sits on
the north edge. Twenty-eight buses therefore run farther than a quarter of
the long edge, 477.36 / 4 = 119.3 um. This document gives for each of them
its layers, repeaters, stations and worst routed stage slack. Their
placement is specified in the Adamite-CA specification, sections 8.2 to
8.5.

Every figure comes from the bus report (``make bus-report``) on one routed
database, the run that the table names. The flow was run a second time
from a clean checkout of the same commit, and the report on that database
was the same in every figure.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Commit                      9a2b214
Database                    ``6_final.odb`` of the flow (routed and filled),
                            with ``6_final.spef`` extracted from its wires
Bus report                  Commit d417952
Corner                      SS, 0.63 V, 100 C, setup only
Clock                       Propagated, 769 ps, setup uncertainty 23 ps
Derates                     Cells and wires 1.05 late, SRAM cells 1.10 late
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro (the column reads, the array's write data, set index and
enables, the tag words, and the tag's write word and set index) is
therefore an estimate, marked (e) in the tables.

1.1 Measurement
---------------

A bus runs from its start points (ports, registers or macros) to its end
points through any stations, which are registers on its way. The report
finds them by the names of the RTL's ports, registers and macro instances,
and takes as the bus's nets every net on a combinational path from a start
to a station or an end. A stage is the part between two of these registers
or ports.

* The length of a bus is the longest pin-to-pin Manhattan distance that one
  bit covers, added up over its stages. The run of a stage is the same
  distance within the stage.
* The layers are the routed wire of all the bus's nets, summed by layer and
  given as shares of the total.
* Repeaters are the buffers and inverters on the bus's nets. Other cells
  are the logic on the way, such as the OR of each tile in a column.
* The stage slack is the worst setup slack of any path that ends at the
  stage's end pins. The bus path slack counts only the paths that start at
  the bus's own start points. A side input, such as a multiplexer select,
  makes the first worse than the second.

The report fails (a ``FAIL`` line and a non-zero exit) when a named bus
matches no nets, when a section of the report cannot be computed, or when a
bus longer than the quarter edge has a negative stage slack. On a placed
database it states that the wires are not routed, gives wire estimates
from the pins' boxes and times on estimated parasitics, and all of its
figures are then estimates.

2. Summary
==========

The table lists the 28 buses of run 9a2b214, with the stage slack and the
slack of the bus's own paths.

================================  =====  ======  ==============  =========  ========  ==========  ==========
Bus                               Bits   Length  Main layers     Repeaters  Stations  Stage       Bus path
                                         (um)                                         slack (ps)  slack (ps)
================================  =====  ======  ==============  =========  ========  ==========  ==========
Ring eastbound                    288    638.7   M6 75%          2,213      288       3.6         3.6
Ring westbound                    288    629.1   M6 74%          2,407      288       -22.8       -22.8
Column 0 read                     256    275.2   M3 39%, M5 33%  574        None      46.5 (e)    46.5 (e)
Column 1 read                     256    275.0   M3 38%, M5 36%  587        None      22.5 (e)    22.5 (e)
Column 2 read                     256    275.3   M5 42%, M3 32%  665        None      87.3 (e)    87.3 (e)
Column 3 read                     256    275.7   M5 40%, M3 36%  571        None      45.5 (e)    45.5 (e)
Write data, lower half            256    301.0   M6 35%, M5 24%  1,827      None      54.5 (e)    54.5 (e)
Write data, upper half            256    300.5   M6 30%, M5 25%  1,604      None      62.2 (e)    62.2 (e)
Array set index                   8      473.2   M6 45%, M7 17%  121        None      104.4 (e)   104.4 (e)
Write enables, access strobes     48     481.5   M6 48%, M7 20%  211        None      17.4 (e)    17.4 (e)
Tag read data                     768    151.3   M6 33%, M3 22%  1,182      None      -47.5 (e)   -47.5 (e)
Compare tag                       32     213.4   M3 34%, M4 22%  1,616      None      -47.5 (e)   -5.8
Tag error injection               64     340.7   M3 28%, M6 25%  1,318      None      -47.5 (e)   9.4
Tag write word                    64     386.1   M6 34%, M5 20%  3,107      None      -21.8 (e)   -21.8 (e)
Tag set index                     8      455.3   M3 25%, M6 23%  580        None      5.6 (e)     5.6 (e)
Link receive flit                 256    234.5   M5 38%, M3 29%  1,615      256       -33.6       -33.6
Link transmit flit                256    225.0   M3 29%, M6 21%  836        256       -30.9       13.7
Ring-stop write data              256    523.5   M6 31%, M4 25%  4,407      1,024     -0.5        51.8
Ring-stop read data               256    444.9   M6 38%, M4 22%  1,997      1,024     -23.8       -21.1
Ring-stop request                 80     625.1   M6 35%, M4 21%  591        288       -35.3       27.9
Link data to line buffers         256    165.0   M5 43%, M3 27%  356        None      110.4       251.5
Ring line to line buffers         512    129.6   M3 29%, M5 28%  1,055      None      110.4       260.6
Line buffers to fill queue        512    143.4   M3 31%, M2 22%  225        None      32.5        322.4
Line buffers to data flit         256    272.4   M3 26%, M2 18%  286        None      -28.9       234.5
Fill queue to write data          512    411.1   M6 34%, M4 21%  1,672      None      -0.5        113.2
Read data to link data queue      256    365.3   M6 35%, M4 23%  1,075      None      -17.3       -12.7
Data flit to link data queue      256    154.7   M5 30%, M3 27%  467        None      -17.3       113.5
Line check bits                   20     269.1   M6 33%, M5 19%  87         None      9.2         89.9
================================  =====  ======  ==============  =========  ========  ==========  ==========

Fourteen buses have a negative stage slack. Several of them share their
worst end point (the tag words, the write-data register and the link's
data queue), and on seven of the fourteen the bus's own paths meet timing.
Their failing paths are described in their own sections, and section 10
lists them as open items.

3. Ring through buses
=====================

Each through bus enters on one short edge and leaves on the other at the
same height, level with the middle row of the macro field, and passes
exactly one station, because the ring's hop timing is fixed. Both stations
(``u_station``) are placed in the station channel between the second and
third columns, at x = 281 to 293 um. With 350 ps outside the block on each
side, a stage has 769 - 350 - 23 = 396 ps inside it.

The 576 station registers fill the channel beside the middle row, 83 um
tall, and a bit's register need not be level with its pins. In run 9a2b214
the eastbound registers stand a median 16.7 um and at most 81.0 um above or
below their pins, and a bit climbs that height on the way in and again on
the way out. Both buses therefore measure about 630 um against the
477 um die.

3.1 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in
                            (281.2, 87.1) to (292.5, 170.5) um
Length                      638.7 um, west stage 372.5 um, east stage 266.2 um
Layers                      M6 75%, M7 9%, M4 9%, M5 4%, M3 2%, M2 2% of
                            162,569 um
Repeaters                   2,213 (1,159 west, 1,054 east), 2 other cells
Longest net                 136.7 um
Stage slack                 West 3.6 ps, east 13.9 ps
==========================  ====================================================

3.2 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
9a2b214. Its long stage is the west one, from the station to the west edge,
which misses at three of its 288 end points. On the worst of them
(``ring_w_out[18]``) the station's clock arrives 26.6 ps after the mean
arrival that the port budget counts from, which is most of the miss.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in
                            (281.5, 87.1) to (292.1, 170.5) um
Length                      629.1 um, east stage 267.0 um, west stage 362.1 um
Layers                      M6 74%, M7 10%, M4 8%, M5 4%, M3 2%, M2 2% of
                            165,608 um
Repeaters                   2,407 (1,012 east, 1,395 west), 6 other cells
Longest net                 134.9 um
Stage slack                 East 35.5 ps, west -22.8 ps (``ring_w_out[18]``)
==========================  ====================================================

The specification plans repeaters at most 81.62 um apart. The longest net
of both buses spans about 135 um, so some repeaters stand farther apart than
planned.

4. Data array buses
===================

4.1 Column read
---------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers (``u_data_array.column_head_0`` to ``_3``), with one OR
per bit in every tile's channel. The table gives the four columns in run
9a2b214. No column has a station, and each has 768 OR cells.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Length (um)                 275.2        275.0        275.3        275.7
M3 share                    39%          38%          32%          36%
M5 share                    33%          36%          42%          40%
M4 share                    15%          14%          14%          14%
M7 share                    8%           7%           9%           5%
M2 and M6 share             5%           5%           3%           5%
Wire (um)                   76,911       76,316       73,960       75,609
Repeaters                   574          587          665          571
Longest net (um)            86.0         87.3         93.3         92.8
Stage slack (ps)            46.5 (e)     22.5 (e)     87.3 (e)     45.5 (e)
==========================  ===========  ===========  ===========  ===========

The columns run on M3 and M5 in the way channels, rather than on M5 and M7
as section 8.5 of the specification plans.

4.2 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0
to 255 and 256 to 511) sits above its two columns and drives the write
data pins of twelve macros. The table gives both halves in run 9a2b214.

==========================  =======================  =======================
Item                        Lower half               Upper half
==========================  =======================  =======================
Length (um)                 301.0                    300.5
Layers                      M6 35%, M5 24%, M7 19%,  M6 30%, M5 25%, M7 21%,
                            M4 10%, M3 9%, M2 3%     M4 11%, M3 10%, M2 3%
Wire (um)                   165,471                  149,198
Repeaters                   1,827                    1,604
Longest net (um)            275.0                    295.0
Stage slack (ps)            54.5 (e)                 62.2 (e)
==========================  =======================  =======================

The longest net of each half reaches a sink 275 um (lower) and 295 um
(upper) from its driver, so that bit has no repeater over the height of the
field.

4.3 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register (``u_lookup.stage2``)
through buffers alone. The write enable and access strobe of each macro
are decoded from 14 groups of registers, all but one of them in the lookup
pipeline (its stage registers, hit and victim ways, tag words and check
results). The scan enable also reaches the strobes, but it is held low in
the functional mode and is left out. The table gives both buses in run
9a2b214.

==========================  =======================  =======================
Item                        Set index                Enables and strobes
==========================  =======================  =======================
Bits                        8, to 24 macros          48 macro pins
Length (um)                 473.2                    481.5
Layers                      M6 45%, M7 17%, M5 14%,  M6 48%, M7 20%, M5 11%,
                            M4 11%, M3 7%, M2 5%     M4 8%, M3 8%, M2 4%
Wire (um)                   9,828                    15,946
Repeaters                   121                      211, 134 other cells
Longest net (um)            195.8                    167.6
Stage slack (ps)            104.4 (e)                17.4 (e)
==========================  =======================  =======================

5. Tag row buses
================

5.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words through the
check and compare logic to the corrected word registers (``u_lookup.word``,
768 bits). The table gives the bus in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      151.3 um
Layers                      M6 33%, M3 22%, M5 16%, M4 13%, M2 10%, M7 7% of
                            54,770 um
Repeaters                   1,182, and 4,384 other cells
Longest net                 128.6 um
Stage slack                 -47.5 ps (e), at 520 of 768 end points
==========================  ====================================================

The worst path runs from tag macro 0 to ``u_lookup.word[0][44]``. The
macro's clock arrives at 421.6 ps and the register's at 342.7 ps, so the
stage loses 79 ps to the clock before it starts. The macro's read then
takes 239.8 ps, and the check logic (15 cells with their wires) 451.8 ps.

5.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread
along the tag row to the check and compare logic of all twelve ways. They
end at the corrected words and the check results, and share the worst end
point of the tag read data. The table gives both buses in run 9a2b214.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Length (um)                 213.4                       340.7
Layers                      M3 34%, M4 22%, M2 20%,     M3 28%, M6 25%, M2 15%,
                            M5 11%, M6 8%, M7 3%        M4 15%, M5 13%, M7 5%
Wire (um)                   42,495                      37,908
Repeaters                   1,616, 5,419 other cells    1,318, 4,147 other cells
Longest net (um)            104.4                       136.4
Stage slack (ps)            -47.5 (e), 521 end points   -47.5 (e), 521 end points
Bus path slack (ps)         -5.8                        9.4
==========================  ==========================  ==========================

The compare tag misses on its own path by 5.8 ps, at ``u_lookup.word[3][41]``.

5.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup
and the tracker through multiplexers, so both buses start wherever their
pins are driven from (9 groups of source registers for the write word, 52
for the set index). The table gives both buses in run 9a2b214.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Length (um)                 386.1                       455.3
Layers                      M6 34%, M5 20%, M3 16%,     M3 25%, M6 23%, M2 17%,
                            M4 12%, M7 9%, M2 9%        M7 16%, M5 11%, M4 8%
Wire (um)                   76,416                      18,603
Repeaters                   3,107, 912 other cells      580, 598 other cells
Longest net (um)            124.6                       105.3
Stage slack (ps)            -21.8 (e), 11 end points    5.6 (e)
==========================  ==========================  ==========================

The write word misses on a path from the fill queue's issue pointer
(``u_tracker.u_fill_queue.issue_pointer``) to the write data pins of tag
macro 1.

6. Link buses
=============

6.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port
register ``u_link.rx_flit`` under its pins, and goes on to the receive
queues of data, snoops and completions. The table gives the bus in run
9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (9.6, 320.3)
                            to (76.0, 339.5) um
Length                      234.5 um, port stage 31.7 um, queue stage 219.8 um
Layers                      M5 38%, M3 29%, M4 13%, M6 7%, M7 7%, M2 6% of
                            42,621 um
Repeaters                   1,615 (969 port, 646 queue), 2,462 other cells
Longest net                 111.6 um
Stage slack                 Port -33.6 ps at 80 end points, queue 7.8 ps
                            (bus path 165.4 ps)
==========================  ====================================================

The port stage has 31.7 um of wire, which costs little. On its worst path
(``lnk_rx_flit[22]``) three hold buffers and a delay cell add 175.8 ps, and
the port register's clock arrives 62.9 ps before the mean arrival that the
500 ps input budget counts from.

6.2 Link transmit flit
----------------------

The transmit flit is chosen from the heads of the home, data and snoop
queues (``u_link.u_tx_hom``, ``u_tx_drs``, ``u_tx_snoop``) into the port
register ``u_link.lnk_tx_flit``, which drives the north pins. The table
gives the bus in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.lnk_tx_flit``, 256 registers in
                            (79.9, 320.3) to (149.4, 339.8) um
Length                      225.0 um, queue stage 211.5 um, port stage 31.8 um
Layers                      M3 29%, M6 21%, M5 18%, M4 13%, M2 12%, M7 7% of
                            26,675 um
Repeaters                   836 (310 queue, 526 port), 702 other cells
Longest net                 110.1 um
Stage slack                 Queue -30.9 ps at 46 end points (bus path
                            50.8 ps), port 13.7 ps
==========================  ====================================================

The queue stage misses on a path of 20 cells from a tracker entry's valid
bit (``u_tracker.g_entry[3].u_entry.valid``) through the choice of the next
message into the flit multiplexer. The flit itself arrives from the queue
heads with 50.8 ps to spare.

7. Ring-stop data buses
=======================

7.1 Ring-stop write data
------------------------

Write data enters on the west edge into the four write beat registers
(``u_ring.write_beats``) and goes from there to the write-data register of
the array, whose upper half stands above the east columns. The table gives
the bus in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.write_beats``, 1,024 registers in
                            (25.1, 170.5) to (103.3, 242.3) um
Length                      523.5 um, port stage 127.9 um, array stage 445.1 um
Layers                      M6 31%, M4 25%, M5 14%, M7 12%, M3 10%, M2 7% of
                            202,557 um
Repeaters                   4,407 (1,201 port, 3,206 array), 2,593 other cells
Longest net                 138.2 um
Stage slack                 Port 17.6 ps, array -0.5 ps at one end point
                            (bus path 51.8 ps)
==========================  ====================================================

The array stage misses on the beat select (``u_ring.read_line``), not on the
data.

7.2 Ring-stop read data
-----------------------

Read data leaves the data-out register (``u_data_array.read_data``) in the
north band, is corrected, and is written into the read queue
(``u_ring.u_read_data``) under the ring-stop pins. The table gives the bus
in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.u_read_data``, 1,024 registers in
                            (5.5, 222.9) to (34.1, 316.6) um
Length                      444.9 um, queue stage 425.2 um, port stage 31.9 um
Layers                      M6 38%, M4 22%, M7 18%, M5 9%, M3 7%, M2 6% of
                            151,642 um
Repeaters                   1,997 (1,485 queue, 512 port), 1,873 other cells
Longest net                 129.4 um
Stage slack                 Queue -23.8 ps at 24 end points (bus path
                            -21.1 ps), port 132.0 ps
==========================  ====================================================

The queue stage carries the correction over 425 um of wire, and it misses
on the data path itself.

7.3 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives
the bus in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in
                            (110.1, 154.0) to (160.1, 201.5) um
Length                      625.1 um, port stage 182.8 um, lookup stage 456.5 um
Layers                      M6 35%, M4 21%, M3 14%, M5 13%, M7 8%, M2 8% of
                            29,919 um
Repeaters                   591, and 762 other cells
Longest net                 122.0 um
Stage slack                 Port -3.9 ps at 7 end points (bus path 27.9 ps),
                            lookup -35.3 ps at 9 end points (bus path 50.8 ps)
==========================  ====================================================

Both stages miss on side inputs. The port stage misses on a path from
``u_tracker.reader_active`` into the queue, and the lookup stage on a path
from the fill queue's issue pointer (``u_tracker.u_fill_queue.issue_pointer``)
into the lookup's stage 1 register.

8. Tracker data buses
=====================

A line moves between the array, the tracker's line buffers
(``u_tracker.g_entry[*].u_entry.lower`` and ``upper``), the fill queue
(``u_tracker.u_fill_queue``) and the link's data queue (``u_link.u_tx_drs``)
over seven more buses. None of them has a station.

8.1 Into the line buffers
-------------------------

The line buffers take a line from the link's receive data queue
(``u_link.u_rx_data``) or from the ring stop's write beats
(``u_ring.write_beats``). The table gives both buses in run 9a2b214.

==========================  =======================  =======================
Item                        Link data                Ring line
==========================  =======================  =======================
Bits                        256                      512
Length (um)                 165.0                    129.6
Layers                      M5 43%, M3 27%, M4 14%,  M3 29%, M5 28%, M4 21%,
                            M7 7%, M2 6%, M6 4%      M2 11%, M6 7%, M7 3%
Wire (um)                   32,837                   32,131
Repeaters                   356, 512 other cells     1,055, 1,024 other cells
Longest net (um)            111.3                    96.2
Stage slack (ps)            110.4                    110.4
Bus path slack (ps)         251.5                    260.6
==========================  =======================  =======================

8.2 Out of the line buffers
---------------------------

A line leaves the buffers for a fill queue slot, or half a line at a time
for the tracker's data flit register (``u_tracker.drs_flit``). Both pass the
nine entries' multiplexer. The table gives both buses in run 9a2b214.

==========================  =======================  =======================
Item                        To the fill queue        To the data flit
==========================  =======================  =======================
Bits                        512                      256
Length (um)                 143.4                    272.4
Layers                      M3 31%, M2 22%, M5 19%,  M3 26%, M2 18%, M7 18%,
                            M7 12%, M4 10%, M6 5%    M5 16%, M6 12%, M4 10%
Wire (um)                   31,640                   39,616
Repeaters                   225, 2,061 other cells   286, 2,318 other cells
Longest net (um)            112.7                    117.5
Stage slack (ps)            32.5                     -28.9, 8 end points
Bus path slack (ps)         322.4                    234.5
==========================  =======================  =======================

The data flit misses on the entry select, from an entry's writeback bit
(``u_tracker.g_entry[6].u_entry.writeback``). The data arrives with
234.5 ps to spare.

8.3 Fill data
-------------

The fill queue sends its line to the write-data register of the array,
beside the ring-stop write data. The table gives the bus in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      411.1 um
Layers                      M6 34%, M4 21%, M7 14%, M5 14%, M3 10%, M2 7% of
                            163,092 um
Repeaters                   1,672, and 1,057 other cells
Longest net                 138.2 um
Stage slack                 -0.5 ps at one end point (bus path 113.2 ps)
==========================  ====================================================

Its worst end point is that of the ring-stop write data, reached from the
beat select (section 7.1).

8.4 Data flits to the link
--------------------------

The link's data queue takes a flit either from the data-out register,
corrected and formed by the snoop responder, or from the tracker's data
flit register. The table gives both buses in run 9a2b214.

==========================  ==========================  ==========================
Item                        Read data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 365.3                       154.7
Layers                      M6 35%, M4 23%, M7 15%,     M5 30%, M3 27%, M4 16%,
                            M5 11%, M3 8%, M2 7%        M7 14%, M2 11%, M6 3%
Wire (um)                   111,144                     26,564
Repeaters                   1,075, 2,814 other cells    467, 2,224 other cells
Longest net (um)            129.4                       85.0
Stage slack (ps)            -17.3, 4 end points         -17.3, 4 end points
Bus path slack (ps)         -12.7                       113.5
==========================  ==========================  ==========================

Both share their worst end point, reached from the error injection
register (``u_ring.u_config.inject_bit``). The read data also misses on its
own path, by 12.7 ps over 365 um.

8.5 Line check bits
-------------------

The 20 check bits of the ring line at the head (``u_lookup.line_check``) go
to the lookup's stage 3 register and to the check bits of the tracker's
line buffers. The table gives the bus in run 9a2b214.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        20
Length                      269.1 um
Layers                      M6 33%, M5 19%, M4 18%, M2 11%, M3 11%, M7 8% of
                            7,755 um
Repeaters                   87, and 42 other cells
Longest net                 123.2 um
Stage slack                 9.2 ps (bus path 89.9 ps)
==========================  ====================================================

9. Other long nets
==================

The report also follows every other wire of the block, from a cell output
through its repeaters to the next cells, and lists each one longer than the
quarter edge by the register, macro or port that drives it. Clock and scan
pins are left out. In run 9a2b214 the wires that the table gives remain,
and none of them is part of a wide data path.

================================================  =====  ============
Source                                            Wires  Longest (um)
================================================  =====  ============
Logic cells                                       134    254.7
Snoop queue head (``u_link.u_rx_snoop.head``)     9      196.8
Tracker reader picks and selects                  16     196.0
Data way read selects, 15 of 24                   15     208.0
Error injection configuration                     11     242.4
Unit resets (``u_reset.unit_rst_n``)              2      204.1
Scan enable (``scan_en``)                         1      613.8
Other single registers                            8      142.9
================================================  =====  ============

10. Open items
==============

The table lists what misses in run 9a2b214 and what the report does not
check.

==================================  ==============================================
Item                                State
==================================  ==============================================
Tag words (read, compare, inject)   -47.5 ps (e), 521 end points, and the compare
                                    tag's own path -5.8 ps
Ring-stop request, lookup stage     -35.3 ps from the fill queue's issue
                                    pointer, 9 end points
Link receive, port stage            -33.6 ps, 80 end points
Link transmit, queue stage          -30.9 ps from a tracker entry's valid bit,
                                    46 end points
Line buffers to data flit           -28.9 ps from an entry's writeback bit,
                                    8 end points
Ring-stop read, queue stage         -23.8 ps, 24 end points
Ring westbound, west stage          -22.8 ps, 3 end points
Tag write word                      -21.8 ps (e) from the fill queue's issue
                                    pointer, 11 end points
Link data queue                     -17.3 ps from the error injection register,
                                    4 end points, and the read data's own path
                                    -12.7 ps
Ring-stop request, port stage       -3.9 ps, 7 end points
Write-data register                 -0.5 ps from the beat select, 1 end point
Hold and the fast corner            Not reported by the bus report
Queue stages inside a station       Storage to head of the ring-stop read queue
                                    is not reported as a stage
Repeater spacing                    Longest ring net about 135 um against the
                                    81.62 um planned
==================================  ==============================================

``make bus-report`` therefore fails on this run, on the stage slack rule.
Its bad-input case, a ring bus named by ports that the block does not have,
fails on the bus nets rule alone.
