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
the north edge. Thirty-five buses therefore run farther than a quarter of
the long edge, 477.36 / 4 = 119.3 um. This document gives for each of them
its layers, repeaters, stations and worst routed stage slack. Their
placement is specified in the Adamite-CA specification, sections 8.2 to 8.5.

Every figure comes from the bus report on one routed database, the run that
the table names. ``make bus-report`` built that database in a clean checkout
of the commit, and the bus report of the commit that the table gives was run
on it. Two runs of the flow at commit 9a2b214, one of them from a clean
checkout, gave the same report in every figure, so a run repeats exactly.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Commit                      d8590c7
Database                    ``6_final.odb`` of the flow (routed, timing ECO,
                            filled), with ``6_final.spef`` extracted from its
                            wires
Bus report                  Commit e2333d7
Corner                      SS, 0.63 V, 100 C, setup only
Clock                       Propagated, 769 ps, setup uncertainty 23 ps
Derates                     Cells and wires 1.05 late, SRAM cells 1.10 late
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro (the column reads, the array's write data, set index and
enables, the tag words, and the tag's write word and set index) is therefore
an estimate, marked (e) in the tables.

1.1 Measurement
---------------

A bus runs from its start points (ports, registers or macros) to its end
points through any stations, which are registers on its way. The report
finds them by the names of the RTL's ports, registers and macro instances,
and takes as the bus's nets every net on a combinational path from a start
to a station or an end. Where a macro pin is fed through multiplexers, the
bus starts at every register that drives it. A stage is the part between two
of these registers or ports.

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
database it states that the wires are not routed, gives wire estimates from
the pins' boxes and times on estimated parasitics, and all of its figures
are then estimates. Section 9 gives the report's check for long paths that
no named bus holds.

2. Summary
==========

The table lists the 35 buses of run d8590c7, with the stage slack and the
slack of the bus's own paths.

================================  ======  ======  ==============  =========  ========  ==========  ==========
Bus                               Bits    Length  Main layers     Repeaters  Stations  Stage       Bus path
                                          (um)                                         slack (ps)  slack (ps)
================================  ======  ======  ==============  =========  ========  ==========  ==========
Ring eastbound                    288     638.7   M6 75%          2,213      288       3.6         3.6
Ring westbound                    288     629.1   M6 74%          2,446      288       -22.8       -22.8
Column 0 read                     256     275.2   M3 39%, M5 33%  574        None      46.7 (e)    46.7 (e)
Column 1 read                     256     275.0   M3 38%, M5 36%  587        None      24.0 (e)    24.0 (e)
Column 2 read                     256     275.3   M5 42%, M3 32%  665        None      87.3 (e)    87.3 (e)
Column 3 read                     256     275.7   M5 40%, M3 36%  571        None      45.5 (e)    45.5 (e)
Column heads to data-out          512     242.2   M6 29%, M4 18%  1,327      None      -29.7       -29.7
Write data, lower half            256     301.0   M6 35%, M5 24%  1,837      None      54.6 (e)    54.6 (e)
Write data, upper half            256     300.5   M6 30%, M5 25%  1,659      None      62.2 (e)    62.2 (e)
Array set index                   8       473.2   M6 45%, M7 17%  125        None      104.4 (e)   104.4 (e)
Write enables, access strobes     48      481.5   M6 48%, M7 20%  211        None      17.2 (e)    17.2 (e)
Tag read data                     768     151.3   M6 33%, M3 22%  1,182      None      -40.8 (e)   -40.8 (e)
Compare tag                       32      213.4   M3 34%, M4 22%  1,616      None      -40.8 (e)   -5.7
Tag error injection               64      340.7   M3 28%, M6 25%  1,318      None      -40.8 (e)   9.4
Tag write word                    64      386.1   M6 33%, M5 20%  3,222      None      -21.8 (e)   -21.8 (e)
Tag set index                     8       455.3   M3 25%, M6 23%  582        None      5.6 (e)     5.6 (e)
Hit words to stage 3              64      266.3   M4 27%, M2 22%  340        None      -10.6       9.8
Victim choice                     36      285.4   M6 52%, M7 12%  124        None      -0.5 (e)    -0.5 (e)
Link receive flit                 256     234.5   M5 38%, M3 29%  1,622      256       -33.6       -33.6
Link transmit flit                256     225.0   M3 29%, M6 21%  840        256       -30.9       13.6
Home and snoop messages           81, 82  213.3   M3 33%, M2 25%  1,367      None      11.9        11.9
Ring-stop write data              256     523.5   M6 31%, M4 25%  4,423      1,024     0.0         52.4
Ring-stop read data               256     444.9   M6 38%, M4 22%  1,997      1,024     -21.1       -21.1
Ring-stop request                 80      625.1   M6 35%, M4 21%  609        288       -35.3       27.9
Ring-stop responses               32      309.0   M3 21%, M4 20%  380        None      5.0         5.0
Link data to line buffers         256     165.0   M5 43%, M3 27%  356        None      110.3       251.4
Ring line to line buffers         512     129.6   M3 29%, M5 28%  1,055      None      110.3       260.6
Line buffers to fill queue        512     267.2   M3 30%, M2 22%  319        None      0.4         249.1
Line buffers to data flit         256     272.4   M3 26%, M2 18%  312        None      -28.9       234.5
Fill queue to write data          512     411.1   M6 34%, M4 21%  1,672      None      0.0         113.1
Read data to link data queue      256     365.3   M6 35%, M4 23%  1,077      None      -12.8       -12.8
Data flit to link data queue      256     154.7   M5 30%, M3 27%  469        None      -12.8       109.9
Read data to victim register      256     418.3   M6 38%, M4 23%  1,249      None      28.9        61.9
Allocated line address            40      156.6   M3 42%, M2 35%  623        None      105.0       105.0
Line check bits                   20      269.1   M6 33%, M5 19%  87         None      9.2         90.0
================================  ======  ======  ==============  =========  ========  ==========  ==========

Fifteen buses have a negative stage slack, and on six of them the bus's own
paths meet timing. Their failing paths are described in their own sections,
and section 10 lists them. On every failing path that section 10 lists, the
launching clock arrives later than the capturing one, or the port register's
clock earlier than the mean that the port budget counts from, by more than
the miss.

3. Ring through buses
=====================

Each through bus enters on one short edge and leaves on the other at the
same height, level with the middle row of the macro field, and passes
exactly one station, because the ring's hop timing is fixed. Both stations
(``u_station``) are placed in the station channel between the second and
third columns, at x = 281 to 293 um. With 350 ps outside the block on each
side, a stage has 769 - 350 - 23 = 396 ps inside it.

The 576 station registers fill the channel beside the middle row, 83 um
tall, and a bit's register need not be level with its pins. In run d8590c7
the eastbound registers stand a median 16.7 um and at most 81.0 um above or
below their pins (westbound 15.6 and 76.2 um), and a bit climbs that height
on the way in and again on the way out. Both buses therefore measure about
630 um against the 477 um die.

3.1 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in
                            (281.2, 87.1) to (292.5, 170.5) um
Length                      638.7 um, west stage 372.5 um, east stage 266.2 um
Layers                      M6 75%, M7 9%, M4 9%, M5 4%, M3 2%, M2 2% of
                            162,570 um
Repeaters                   2,213 (1,159 west, 1,054 east), 2 other cells
Longest net                 136.7 um
Stage slack                 West 3.6 ps, east 13.9 ps
==========================  ====================================================

3.2 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
d8590c7. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in
                            (281.5, 87.1) to (292.1, 170.5) um
Length                      629.1 um, east stage 267.0 um, west stage 362.1 um
Layers                      M6 74%, M7 10%, M4 8%, M5 4%, M2 2%, M3 2% of
                            165,622 um
Repeaters                   2,446 (1,051 east, 1,395 west), 6 other cells
Longest net                 134.9 um
Stage slack                 East 35.5 ps, west -22.8 ps at 3 end points
==========================  ====================================================

The worst path of the westbound bus's west stage runs from
``u_station.ring_w_out[18]`` to ``ring_w_out[18]`` through 6 cells, and the
launching register's clock arrives 26.6 ps after the mean arrival that the
output budget counts from.

The specification plans repeaters at most 81.62 um apart. The longest net of
both buses spans about 137 um, so some repeaters stand farther apart than
planned.

4. Data array buses
===================

4.1 Column read
---------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers (``u_data_array.column_head_0`` to ``_3``), with one
OR per bit in every tile's channel. The table gives the four columns in run
d8590c7. No column has a station, and each has 768 OR cells.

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
Wire (um)                   76,911       76,317       73,960       75,609
Repeaters                   574          587          665          571
Longest net (um)            86.0         87.3         93.3         92.8
Stage slack (ps)            46.7 (e)     24.0 (e)     87.3 (e)     45.5 (e)
==========================  ===========  ===========  ===========  ===========

The columns run on M3 and M5 in the way channels, rather than on M5 and M7
as section 8.5 of the specification plans.

4.2 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register (``u_data_array.read_data``) ORs the
heads of its two columns, and the half-line syndromes
(``u_data_out.lower_syndrome`` and ``upper_syndrome``) are computed from the
same sums in the data-out area at the west end of the north band. The table
gives the bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      242.2 um
Layers                      M6 29%, M4 18%, M5 17%, M3 14%, M2 11%, M7 10% of
                            93,780 um
Repeaters                   1,327, and 1,520 other cells
Longest net                 105.7 um
Stage slack                 -29.7 ps at 13 end points
==========================  ====================================================

The worst path of the column heads runs from
``u_data_array.column_head_2[75]`` to ``u_data_out.upper_syndrome[4]``
through 12 cells, and the launching clock arrives 53.5 ps after the
capturing one.

4.3 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0
to 255 and 256 to 511) sits above its two columns and drives the write data
pins of twelve macros. The table gives both halves in run d8590c7.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Length (um)                 301.0                       300.5
Layers                      M6 35%, M5 24%, M7 19%,     M6 30%, M5 25%, M7 21%,
                            M4 10%, M3 9%, M2 3%        M4 11%, M3 10%, M2 3%
