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

Every figure comes from the bus report on one routed database, the run that
the table names, route-6c, with three timing ECO rounds. The bus report of
the commit that the table gives was run on it. Two runs of the flow at
commit 9a2b214, one of them from a clean checkout, gave the same report in
every figure. The final run route-7l, with the grid's M7 straps and five
ECO rounds, was reported by the bus report of the sign-off checkout
(6bb33f4), where every stage of every bus meets setup at SS, the least by
+1.3 ps on the link transmit data's output stage. Its tables are not
repeated here.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-6c, commit 5566003
Database                    ``6_final.odb`` of the flow (routed, three timing
                            ECO rounds, filled), with ``6_final.spef``
                            extracted from its wires
Bus report                  Commit bd5a84f, unchanged at 76ed50e, the
                            checkout that ran it
Corner                      SS, 0.63 V, 100 C, setup only
Clock                       Propagated, 769 ps, setup uncertainty 23 ps
Derates                     Cells and wires 1.05 late, SRAM cells 1.10 late
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro (the column reads, the array's write data, set index and
enables, the tag words, the tag's write word and set index, the ring-stop
request's paths into that set index, and the victim choice) is therefore an
estimate, marked (e) in the tables.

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

The table lists the 35 buses of run route-6c, with the stage slack and the
slack of the bus's own paths. The ring line to line buffers measures
114.9 um in this run, under the quarter edge, and stays in the tables beside
the buses that are longer.

================================  ======  ======  ==============  =========  ========  ==========  ==========
Bus                               Bits    Length  Main layers     Repeaters  Stations  Stage       Bus path
                                          (um)                                         slack (ps)  slack (ps)
================================  ======  ======  ==============  =========  ========  ==========  ==========
Ring eastbound                    288     623.9   M6 73%          2,073      288       7.4         7.4
Ring westbound                    288     635.2   M6 71%          2,561      288       1.0         1.0
Column 0 read                     256     275.5   M5 41%, M3 29%  678        None      16.0 (e)    16.0 (e)
Column 1 read                     256     277.1   M5 45%, M3 27%  575        None      11.9 (e)    11.9 (e)
Column 2 read                     256     276.3   M5 48%, M3 25%  568        None      14.2 (e)    14.2 (e)
Column 3 read                     256     274.7   M5 40%, M3 34%  569        None      14.6 (e)    14.6 (e)
Column heads to data-out          512     226.4   M6 28%, M4 19%  1,359      None      9.4         9.4
Write data, lower half            256     302.9   M6 36%, M5 23%  2,174      None      22.2 (e)    22.2 (e)
Write data, upper half            256     298.9   M6 29%, M5 26%  2,584      None      22.2 (e)    22.2 (e)
Array set index                   8       490.4   M6 59%, M7 17%  151        None      15.5 (e)    15.5 (e)
Write enables, access strobes     48      495.4   M6 39%, M7 16%  205        None      28.4 (e)    28.4 (e)
Tag read data                     768     263.9   M6 25%, M4 21%  270        None      10.6        12.2 (e)
Compare tag                       32      324.3   M6 27%, M3 25%  544        None      10.6        10.6
Tag error injection               64      370.0   M6 36%, M4 22%  339        None      10.6        18.0
Tag write word                    64      398.5   M6 31%, M5 21%  4,024      None      12.3 (e)    12.3 (e)
Tag set index                     8       462.3   M6 25%, M3 24%  476        None      13.6 (e)    13.6 (e)
Hit words to stage 3              64      250.4   M4 30%, M2 22%  361        None      12.2        14.8
Victim choice                     36      281.1   M6 40%, M5 22%  177        None      11.9 (e)    11.9 (e)
Link receive flit                 256     217.8   M5 42%, M3 26%  1,495      256       7.7         7.7
Link transmit flit                256     241.5   M3 30%, M6 21%  955        256       12.0        22.6
Home and snoop messages           81, 82  234.3   M3 32%, M2 28%  1,578      None      22.0        22.0
Ring-stop write data              256     524.4   M6 33%, M4 25%  3,964      1,024     10.2        23.9
Ring-stop read data               256     455.5   M6 35%, M4 23%  2,046      1,024     12.2        18.1
Ring-stop request                 80      638.7   M6 37%, M4 22%  513        288       10.1        13.6 (e)
Ring-stop responses               32      318.7   M4 21%, M3 21%  415        None      22.5        22.5
Link data to line buffers         256     152.2   M5 36%, M3 29%  307        None      67.5        164.4
Ring line to line buffers         512     114.9   M3 32%, M4 27%  1,221      None      67.5        202.6
Line buffers to fill queue        512     207.8   M3 49%, M2 19%  333        None      9.7         201.9
Line buffers to data flit         256     230.8   M3 45%, M2 18%  123        None      11.8        134.2
Fill queue to write data          512     435.0   M6 36%, M4 21%  1,843      None      10.2        109.9
Read data to link data queue      256     378.0   M6 32%, M4 23%  861        None      10.2        20.1
Data flit to link data queue      256     265.7   M5 31%, M3 19%  421        None      10.2        30.5
Read data to victim register      256     434.0   M6 36%, M4 22%  1,356      None      60.1        79.7
Allocated line address            40      203.3   M3 36%, M2 22%  775        None      28.4        28.4
Line check bits                   20      255.1   M2 23%, M4 21%  100        None      12.9        17.4
================================  ======  ======  ==============  =========  ========  ==========  ==========

Every stage of every bus has a positive setup slack. The least are on the
stages that end or start at the block's pins, 1.0 ps on the west stage of
the ring westbound, 7.4 ps on the east stage of the ring eastbound and
7.7 ps on the port stage of the link receive flit. Every other stage has
9.4 ps or more.

3. Ring through buses
=====================

Each through bus enters on one short edge and leaves on the other at the
same height, level with the middle row of the macro field, and passes
exactly one station, because the ring's hop timing is fixed. Both stations
(``u_station``) are placed in the station channel between the second and
third columns, at x = 282 to 294 um. With 350 ps outside the block on each
side, a stage has 769 - 350 - 23 = 396 ps inside it.

The 576 station registers fill the channel beside the middle row, 83 um
tall, and a bit's register need not be level with its pins, so a bit climbs
on the way in and again on the way out. In run route-6c the buses therefore
measure 623.9 um (eastbound) and 635.2 um (westbound) against the 478 um
die.

3.1 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in
                            (282.0, 87.6) to (293.9, 170.5) um
Length                      623.9 um, west stage 364.2 um, east stage 260.2 um
Layers                      M6 73%, M4 13%, M7 7%, M5 4%, M2 2%, M3 1% of
                            157,039 um
Repeaters                   2,073 (1,165 west, 908 east), 9 other cells
Longest net                 192.1 um
Stage slack                 West 25.2 ps, east 7.4 ps
==========================  ====================================================

3.2 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-6c. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in
                            (282.0, 86.8) to (293.9, 170.5) um
Length                      635.2 um, east stage 274.4 um, west stage 360.8 um
Layers                      M6 71%, M4 12%, M7 6%, M5 6%, M2 3%, M3 3% of
                            161,004 um
Repeaters                   2,561 (1,059 east, 1,502 west), 4 other cells
Longest net                 178.3 um
Stage slack                 East 23.4 ps, west 1.0 ps
==========================  ====================================================

The specification plans repeaters at most 81.62 um apart. The longest ring
net, on the eastbound bus, spans 192.1 um, so some repeaters stand farther
apart than planned.

4. Data array buses
===================

4.1 Column read
---------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers (``u_data_array.column_head_0`` to ``_3``), with one
OR per bit in every tile's channel. The table gives the four columns in run
route-6c. No column has a station, and the tiles' OR cells and the way gating
count as other cells.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Length (um)                 275.5        277.1        276.3        274.7
M3 share                    29%          27%          25%          34%
M5 share                    41%          45%          48%          40%
M4 share                    14%          14%          14%          14%
M7 share                    8%           8%           10%          7%
M2 and M6 share             8%           5%           3%           5%
Wire (um)                   79,130       76,015       74,080       75,993
Repeaters                   678          575          568          569
Other cells                 768          768          768          768
Longest net (um)            89.8         94.3         91.1         96.3
Stage slack (ps)            16.0 (e)     11.9 (e)     14.2 (e)     14.6 (e)
==========================  ===========  ===========  ===========  ===========

The columns run mostly on M5 and M3 in the way channels, where section 8.5
of the specification plans M5 and M7.

4.2 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register (``u_data_array.read_data``) ORs the
heads of its two columns, and the half-line syndromes
(``u_data_out.lower_syndrome`` and ``upper_syndrome``) are computed from the
same sums in the data-out area at the west end of the north band. The table
gives the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      226.4 um
Layers                      M6 28%, M4 19%, M3 16%, M2 15%, M5 12%, M7 9% of
                            90,579 um
Repeaters                   1,359, and 1,533 other cells
Longest net                 98.7 um
Stage slack                 9.4 ps
==========================  ====================================================

4.3 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0
to 255 and 256 to 511) sits above its two columns and drives the write data
pins of twelve macros. The table gives both halves in run route-6c.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Length (um)                 302.9                       298.9
Layers                      M6 36%, M5 23%, M7 20%,     M6 29%, M5 26%, M7 19%,
                            M3 9%, M4 9%, M2 3%         M3 11%, M4 11%, M2 3%
