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
the north edge. Thirty-four buses therefore run farther than a quarter of
the long edge, 478.17 / 4 = 119.54 um. This document gives for each of them
its layers, repeaters, stations and worst routed stage slack. Their
placement is specified in the Adamite-CA specification, sections 8.2 to 8.5.

Every figure comes from the bus report on one routed database, that of run
route-8 (flow of commit 229b8ad). The run has five timing ECO rounds, each
on wires extracted by OpenRCX as sign-off extracts them. The bus report ran
on that database in checkout 06cf86f, whose layout files are identical to
those of route-8. The sign-off checkout, commit 2f05d84, rebuilds the same
layout.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-8, flow of commit 229b8ad
Database                    ``6_final.odb`` of the flow (routed, five timing
                            ECO rounds, filled), with ``6_final.spef``
                            extracted from its wires by OpenRCX
Bus report                  Commit bd5a84f, unchanged at 06cf86f, the
                            checkout that ran it
Corner                      SS, 0.63 V, 100 C, setup only
Clock                       Propagated, 769 ps, setup uncertainty 23 ps
Derates                     Cells and wires 1.05 late, SRAM cells 1.10 late
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro pin is therefore an estimate, marked (e) in the tables. In
run route-8 these are the slacks of the column reads, the array's write
data, set index and enables, the tag read data, the tag's write word and set
index and the victim choice. The stage slacks of the compare tag and the tag
error injection are estimates too, because their worst path starts at a tag
macro, and so are both slacks of the ring-stop request's lookup stage, whose
paths end at a tag macro's set index.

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

The table lists the 35 buses of run route-8, with the stage slack and the
slack of the bus's own paths. The ring line to line buffers measures
113.9 um in this run, under the quarter edge, and stays in the tables beside
the buses that are longer.

================================  ======  ======  ==============  =========  ========  ==========  ==========
Bus                               Bits    Length  Main layers     Repeaters  Stations  Stage       Bus path
                                          (um)                                         slack (ps)  slack (ps)
================================  ======  ======  ==============  =========  ========  ==========  ==========
Ring eastbound                    288     642.4   M6 73%          2,036      288       19.5        19.5
Ring westbound                    288     627.7   M6 78%          2,541      288       5.4         5.4
Column 0 read                     256     271.6   M5 42%, M3 26%  671        None      37.2 (e)    37.2 (e)
Column 1 read                     256     274.2   M5 41%, M3 29%  566        None      33.7 (e)    33.7 (e)
Column 2 read                     256     275.2   M5 48%, M3 22%  570        None      93.3 (e)    93.3 (e)
Column 3 read                     256     275.8   M5 41%, M3 28%  568        None      66.3 (e)    66.3 (e)
Column heads to data-out          512     222.7   M6 28%, M4 17%  1,106      None      12.6        12.6
Write data, lower half            256     301.8   M6 35%, M5 23%  1,731      None      95.5 (e)    95.5 (e)
Write data, upper half            256     303.0   M6 30%, M5 26%  1,825      None      90.5 (e)    90.5 (e)
Array set index                   8       478.0   M6 51%, M7 20%  157        None      49.2 (e)    49.2 (e)
Write enables, access strobes     48      492.1   M6 48%, M7 20%  217        None      36.0 (e)    36.0 (e)
Tag read data                     768     279.2   M6 25%, M3 22%  192        None      20.8 (e)    20.8 (e)
Compare tag                       32      378.9   M6 26%, M3 24%  546        None      20.8 (e)    37.7
Tag error injection               64      361.4   M6 36%, M4 20%  301        None      20.8 (e)    62.6
Tag write word                    64      394.3   M6 29%, M5 22%  2,338      None      30.4 (e)    30.4 (e)
Tag set index                     8       496.9   M6 24%, M3 22%  513        None      13.7 (e)    13.7 (e)
Hit words to stage 3              64      265.3   M4 27%, M6 27%  450        None      38.7        47.0
Victim choice                     36      286.4   M6 38%, M7 17%  174        None      14.5 (e)    14.5 (e)
Link receive flit                 256     219.8   M5 38%, M3 27%  1,982      256       17.0        17.0
Link transmit flit                256     261.4   M3 27%, M6 21%  1,013      256       11.1        11.1
Home and snoop messages           81, 82  251.3   M3 33%, M2 26%  1,649      None      19.6        19.6
Ring-stop write data              256     521.7   M6 33%, M4 27%  4,219      1,024     15.9        26.5
Ring-stop read data               256     454.6   M6 40%, M7 20%  1,876      1,024     20.5        39.1
Ring-stop request                 80      623.6   M6 36%, M4 21%  635        288       11.6        28.2
Ring-stop responses               32      307.2   M3 22%, M4 19%  396        None      30.9        30.9
Link data to line buffers         256     150.2   M5 38%, M3 30%  296        None      122.1       181.8
Ring line to line buffers         512     113.9   M3 34%, M4 28%  1,117      None      122.1       259.0
Line buffers to fill queue        512     225.9   M3 48%, M2 18%  312        None      14.9        228.4
Line buffers to data flit         256     235.0   M3 43%, M2 18%  126        None      14.9        159.7
Fill queue to write data          512     440.4   M6 36%, M4 23%  1,580      None      15.9        163.4
Read data to link data queue      256     364.9   M6 38%, M4 19%  768        None      18.7        48.1
Data flit to link data queue      256     256.3   M5 31%, M3 21%  462        None      18.7        113.5
Read data to victim register      256     433.0   M6 41%, M7 19%  1,139      None      70.9        88.5
Allocated line address            40      180.3   M3 39%, M2 22%  745        None      103.3       103.3
Line check bits                   20      253.9   M4 31%, M2 21%  96         None      63.9        121.3
================================  ======  ======  ==============  =========  ========  ==========  ==========