Wire (um)                   165,477                     149,316
Repeaters                   1,837, 4 other cells        1,659, 3 other cells
Longest net (um)            275.0                       295.0
Stage slack (ps)            54.6 (e)                    62.2 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 275.0 um (lower) and 295.0 um
(upper) from its driver, against the 252 um height of the field.

4.4 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register (``u_lookup.stage2``)
through buffers alone. The write enable and access strobe of each macro are
decoded from 14 groups of registers, all but one of them in the lookup
pipeline (its stage registers, hit and victim ways, tag words and check
results). The scan enable also reaches the strobes, but it is held low in
the functional mode and is left out. The table gives both buses in run
d8590c7.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 473.2                       481.5
Layers                      M6 45%, M7 17%, M5 14%,     M6 48%, M7 20%, M5 11%,
                            M4 11%, M3 7%, M2 5%        M3 8%, M4 8%, M2 4%
Wire (um)                   9,832                       15,947
Repeaters                   125                         211, 134 other cells
Longest net (um)            195.8                       167.6
Stage slack (ps)            104.4 (e)                   17.2 (e)
==========================  ==========================  ==========================

5. Tag row buses
================

5.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words through the
check and compare logic to the corrected word registers (``u_lookup.word``,
768 bits). The table gives the bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      151.3 um
Layers                      M6 33%, M3 22%, M5 16%, M4 13%, M2 10%, M7 7% of
                            54,773 um