Wire (um)                   164,703                     155,146
Repeaters                   2,174, 3 other cells        2,584, 6 other cells
Longest net (um)            265.0                       295.7
Stage slack (ps)            22.2 (e)                    22.2 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 265.0 um (lower) and 295.7 um
(upper) from its driver, against the 252 um height of the field.

4.4 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register
(``u_lookup.stage2``). The write enable and access strobe of each macro are
decoded from 15 groups of registers. The scan enable also reaches the
strobes, but it is held low in the functional mode and is left out. The
table gives both buses in run route-6c.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 490.4                       495.4
Layers                      M6 59%, M7 17%, M5 9%,      M6 39%, M7 16%, M4 14%,
                            M4 8%, M3 5%, M2 3%         M5 13%, M3 10%, M2 7%
Wire (um)                   10,138                      14,449
Repeaters                   151                         205, 100 other cells
Longest net (um)            277.4                       167.2
Stage slack (ps)            15.5 (e)                    28.4 (e)
==========================  ==========================  ==========================

5. Tag row buses
================

5.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the
lookup's A2 word registers (``u_lookup.word``, 768 bits) and, through the
check and compare logic, to the syndrome, hit and error flag registers
beside them. The table gives the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      263.9 um
Layers                      M6 25%, M4 21%, M5 21%, M3 20%, M2 9%, M7 3% of
                            45,352 um