Every stage of every bus has a positive setup slack. The least is 5.4 ps,
on the west stage of the ring westbound, which ends at the west edge pins.
Next come the port stage of the link transmit flit with 11.1 ps and the port
stage of the ring-stop request with 11.6 ps. Every other stage has 12.6 ps
or more.

3. Ring through buses
=====================

Each through bus enters on one short edge and leaves on the other at the
same height, level with the middle row of the macro field, and passes
exactly one station, because the ring's hop timing is fixed. Both stations
(``u_station``) are placed in the station channel between the second and
third columns, at x = 282 to 294 um. With 350 ps outside the block on each
side, a stage has 769 - 350 - 23 = 396 ps inside it.

The 576 station registers fill the channel beside the middle row, 83.7 um
tall, and a bit's register need not be level with its pins, so a bit climbs
on the way in and again on the way out. In run route-8 the buses therefore
measure 642.4 um (eastbound) and 627.7 um (westbound) against the 478.17 um
long edge.

3.1 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in
                            (282.0, 86.8) to (293.3, 170.5) um
Length                      642.4 um, west stage 373.7 um, east stage 269.2 um
Layers                      M6 73%, M4 12%, M7 10%, M5 4%, M3 1%, M2 1% of
                            162,387 um
Repeaters                   2,036 (1,116 west, 920 east), 8 other cells
Longest net                 199.2 um
Stage slack                 West 38.8 ps, east 19.5 ps
==========================  ====================================================

3.2 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-8. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in
                            (282.6, 86.8) to (293.9, 170.5) um
Length                      627.7 um, east stage 270.5 um, west stage 359.1 um
Layers                      M6 78%, M4 8%, M7 7%, M5 4%, M3 1%, M2 1% of
                            159,021 um
Repeaters                   2,541 (1,170 east, 1,371 west), 3 other cells
Longest net                 161.0 um
Stage slack                 East 39.4 ps, west 5.4 ps
==========================  ====================================================

The west stage holds the least slack of all the buses. Its worst path runs
from the station register of bit 250 (``u_station.ring_w_out[250]``) to the
pin ``ring_w_out[250]``.

The specification plans repeaters at most 81.62 um apart. The longest ring
net, on the eastbound bus, spans 199.2 um, so some repeaters stand farther
apart than planned.

4. Data array buses
===================

4.1 Column read
---------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers (``u_data_array.column_head_0`` to ``_3``), with one
OR per bit in every tile's channel. The table gives the four columns in run
route-8. No column has a station, and the tiles' OR cells and the way gating
count as other cells.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Length (um)                 271.6        274.2        275.2        275.8
M5 share                    42%          41%          48%          41%
M3 share                    26%          29%          22%          28%
M4 share                    15%          14%          13%          14%
M7 share                    11%          11%          13%          12%
M2 share                    4%           4%           4%           4%
M6 share                    2%           1%           0%           1%
Wire (um)                   78,765       75,861       74,099       75,445
Repeaters                   671          566          570          568
Other cells                 768          768          768          768
Longest net (um)            94.8         91.2         92.0         95.3
Stage slack (ps)            37.2 (e)     33.7 (e)     93.3 (e)     66.3 (e)
==========================  ===========  ===========  ===========  ===========

The columns run mostly on M5 and M3 in the way channels, where section 8.5
of the specification plans M5 and M7.