Repeaters                   1,182, and 4,384 other cells
Longest net                 128.6 um
Stage slack                 -40.8 ps (e) at 520 end points
==========================  ====================================================

The worst path of the tag read data runs from ``u_lookup.u_tag_0.u_macro``
to ``u_lookup.word[0][44]`` through 16 cells, and the launching clock
arrives 78.9 ps after the capturing one. The macro's read takes 239.8 ps.

5.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread
along the tag row to the check and compare logic of all twelve ways. They
end at the corrected words and the check results. The table gives both buses
in run d8590c7.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Length (um)                 213.4                       340.7
Layers                      M3 34%, M4 22%, M2 20%,     M3 28%, M6 25%, M2 15%,
                            M5 11%, M6 8%, M7 3%        M4 15%, M5 13%, M7 5%
Wire (um)                   42,497                      37,912
Repeaters                   1,616, 5,419 other cells    1,318, 4,147 other cells
Longest net (um)            104.4                       136.4
Stage slack (ps)            -40.8 (e), 521 end points   -40.8 (e), 521 end points
Bus path slack (ps)         -5.7                        9.4
==========================  ==========================  ==========================

The worst path of the compare tag is the one of the tag read data above. The
compare tag's own worst path, at -5.7 ps, runs from ``u_lookup.stage1[5]``
to ``u_lookup.word[3][41]`` through 21 cells, and the launching clock
arrives 47.6 ps after the capturing one. The worst path of the error
injection is the one of the tag read data above. It enters beside the bus,
whose own paths arrive with 9.4 ps to spare.