Repeaters                   270, and 3,007 other cells
Longest net                 224.9 um
Stage slack                 10.6 ps (bus path 12.2 ps, estimated)
==========================  ====================================================

5.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread
along the tag row to the check and compare logic of all twelve ways. They
end at the same registers as the tag read data. The table gives both buses
in run route-6c.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Length (um)                 324.3                       370.0
Layers                      M6 27%, M3 25%, M4 17%,     M6 36%, M4 22%, M3 16%,
                            M2 15%, M5 9%, M7 7%        M2 15%, M5 8%, M7 3%
Wire (um)                   32,311                      21,534
Repeaters                   544, 3,197 other cells      339, 2,017 other cells
Longest net (um)            135.5                       171.5
Stage slack (ps)            10.6                        10.6
Bus path slack (ps)         10.6                        18.0
==========================  ==========================  ==========================

5.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins
are driven from (4 groups of source registers for the write word, 44 for the
set index). The table gives both buses in run route-6c.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Length (um)                 398.5                       462.3
Layers                      M6 31%, M5 21%, M3 17%,     M6 25%, M3 24%, M7 16%,
                            M4 15%, M2 10%, M7 6%       M2 15%, M5 10%, M4 10%
Wire (um)                   72,918                      12,829
Repeaters                   4,024, 860 other cells      476, 406 other cells
Longest net (um)            121.6                       103.5
Stage slack (ps)            12.3 (e)                    13.6 (e)
==========================  ==========================  ==========================