4.2 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register (``u_data_array.read_data``) ORs the
heads of its two columns, and the half-line syndromes
(``u_data_out.lower_syndrome`` and ``upper_syndrome``) are computed from the
same sums in the data-out area at the west end of the north band. The table
gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      222.7 um
Layers                      M6 28%, M4 17%, M3 16%, M2 16%, M5 14%, M7 9% of
                            93,915 um
Repeaters                   1,106, and 1,532 other cells
Longest net                 106.1 um
Stage slack                 12.6 ps
==========================  ====================================================

4.3 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0
to 255 and 256 to 511) sits above its two columns and drives the write data
pins of twelve macros. The table gives both halves in run route-8.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Length (um)                 301.8                       303.0
Layers                      M6 35%, M5 23%, M7 21%,     M6 30%, M5 26%, M7 20%,
                            M4 10%, M3 8%, M2 3%        M4 11%, M3 10%, M2 3%
Wire (um)                   165,759                     152,097
Repeaters                   1,731, 1 other cell         1,825, 2 other cells
Longest net (um)            295.3                       294.1
Stage slack (ps)            95.5 (e)                    90.5 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 295.3 um (lower) and 294.1 um
(upper) from its driver, against the 252 um height of the field.

4.4 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register
(``u_lookup.stage2``). The write enable and access strobe of each macro are
decoded from 15 groups of registers. The scan enable also reaches the
strobes, but it is held low in the functional mode and is left out. The
table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 478.0                       492.1
Layers                      M6 51%, M7 20%, M4 11%,     M6 48%, M7 20%, M5 10%,
                            M5 10%, M3 4%, M2 3%        M3 10%, M4 8%, M2 4%
Wire (um)                   10,594                      14,961
Repeaters                   157, 1 other cell           217, 102 other cells
Longest net (um)            249.9                       182.3
Stage slack (ps)            49.2 (e)                    36.0 (e)
==========================  ==========================  ==========================

5. Tag row buses
================

5.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the
lookup's A2 word registers (``u_lookup.word``, 768 bits) and, through the
check and compare logic, to the syndrome, hit and error flag registers
beside them. The table gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      279.2 um
Layers                      M6 25%, M3 22%, M4 22%, M5 19%, M2 9%, M7 3% of
                            43,639 um
Repeaters                   192, and 3,005 other cells
Longest net                 124.9 um
Stage slack                 20.8 ps (e), the same on the bus path
==========================  ====================================================

The worst path runs from the read data of tag macro 6
(``u_lookup.u_tag_6.u_macro``) to a hit flag (``u_lookup.hit_way[6]``).

5.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread
along the tag row to the check and compare logic of all twelve ways. They
end at the same registers as the tag read data. The table gives both buses
in run route-8.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Length (um)                 378.9                       361.4
Layers                      M6 26%, M3 24%, M4 18%,     M6 36%, M4 20%, M3 15%,
                            M2 14%, M5 10%, M7 8%       M5 13%, M2 12%, M7 5%
Wire (um)                   33,808                      23,764
Repeaters                   546, 3,197 other cells      301, 2,012 other cells
Longest net (um)            110.6                       149.0
Stage slack (ps)            20.8 (e)                    20.8 (e)
Bus path slack (ps)         37.7                        62.6
==========================  ==========================  ==========================

Both stage slacks are that of the tag read data's worst path, which starts
at a tag macro. The buses' own paths start at registers and are not
estimates.

5.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins
are driven from (4 groups of source registers for the write word, 44 for the
set index). The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Length (um)                 394.3                       496.9
Layers                      M6 29%, M5 22%, M3 19%,     M6 24%, M3 22%, M7 16%,
                            M4 18%, M2 9%, M7 4%        M2 16%, M5 13%, M4 10%
Wire (um)                   68,375                      14,785
Repeaters                   2,338, 859 other cells      513, 421 other cells
Longest net (um)            123.7                       106.8
Stage slack (ps)            30.4 (e)                    13.7 (e)
==========================  ==========================  ==========================

5.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The
victim way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag
macros and the replacement macro. The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 265.3                       286.4
Layers                      M4 27%, M6 27%, M3 16%,     M6 38%, M7 17%, M5 17%,
                            M2 14%, M5 10%, M7 5%       M3 13%, M4 8%, M2 6%
Wire (um)                   50,238                      8,724
Repeaters                   450, 931 other cells        174, 243 other cells
Longest net (um)            105.5                       116.5
Stage slack (ps)            38.7                        14.5 (e)
Bus path slack (ps)         47.0                        14.5 (e)
==========================  ==========================  ==========================