5.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins
are driven from (9 groups of source registers for the write word, 52 for the
set index). The table gives both buses in run d8590c7.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Length (um)                 386.1                       455.3
Layers                      M6 33%, M5 20%, M3 16%,     M3 25%, M6 23%, M2 17%,
                            M4 12%, M7 9%, M2 9%        M7 16%, M5 11%, M4 8%
Wire (um)                   76,622                      18,611
Repeaters                   3,222, 912 other cells      582, 598 other cells
Longest net (um)            124.6                       105.3
Stage slack (ps)            -21.8 (e), 11 end points    5.6 (e)
==========================  ==========================  ==========================

The worst path of the tag write word runs from
``u_tracker.u_fill_queue.issue_pointer[1]`` to ``u_lookup.u_tag_1.u_macro``
through 16 cells, 5 of them hold buffers or delay cells that add 203.5 ps,
and the launching clock arrives 42.9 ps after the capturing one.

5.4 Hit words and victim choice
-------------------------------

The corrected tag words go on to the lookup's stage 3 register, through the
hit way's selection, and to the victim's line
(``u_lookup.allocate_victim``). The victim way (``u_lookup.victim_way``) and
the aged replacement state (``u_lookup.aged_rrpv``) are chosen from the
state read out of the tag macros and the replacement macro. The table gives
both buses in run d8590c7.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 266.3                       285.4
Layers                      M4 27%, M2 22%, M6 21%,     M6 52%, M7 12%, M5 11%,
                            M3 17%, M5 9%, M7 3%        M3 10%, M4 9%, M2 7%
Wire (um)                   39,183                      9,079
Repeaters                   340, 940 other cells        124, 256 other cells
Longest net (um)            108.4                       108.3
Stage slack (ps)            -10.6, 1 end point          -0.5 (e), 1 end point
Bus path slack (ps)         9.8                         -0.5 (e)
==========================  ==========================  ==========================

The worst path of the hit words runs from ``u_tracker.reader_active`` to
``u_lookup.stage3[172]`` through 23 cells, and the launching clock arrives
51.4 ps after the capturing one. It enters beside the bus, whose own paths
arrive with 9.8 ps to spare. The worst path of the victim choice runs from
``u_lookup.u_repl.u_macro`` to ``u_lookup.victim_way[3]`` through 13 cells,
and the launching clock arrives 70.9 ps after the capturing one. The macro's
read takes 239.8 ps.

6. Link buses
=============

6.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port
register ``u_link.rx_flit`` under its pins, and goes on to the receive
queues of data, snoops and completions. The table gives the bus in run
d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (9.6, 320.3) to
                            (76.0, 339.5) um