5.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The
victim way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag
macros and the replacement macro. The table gives both buses in run route-6c.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 250.4                       281.1
Layers                      M4 30%, M2 22%, M6 22%,     M6 40%, M5 22%, M4 11%,
                            M3 15%, M5 7%, M7 4%        M7 10%, M3 10%, M2 7%
Wire (um)                   47,474                      10,568
Repeaters                   361, 925 other cells        177, 244 other cells
Longest net (um)            113.6                       114.1
Stage slack (ps)            12.2                        11.9 (e)
Bus path slack (ps)         14.8                        11.9 (e)
==========================  ==========================  ==========================

6. Link buses
=============

6.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port
register ``u_link.rx_flit`` under its pins, and goes on to the receive
queues of data, snoops and completions. The table gives the bus in run
route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (10.8, 321.2)
                            to (75.5, 340.1) um
Length                      217.8 um, port stage 31.3 um, queue stage 207.3 um
Layers                      M5 42%, M3 26%, M4 12%, M7 8%, M6 7%, M2 6% of
                            44,023 um
Repeaters                   1,495 (925 port, 570 queue), 2,474 other cells
Longest net                 120.4 um
Stage slack                 Port 7.7 ps, queue 15.1 ps (bus path 124.1 ps)
==========================  ====================================================

6.2 Link transmit flit
----------------------

The transmit flit is chosen from the heads of the home, data and snoop
queues (``u_link.u_tx_hom``, ``u_tx_drs``, ``u_tx_snoop``) into the port
register ``u_link.lnk_tx_flit``, which drives the north pins. The table
gives the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.lnk_tx_flit``, 256 registers in
                            (82.0, 320.9) to (149.7, 327.4) um
Length                      241.5 um, queue stage 220.8 um, port stage 31.2 um
Layers                      M3 30%, M6 21%, M4 19%, M5 13%, M2 12%, M7 5% of
                            34,894 um
Repeaters                   955 (443 queue, 512 port), 699 other cells
Longest net                 112.7 um
Stage slack                 Queue 12.0 ps (bus path 28.4 ps), port 22.6 ps
==========================  ====================================================

6.3 Home and snoop messages
---------------------------

Home and snoop messages, formed from 55 groups of sources, are written into
the link's transmit queues (``u_link.u_tx_hom`` with 81-bit entries and
``u_link.u_tx_snoop`` with 82-bit entries). The table gives the bus in run
route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      234.3 um
Layers                      M3 32%, M2 28%, M4 17%, M6 9%, M5 7%, M7 6% of
                            51,683 um
Repeaters                   1,578, and 2,680 other cells
Longest net                 120.7 um
Stage slack                 22.0 ps
==========================  ====================================================

7. Ring-stop buses
==================

7.1 Ring-stop write data
------------------------

Write data enters on the west edge into the four write beat registers
(``u_ring.write_beats``) and goes from there to the write-data register of
the array, whose upper half stands above the east columns. The table gives
the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.write_beats``, 1,024 registers in
                            (8.8, 167.3) to (94.7, 240.7) um
Length                      524.4 um, port stage 131.6 um, array stage 465.5 um
Layers                      M6 33%, M4 25%, M5 12%, M7 12%, M2 10%, M3 9% of
                            202,119 um
Repeaters                   3,964 (660 port, 3,304 array), 2,560 other cells
Longest net                 140.8 um
Stage slack                 Port 18.7 ps (bus path 89.0 ps), array 10.2 ps
                            (bus path 23.9 ps)
==========================  ====================================================

7.2 Ring-stop read data
-----------------------

Read data leaves the data-out register (``u_data_array.read_data``) in the
north band, is corrected, and is written into the read queue
(``u_ring.u_read_data``) under the ring-stop pins. The table gives the bus
in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.u_read_data``, 1,024 registers in
                            (2.7, 221.3) to (34.2, 315.5) um
Length                      455.5 um, queue stage 436.7 um, port stage 31.5 um
Layers                      M6 35%, M4 23%, M7 16%, M5 9%, M2 9%, M3 7% of
                            149,514 um