6. Link buses
=============

6.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port
register ``u_link.rx_flit`` under its pins, and goes on to the receive
queues of data, snoops and completions. The table gives the bus in run
route-8.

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
Longest net                 106.5 um
Stage slack                 Port 17.0 ps, queue 35.1 ps (bus path 92.1 ps)
==========================  ====================================================

6.2 Link transmit flit
----------------------

The transmit flit is chosen from the heads of the home, data and snoop
queues (``u_link.u_tx_hom``, ``u_tx_drs``, ``u_tx_snoop``) into the port
register ``u_link.lnk_tx_flit``, which drives the north pins. The table
gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.lnk_tx_flit``, 256 registers in
                            (81.9, 320.9) to (150.9, 327.7) um
Length                      261.4 um, queue stage 237.8 um, port stage 31.9 um
Layers                      M3 27%, M6 21%, M4 19%, M5 14%, M2 12%, M7 7% of
                            37,162 um
Repeaters                   1,013 (501 queue, 512 port), 703 other cells
Longest net                 108.3 um
Stage slack                 Queue 15.1 ps (bus path 64.9 ps), port 11.1 ps
==========================  ====================================================

6.3 Home and snoop messages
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
Repeaters                   1,649, and 2,691 other cells
Longest net                 118.5 um
Stage slack                 19.6 ps
==========================  ====================================================

7. Ring-stop buses
==================

7.1 Ring-stop write data
------------------------

Write data enters on the west edge into the four write beat registers
(``u_ring.write_beats``) and goes from there to the write-data register of
the array, whose upper half stands above the east columns. The table gives
the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.write_beats``, 1,024 registers in
                            (12.2, 171.1) to (96.4, 242.9) um
Length                      521.7 um, port stage 114.7 um, array stage 460.1 um
Layers                      M6 33%, M4 27%, M5 13%, M7 12%, M3 8%, M2 6% of
                            203,601 um
Repeaters                   4,219 (1,134 port, 3,085 array), 2,639 other cells
Longest net                 126.5 um
Stage slack                 Port 24.6 ps (bus path 26.5 ps), array 15.9 ps
                            (bus path 65.8 ps)
==========================  ====================================================

7.2 Ring-stop read data
-----------------------

Read data leaves the data-out register (``u_data_array.read_data``) in the
north band, is corrected, and is written into the read queue
(``u_ring.u_read_data``) under the ring-stop pins. The table gives the bus
in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.u_read_data``, 1,024 registers in
                            (2.7, 214.5) to (33.5, 313.6) um
Length                      454.6 um, queue stage 444.8 um, port stage 30.8 um
Layers                      M6 40%, M7 20%, M4 19%, M5 9%, M3 6%, M2 6% of
                            155,710 um
Repeaters                   1,876 (1,364 queue, 512 port), 1,922 other cells
Longest net                 147.2 um
Stage slack                 Queue 20.5 ps (bus path 39.1 ps), port 111.5 ps
==========================  ====================================================

7.3 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives
the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in
                            (103.6, 150.2) to (169.8, 281.5) um
Length                      623.6 um, port stage 276.3 um, lookup stage 498.1 um
Layers                      M6 36%, M4 21%, M5 14%, M7 11%, M3 10%, M2 7% of
                            25,145 um
Repeaters                   635 (322 port, 313 lookup), 751 other cells
Longest net                 115.4 um
Stage slack                 Port 11.6 ps (bus path 28.2 ps), lookup 13.7 ps
                            (e) (bus path 29.7 ps (e))
==========================  ====================================================

The worst path of the lookup stage and its bus path both end at the set
index pins of tag macro 11 (``u_lookup.u_tag_11.u_macro``), so both slacks
are estimates.

7.4 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into
the response queue (``u_ring.u_response``) under the ring-stop pins. The
table gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      307.2 um
Layers                      M3 22%, M4 19%, M5 17%, M2 16%, M6 13%, M7 12% of
                            14,783 um
Repeaters                   396, and 348 other cells
Longest net                 112.2 um
Stage slack                 30.9 ps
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
(``u_ring.write_beats``). The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 150.2                       113.9
Layers                      M5 38%, M3 30%, M4 15%,     M3 34%, M4 28%, M5 17%,
                            M2 9%, M7 6%, M6 2%         M2 14%, M6 5%, M7 2%
Wire (um)                   29,029                      31,240
Repeaters                   296, 512 other cells        1,117, 1,024 other cells
Longest net (um)            99.9                        93.2
Stage slack (ps)            122.1                       122.1
Bus path slack (ps)         181.8                       259.0
==========================  ==========================  ==========================