Length                      234.5 um, port stage 31.7 um, queue stage 219.8 um
Layers                      M5 38%, M3 29%, M4 12%, M6 8%, M7 7%, M2 6% of
                            42,630 um
Repeaters                   1,622 (976 port, 646 queue), 2,462 other cells
Longest net                 111.6 um
Stage slack                 Port -33.6 ps at 80 end points, queue 7.9 ps
                            (bus path 165.4 ps)
==========================  ====================================================

The worst path of the receive flit's port stage runs from
``lnk_rx_flit[22]`` to ``u_link.rx_flit[22]`` through 5 cells, 4 of them
hold buffers or delay cells that add 175.8 ps, and the port register's clock
arrives 62.9 ps before the mean arrival that the input budget counts from.

6.2 Link transmit flit
----------------------

The transmit flit is chosen from the heads of the home, data and snoop
queues (``u_link.u_tx_hom``, ``u_tx_drs``, ``u_tx_snoop``) into the port
register ``u_link.lnk_tx_flit``, which drives the north pins. The table
gives the bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.lnk_tx_flit``, 256 registers in
                            (79.9, 320.3) to (149.4, 339.8) um
Length                      225.0 um, queue stage 211.5 um, port stage 31.8 um
Layers                      M3 29%, M6 21%, M5 18%, M4 13%, M2 12%, M7 7% of
                            26,676 um
Repeaters                   840 (314 queue, 526 port), 702 other cells
Longest net                 110.1 um
Stage slack                 Queue -30.9 ps at 41 end points (bus path 50.8 ps),
                            port 13.6 ps
==========================  ====================================================

The worst path of the transmit flit's queue stage runs from
``u_tracker.g_entry[3].u_entry.valid`` to ``u_link.lnk_tx_flit[3]`` through
21 cells, and the launching clock arrives 78.0 ps after the capturing one.
It enters beside the bus, whose own paths arrive with 50.8 ps to spare.

6.3 Home and snoop messages
---------------------------

Home and snoop messages, formed from 54 groups of source registers, are
written into the link's transmit queues (``u_link.u_tx_hom`` with 81-bit
entries and ``u_link.u_tx_snoop`` with 82-bit entries). The table gives the
bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      213.3 um
Layers                      M3 33%, M2 25%, M4 18%, M6 12%, M5 8%, M7 4% of
                            46,557 um
Repeaters                   1,367, and 2,647 other cells
Longest net                 95.7 um
Stage slack                 11.9 ps
==========================  ====================================================

7. Ring-stop buses
==================

7.1 Ring-stop write data
------------------------

Write data enters on the west edge into the four write beat registers
(``u_ring.write_beats``) and goes from there to the write-data register of
the array, whose upper half stands above the east columns. The table gives
the bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.write_beats``, 1,024 registers in
                            (25.1, 170.5) to (103.3, 242.3) um
Length                      523.5 um, port stage 127.9 um, array stage 445.1 um
Layers                      M6 31%, M4 25%, M5 14%, M7 12%, M3 10%, M2 7% of
                            202,569 um
Repeaters                   4,423 (1,217 port, 3,206 array), 2,593 other cells
Longest net                 138.2 um
Stage slack                 Port 5.9 ps (bus path 56.5 ps), array 0.0 ps
                            (bus path 52.4 ps)
==========================  ====================================================

7.2 Ring-stop read data
-----------------------

Read data leaves the data-out register (``u_data_array.read_data``) in the
north band, is corrected, and is written into the read queue
(``u_ring.u_read_data``) under the ring-stop pins. The table gives the bus
in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.u_read_data``, 1,024 registers in
                            (5.5, 222.9) to (34.1, 316.6) um
Length                      444.9 um, queue stage 425.2 um, port stage 31.9 um
Layers                      M6 38%, M4 22%, M7 18%, M5 9%, M3 7%, M2 6% of
                            151,647 um