Repeaters                   2,046 (1,479 queue, 567 port), 1,910 other cells
Longest net                 129.9 um
Stage slack                 Queue 12.2 ps (bus path 18.1 ps), port 138.3 ps
==========================  ====================================================

7.3 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives
the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in
                            (105.2, 151.6) to (165.2, 278.5) um
Length                      638.7 um, port stage 268.8 um, lookup stage 463.5 um
Layers                      M6 37%, M4 22%, M5 13%, M3 11%, M7 10%, M2 7% of
                            24,756 um
Repeaters                   513 (236 port, 277 lookup), 751 other cells
Longest net                 112.0 um
Stage slack                 Port 10.1 ps (bus path 36.0 ps), lookup 12.0 ps
                            (bus path 13.6 ps, estimated)
==========================  ====================================================

The bus path of the lookup stage ends at the set index pins of a tag macro,
so its slack is an estimate.

7.4 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into
the response queue (``u_ring.u_response``) under the ring-stop pins. The
table gives the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      318.7 um
Layers                      M4 21%, M3 21%, M6 17%, M5 16%, M2 14%, M7 11% of
                            15,142 um
Repeaters                   415, and 347 other cells
Longest net                 115.4 um
Stage slack                 22.5 ps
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
(``u_ring.write_beats``). The table gives both buses in run route-6c.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 152.2                       114.9
Layers                      M5 36%, M3 29%, M4 13%,     M3 32%, M4 27%, M5 16%,
                            M7 9%, M2 8%, M6 5%         M2 15%, M6 8%, M7 2%
Wire (um)                   29,126                      31,849
Repeaters                   307, 513 other cells        1,221, 1,024 other cells
Longest net (um)            103.4                       84.6
Stage slack (ps)            67.5                        67.5
Bus path slack (ps)         164.4                       202.6
==========================  ==========================  ==========================

8.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half
a line at a time for the tracker's data flit register
(``u_tracker.drs_flit``). Both pass the nine entries' multiplexer. The table
gives both buses in run route-6c.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 207.8                       230.8
Layers                      M3 49%, M2 19%, M5 15%,     M3 45%, M2 18%, M5 13%,
                            M4 10%, M6 4%, M7 3%        M4 11%, M6 6%, M7 6%
Wire (um)                   45,514                      43,484
Repeaters                   333, 3,198 other cells      123, 2,347 other cells
Longest net (um)            116.3                       117.5
Stage slack (ps)            9.7                         11.8
Bus path slack (ps)         201.9                       134.2
==========================  ==========================  ==========================

8.3 Fill data
-------------

The fill queue sends its line to the write-data register of the array,
beside the ring-stop write data. The table gives the bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      435.0 um
Layers                      M6 36%, M4 21%, M7 13%, M5 12%, M2 10%, M3 9% of
                            168,928 um
Repeaters                   1,843, and 1,024 other cells
Longest net                 140.8 um
Stage slack                 10.2 ps (bus path 109.9 ps)
==========================  ====================================================

8.4 Data flits to the link
--------------------------

The link's data queue takes a flit either from the data-out register,
corrected and formed by the snoop responder, or from the tracker's data flit
register. The table gives both buses in run route-6c.

==========================  ==========================  ==========================
Item                        Read data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 378.0                       265.7
Layers                      M6 32%, M4 23%, M7 14%,     M5 31%, M3 19%, M7 18%,
                            M2 12%, M5 10%, M3 8%       M4 18%, M2 8%, M6 6%
Wire (um)                   106,014                     38,717
Repeaters                   861, 2,913 other cells      421, 2,307 other cells
Longest net (um)            129.9                       110.2
Stage slack (ps)            10.2                        10.2
Bus path slack (ps)         20.1                        30.5
==========================  ==========================  ==========================

8.5 Victim data
---------------

A modified victim's line is read through the data-out path into the
tracker's victim register (``u_tracker.victim_data``). The table gives the
bus in run route-6c.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      434.0 um
Layers                      M6 36%, M4 22%, M7 15%, M2 11%, M5 10%, M3 8% of
                            117,457 um
Repeaters                   1,356, and 606 other cells
Longest net                 129.9 um
Stage slack                 60.1 ps (bus path 79.7 ps)
==========================  ====================================================