8.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half
a line at a time for the tracker's data flit register
(``u_tracker.drs_flit``). Both pass the nine entries' multiplexer. The table
gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 225.9                       235.0
Layers                      M3 48%, M2 18%, M5 13%,     M3 43%, M2 18%, M4 13%,
                            M4 12%, M6 5%, M7 4%        M5 11%, M7 8%, M6 8%
Wire (um)                   46,270                      45,101
Repeaters                   312, 3,206 other cells      126, 2,350 other cells
Longest net (um)            118.0                       119.8
Stage slack (ps)            14.9                        14.9
Bus path slack (ps)         228.4                       159.7
==========================  ==========================  ==========================

8.3 Fill data
-------------

The fill queue sends its line to the write-data register of the array,
beside the ring-stop write data. The table gives the bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      440.4 um
Layers                      M6 36%, M4 23%, M5 14%, M7 13%, M3 8%, M2 5% of
                            170,174 um
Repeaters                   1,580, and 1,103 other cells
Longest net                 126.5 um
Stage slack                 15.9 ps (bus path 163.4 ps)
==========================  ====================================================

8.4 Data flits to the link
--------------------------

The link's data queue takes a flit either from the data-out register,
corrected and formed by the snoop responder, or from the tracker's data flit
register. The table gives both buses in run route-8.

==========================  ==========================  ==========================
Item                        Read data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 364.9                       256.3
Layers                      M6 38%, M4 19%, M7 18%,     M5 31%, M3 21%, M4 18%,
                            M5 10%, M2 8%, M3 7%        M7 16%, M2 9%, M6 5%
Wire (um)                   111,856                     36,145
Repeaters                   768, 2,939 other cells      462, 2,307 other cells
Longest net (um)            147.2                       122.8
Stage slack (ps)            18.7                        18.7
Bus path slack (ps)         48.1                        113.5
==========================  ==========================  ==========================

8.5 Victim data
---------------

A modified victim's line is read through the data-out path into the
tracker's victim register (``u_tracker.victim_data``). The table gives the
bus in run route-8.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      433.0 um
Layers                      M6 41%, M7 19%, M4 19%, M5 9%, M2 6%, M3 6% of
                            122,054 um
Repeaters                   1,139, and 632 other cells
Longest net                 147.2 um
Stage slack                 70.9 ps (bus path 88.5 ps)
==========================  ====================================================

8.6 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``), and the 20 check bits of the ring
line at the head (``u_lookup.line_check``) go to the lookup's stage 3
register and to the check bits of the line buffers. The table gives both
buses in run route-8.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 180.3                       253.9
Layers                      M3 39%, M2 22%, M5 17%,     M4 31%, M2 21%, M5 20%,
                            M4 14%, M6 6%, M7 2%        M3 16%, M6 11%, M7 1%
Wire (um)                   27,288                      6,693
Repeaters                   745, 747 other cells        96, 43 other cells
Longest net (um)            102.3                       114.6
Stage slack (ps)            103.3                       63.9
Bus path slack (ps)         103.3                       121.3
==========================  ==========================  ==========================

9. Other long paths
===================

The report also checks that the named buses leave no long path out. It
follows every other wire from a cell output through its repeaters to the
next cells, and walks every other register and macro data pin back to the
registers that start its stage. The table gives the wires longer than the
quarter edge that remain in run route-8, grouped by their source. Apart from
the outputs of logic cells, no group has more than 17 wires.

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
registers or at fields of 64 bits or fewer. The table gives the largest
groups with the farthest start of each. Every pin was measured, because no
logic cone exceeds the report's limit of 3,000 nets.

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
164 other groups, under 12 pins each          450   775.9
============================================  ====  ============  ======================================

10. Open items
==============

In run route-8 every stage of every bus meets setup at the slow corner. The
table lists what the report does not check and what stays open on the
buses.

==================================  ==============================================
Item                                State
==================================  ==============================================
Hold and the fast corner            Not reported by the bus report
Queue stages inside a station       Storage to head of the ring-stop read queue is
                                    not reported as a stage
Slacks at the macros                Estimates, because the SRAM timing views are
                                    typical only
Repeater spacing                    Longest ring net 199.2 um against the 81.62 um
                                    planned
==================================  ==============================================

``make bus-report`` passes on this run: every bus is matched, every section
is computed and every stage of a bus longer than the quarter edge has 0.0 ps
or more. Its bad-input case, a ring bus named by ports that the block does
not have, fails on the bus nets rule alone.