Repeaters                   1,997 (1,485 queue, 512 port), 1,873 other cells
Longest net                 129.4 um
Stage slack                 Queue -21.1 ps at 15 end points, port 132.0 ps
==========================  ====================================================

The worst path of the read data's queue stage runs from
``u_data_array.read_data[446]`` to ``u_ring.u_read_data.head[190]`` through
12 cells, and the launching clock arrives 91.9 ps after the capturing one.

7.3 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives
the bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in
                            (110.1, 154.0) to (160.1, 201.5) um
Length                      625.1 um, port stage 182.8 um, lookup stage 456.5 um
Layers                      M6 35%, M4 21%, M3 14%, M5 13%, M7 8%, M2 8% of
                            29,927 um
Repeaters                   609 (312 port, 297 lookup), 762 other cells
Longest net                 122.0 um
Stage slack                 Port -3.8 ps at 7 end points (bus path 27.9 ps),
                            lookup -35.3 ps at 9 end points (bus path 50.7 ps)
==========================  ====================================================

The worst path of the request's port stage runs from
``u_tracker.reader_active`` to ``u_ring.u_request.head[43]`` through 22
cells, and the launching clock arrives 45.1 ps after the capturing one. It
enters beside the bus, whose own paths arrive with 27.9 ps to spare. The
worst path of the request's lookup stage runs from
``u_tracker.u_fill_queue.issue_pointer[0]`` to ``u_lookup.stage1[82]``
through 19 cells, and the launching clock arrives 65.6 ps after the
capturing one. It enters beside the bus, whose own paths arrive with 50.7 ps
to spare.

7.4 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources, the ring stop's
ready input among them, and written into the response queue
(``u_ring.u_response``) under the ring-stop pins. The table gives the bus in
run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      309.0 um
Layers                      M3 21%, M4 20%, M6 18%, M2 15%, M7 13%, M5 13% of
                            14,365 um
Repeaters                   380, and 345 other cells
Longest net                 108.9 um
Stage slack                 5.0 ps
==========================  ====================================================

8. Tracker data buses
=====================

A line moves between the array, the tracker's line buffers
(``u_tracker.g_entry[*].u_entry.lower`` and ``upper``), the fill queue
(``u_tracker.u_fill_queue``), the victim register and the link's data queue
(``u_link.u_tx_drs``) over the buses of this section. None of them has a
station.

8.1 Into the line buffers
-------------------------

The line buffers take a line from the link's receive data queue
(``u_link.u_rx_data``) or from the ring stop's write beats
(``u_ring.write_beats``). The table gives both buses in run d8590c7.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 165.0                       129.6
Layers                      M5 43%, M3 27%, M4 14%,     M3 29%, M5 28%, M4 21%,
                            M7 7%, M2 6%, M6 4%         M2 11%, M6 7%, M7 3%
Wire (um)                   32,839                      32,130
Repeaters                   356, 512 other cells        1,055, 1,024 other cells
Longest net (um)            111.3                       96.2
Stage slack (ps)            110.3                       110.3
Bus path slack (ps)         251.4                       260.6
==========================  ==========================  ==========================

8.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half
a line at a time for the tracker's data flit register
(``u_tracker.drs_flit``). Both pass the nine entries' multiplexer. The table
gives both buses in run d8590c7.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 267.2                       272.4
Layers                      M3 30%, M2 22%, M5 19%,     M3 26%, M2 18%, M7 18%,
                            M7 12%, M4 10%, M6 8%       M5 16%, M6 12%, M4 10%
Wire (um)                   34,619                      39,660
Repeaters                   319, 2,141 other cells      312, 2,318 other cells
Longest net (um)            112.7                       117.5
Stage slack (ps)            0.4                         -28.9, 8 end points
Bus path slack (ps)         249.1                       234.5
==========================  ==========================  ==========================

The worst path of the line to the data flit runs from
``u_tracker.g_entry[6].u_entry.writeback`` to ``u_tracker.drs_flit[52]``
through 26 cells, 2 of them hold buffers or delay cells that add 69.1 ps,
and the launching clock arrives 38.3 ps after the capturing one. It enters
beside the bus, whose own paths arrive with 234.5 ps to spare.