8.6 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``), and the 20 check bits of the ring
line at the head (``u_lookup.line_check``) go to the lookup's stage 3
register and to the check bits of the line buffers. The table gives both
buses in run route-6c.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 203.3                       255.1
Layers                      M3 36%, M2 22%, M5 19%,     M2 23%, M4 21%, M5 18%,
                            M4 13%, M6 7%, M7 2%        M3 15%, M6 15%, M7 9%
Wire (um)                   28,384                      6,718
Repeaters                   775, 747 other cells        100, 42 other cells
Longest net (um)            101.5                       126.3
Stage slack (ps)            28.4                        12.9
Bus path slack (ps)         28.4                        17.4
==========================  ==========================  ==========================

9. Other long paths
===================

The report also checks that the named buses leave no long path out. It
follows every other wire from a cell output through its repeaters to the
next cells, and walks every other register and macro data pin back to the
registers that start its stage. The table gives the wires longer than the
quarter edge that remain in run route-6c, grouped by their source. Apart from
the outputs of logic cells, no group has more than 17 wires.

====================================  =====  ============
Source                                Wires  Longest (um)
====================================  =====  ============
Logic cells                           63     259.3
Tracker reader picks                  17     160.2
Data way read selects, 14 of 24       14     203.2
``u_ring.u_request.head``             8      215.6
``u_lookup.stage2``                   8      187.5
``u_lookup.inject_syndrome``          7      171.8
``u_lookup.issue_locked``             5      161.2
``u_link.u_rx_snoop.head``            3      131.7
Request queue storage                 3      153.8
Unit resets (``u_reset.unit_rst_n``)  2      226.8
Scan enable (``scan_en``)             1      576.4
Other single registers                7      241.9
====================================  =====  ============

The stages longer than the quarter edge that remain end at control and state
registers or at fields of 64 bits or fewer. The table gives the largest
groups with the farthest start of each. Every pin was measured, because no
logic cone exceeds the report's limit of 3,000 nets.

============================================  ====  ============  ======================================
End                                           Pins  Longest (um)  Farthest start
============================================  ====  ============  ======================================
``u_lookup.place_line``                       80    341.7         ``u_lookup.erroneous``
``u_tracker.g_entry.u_entry.late_tid``        72    162.4         ``u_lookup.stage1``
``u_tracker.g_entry.u_entry.ring_id``         72    178.2         ``u_lookup.allocate``
``u_ring.u_config.error_count``               64    345.9         ``u_lookup.correctable``
``u_tracker.u_fill_queue.head_tag_word``      52    249.5         ``u_lookup.u_arbiter.later_responses``
``u_lookup.stage1``                           43    258.0         ``u_lookup.u_arbiter.later_responses``
``u_tracker.u_fill_queue.head_line``          37    206.1         ``u_lookup.u_arbiter.later_responses``
``u_tracker.writer_line``                     35    200.4         ``u_lookup.u_arbiter.later_drs``
``u_tracker.g_entry.u_entry.answered_state``  27    309.9         ``u_lookup.erroneous``
``u_lookup.rewrite_word``                     25    276.9         ``u_lookup.word``
``u_tracker.g_entry.u_entry.late_nid``        18    158.0         ``u_lookup.stage1``
``u_lookup.place_id``                         16    391.5         ``u_lookup.erroneous``
``u_lookup.inject_data_way``                  12    152.8         ``u_ring.u_config.inject_data_enable``
``u_lookup.inject_way``                       12    235.4         ``u_ring.u_config.inject_tag_enable``
165 other groups, under 12 pins each          430   775.9
============================================  ====  ============  ======================================

10. Open items
==============

In run route-6c every stage of every bus meets setup at the slow corner. The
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
Repeater spacing                    Longest ring net 192.1 um against the 81.62 um
                                    planned
==================================  ==============================================

``make bus-report`` passes on this run: every bus is matched, every section
is computed and every stage of a bus longer than the quarter edge has 0.0 ps
or more. Its bad-input case, a ring bus named by ports that the block does
not have, fails on the bus nets rule alone.