8.3 Fill data
-------------

The fill queue sends its line to the write-data register of the array,
beside the ring-stop write data. The table gives the bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      411.1 um
Layers                      M6 34%, M4 21%, M7 14%, M5 14%, M3 10%, M2 7% of
                            163,111 um
Repeaters                   1,672, and 1,057 other cells
Longest net                 138.2 um
Stage slack                 0.0 ps (bus path 113.1 ps)
==========================  ====================================================

8.4 Data flits to the link
--------------------------

The link's data queue takes a flit either from the data-out register,
corrected and formed by the snoop responder, or from the tracker's data flit
register. The table gives both buses in run d8590c7.

==========================  ==========================  ==========================
Item                        Read data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 365.3                       154.7
Layers                      M6 35%, M4 23%, M7 15%,     M5 30%, M3 27%, M4 16%,
                            M5 11%, M3 8%, M2 7%        M7 14%, M2 11%, M6 3%
Wire (um)                   111,149                     26,566
Repeaters                   1,077, 2,814 other cells    469, 2,224 other cells
Longest net (um)            129.4                       85.0
Stage slack (ps)            -12.8, 2 end points         -12.8, 2 end points
Bus path slack (ps)         -12.8                       109.9
==========================  ==========================  ==========================

The worst path of the read data flit runs from
``u_data_array.read_data[477]`` to ``u_link.u_tx_drs.head[221]`` through 12
cells, one of them a hold buffer or delay cell that adds 32.7 ps, and the
launching clock arrives 78.5 ps after the capturing one. The worst path of
the tracker data flit is the one of the read data flit above. It enters
beside the bus, whose own paths arrive with 109.9 ps to spare.

8.5 Victim data
---------------

A modified victim's line is read through the data-out path into the
tracker's victim register (``u_tracker.victim_data``). The table gives the
bus in run d8590c7.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      418.3 um
Layers                      M6 38%, M4 23%, M7 17%, M5 11%, M3 6%, M2 6% of
                            118,500 um
Repeaters                   1,249, and 591 other cells
Longest net                 129.4 um
Stage slack                 28.9 ps (bus path 61.9 ps)
==========================  ====================================================

8.6 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``), and the 20 check bits of the ring
line at the head (``u_lookup.line_check``) go to the lookup's stage 3
register and to the check bits of the line buffers. The table gives both
buses in run d8590c7.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 156.6                       269.1
Layers                      M3 42%, M2 35%, M4 11%,     M6 33%, M5 19%, M4 18%,
                            M5 9%, M6 3%, M7 1%         M2 11%, M3 11%, M7 8%
Wire (um)                   19,267                      7,758
Repeaters                   623, 756 other cells        87, 42 other cells
Longest net (um)            103.9                       123.2
Stage slack (ps)            105.0                       9.2
Bus path slack (ps)         105.0                       90.0
==========================  ==========================  ==========================

9. Other long paths
===================

The report also checks that the named buses leave no long path out. It
follows every other wire from a cell output through its repeaters to the
next cells, and walks every other register and macro data pin back to the
registers that start its stage. In run d8590c7 the wires longer than the
quarter edge that remain are single selects, resets, the scan enable and
logic outputs, as the table gives, and none of them is part of a wide data
path.

====================================  =====  ============
Source                                Wires  Longest (um)
====================================  =====  ============
Logic cells                           46     250.8
Tracker reader picks and selects      16     196.0
Data way read selects, 15 of 24       15     208.0
``u_link.u_rx_snoop.head``            9      196.8
Unit resets (``u_reset.unit_rst_n``)  2      204.1
Scan enable (``scan_en``)             1      613.8
Other single registers                6      242.4
====================================  =====  ============

The stages longer than the quarter edge that remain end at control registers
(queue pointers and counters, error counters, the way selects of the data
macros, replay and ordering flags) or at fields of 64 bits or fewer, such as
the line addresses of the fill slots and the parking places and the tag
injection word. The largest groups are given below. Every pin was measured,
because no logic cone exceeds the report's limit of 3,000 nets.

=============================================  ====  ============  ===========================================
End                                            Pins  Longest (um)  Farthest start
=============================================  ====  ============  ===========================================
``u_tracker.u_fill_queue.g_slot.slot_line``    81    162.3         ``u_tracker.reader_select``
``u_lookup.place_line``                        80    229.7         ``u_lookup.correctable``
``u_tracker.g_entry.u_entry.late_tid``         72    186.5         ``u_tracker.u_fill_queue.g_slot.slot_line``
``u_ring.u_config.error_count``                64    303.4         ``u_lookup.uncorrectable``
``u_lookup.stage1``                            48    260.9         ``u_lookup.stage3``
``u_lookup.inject_word``                       42    217.7         ``u_ring.u_config.inject_bit``
``u_tracker.g_entry.u_entry.way``              36    162.4         ``u_lookup.allocate``
``u_tracker.g_entry.u_entry.answered_state``   27    288.6         ``u_lookup.uncorrectable``
``u_tracker.update_line``                      26    157.3         ``u_tracker.fill_pending``
``u_tracker.u_fill_queue.g_slot.state_check``  21    155.2         ``u_tracker.reader_select``
``u_tracker.g_entry.u_entry.late_nid``         18    186.5         ``u_tracker.u_fill_queue.g_slot.slot_line``
``u_lookup.place_id``                          16    314.7         ``u_lookup.uncorrectable``
``u_lookup.inject_way``                        12    224.1         ``u_ring.u_config.inject_tag_enable``
``u_tracker.u_fill_queue.g_slot.slot_way``     12    154.6         ``u_tracker.reader_select``
132 other groups, under 12 pins each           338   774.5
=============================================  ====  ============  ===========================================

10. Open items
==============

The table lists what misses in run d8590c7, with the start of the worst path
where it enters beside the bus, and what the report does not check.

==================================  ==============================================
Item                                State
==================================  ==============================================
Compare tag                         -40.8 ps (e) at 521 end points, from
                                    ``u_lookup.u_tag_0.u_macro``
Tag error injection                 -40.8 ps (e) at 521 end points, from
                                    ``u_lookup.u_tag_0.u_macro``
Tag read data                       -40.8 ps (e) at 520 end points
Ring-stop request, lookup stage     -35.3 ps at 9 end points, from
                                    ``u_tracker.u_fill_queue.issue_pointer``
Link receive flit, port stage       -33.6 ps at 80 end points
Link transmit flit, queue stage     -30.9 ps at 41 end points, from
                                    ``u_tracker.g_entry.u_entry.valid``
Column heads to data-out            -29.7 ps at 13 end points
Line buffers to data flit           -28.9 ps at 8 end points, from
                                    ``u_tracker.g_entry.u_entry.writeback``
Ring westbound, west stage          -22.8 ps at 3 end points
Tag write word                      -21.8 ps (e) at 11 end points
Ring-stop read data, queue stage    -21.1 ps at 15 end points
Data flit to link data queue        -12.8 ps at 2 end points, from
                                    ``u_data_array.read_data``
Read data to link data queue        -12.8 ps at 2 end points
Hit words to stage 3                -10.6 ps at 1 end point, from
                                    ``u_tracker.reader_active``
Ring-stop request, port stage       -3.8 ps at 7 end points, from
                                    ``u_tracker.reader_active``
Victim choice                       -0.5 ps (e) at 1 end point
Hold and the fast corner            Not reported by the bus report
Queue stages inside a station       Storage to head of the ring-stop read queue is
                                    not reported as a stage
Repeater spacing                    Longest ring net 137 um against the 81.62 um
                                    planned
==================================  ==============================================

``make bus-report`` therefore fails on this run, on the stage slack rule.
Its bad-input case, a ring bus named by ports that the block does not have,
fails on the bus nets rule alone.
