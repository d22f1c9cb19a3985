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
the long edge, 477.36 / 4 = 119.3 um. This document gives for each of them
its layers, repeaters, stations and worst routed stage slack. Their
placement is specified in the Adamite-CA specification, sections 8.2 to 8.5.

Every figure comes from the bus report on one routed database, the run that
the table names. It is the frozen layout run, and the bus report of the
commit that the table gives was run on it. Two runs of the flow at commit
9a2b214, one of them from a clean checkout, gave the same report in every
figure, so a run repeats exactly.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Run                         route-5, commit c24faaa
Database                    ``6_final.odb`` of the flow (routed, timing ECO,
                            filled), with ``6_final.spef`` extracted from its
                            wires
Bus report                  Commit bd5a84f
Corner                      SS, 0.63 V, 100 C, setup only
Clock                       Propagated, 769 ps, setup uncertainty 23 ps
Derates                     Cells and wires 1.05 late, SRAM cells 1.10 late
==========================  ====================================================

The SRAM timing views are typical only. Every slack of a path that starts or
ends at a macro (the column reads, the array's write data, set index and
enables, the tag words, the tag's write word and set index, and the victim
choice) is therefore an estimate, marked (e) in the tables.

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

The table lists the 35 buses of run route-5, with the stage slack and the
slack of the bus's own paths. The ring line to line buffers measures
115.9 um in this run, under the quarter edge, and stays in the tables beside
the buses that are longer.

================================  ======  ======  ==============  =========  ========  ==========  ==========
Bus                               Bits    Length  Main layers     Repeaters  Stations  Stage       Bus path
                                          (um)                                         slack (ps)  slack (ps)
================================  ======  ======  ==============  =========  ========  ==========  ==========
Ring eastbound                    288     624.9   M6 70%          1,986      288       17.9        17.9
Ring westbound                    288     628.5   M6 73%          2,158      288       17.0        17.0
Column 0 read                     256     275.0   M5 40%, M3 29%  429        None      40.2 (e)    40.2 (e)
Column 1 read                     256     271.3   M5 36%, M3 33%  458        None      31.3 (e)    31.3 (e)
Column 2 read                     256     274.0   M5 40%, M3 26%  469        None      40.6 (e)    40.6 (e)
Column 3 read                     256     275.8   M5 39%, M3 24%  365        None      54.5 (e)    54.5 (e)
Column heads to data-out          512     231.8   M6 25%, M5 17%  1,162      None      -3.6        -3.6
Write data, lower half            256     302.0   M6 33%, M5 25%  2,029      None      58.8 (e)    58.8 (e)
Write data, upper half            256     300.8   M6 30%, M5 25%  1,918      None      115.4 (e)   115.4 (e)
Array set index                   8       490.7   M6 53%, M7 13%  168        None      85.4 (e)    85.4 (e)
Write enables, access strobes     48      494.1   M6 40%, M7 20%  185        None      10.6 (e)    10.6 (e)
Tag read data                     768     237.7   M5 23%, M4 22%  323        None      9.1         11.0 (e)
Compare tag                       32      336.7   M3 26%, M4 22%  803        None      9.1         9.1
Tag error injection               64      366.3   M6 32%, M4 25%  490        None      9.1         48.1
Tag write word                    64      399.5   M6 30%, M5 22%  2,896      None      4.8 (e)     4.8 (e)
Tag set index                     8       464.2   M3 24%, M6 24%  459        None      -2.5 (e)    -2.5 (e)
Hit words to stage 3              64      253.5   M4 33%, M6 20%  363        None      16.8        16.8
Victim choice                     36      280.9   M6 41%, M5 21%  132        None      -1.4 (e)    -1.4 (e)
Link receive flit                 256     211.2   M5 40%, M3 30%  1,032      256       23.9        23.9
Link transmit flit                256     242.9   M3 24%, M6 23%  1,252      256       -2.1        19.2
Home and snoop messages           81, 82  235.2   M3 32%, M2 24%  1,932      None      26.7        26.7
Ring-stop write data              256     535.0   M6 32%, M4 22%  3,847      1,024     2.6         39.2
Ring-stop read data               256     451.7   M6 37%, M4 20%  2,152      1,024     -0.2        11.1
Ring-stop request                 80      642.0   M6 37%, M4 21%  447        288       -5.6        3.2
Ring-stop responses               32      304.8   M3 23%, M4 22%  449        None      14.8        14.8
Link data to line buffers         256     158.4   M5 37%, M3 29%  293        None      126.5       240.9
Ring line to line buffers         512     115.9   M3 32%, M4 26%  1,238      None      126.5       230.7
Line buffers to fill queue        512     205.0   M3 44%, M5 17%  304        None      3.3         164.1
Line buffers to data flit         256     233.2   M3 44%, M2 18%  119        None      33.3        146.9
Fill queue to write data          512     433.6   M6 34%, M7 19%  1,911      None      2.6         95.4
Read data to link data queue      256     374.6   M6 35%, M4 22%  907        None      8.0         17.9
Data flit to link data queue      256     266.3   M5 34%, M3 20%  431        None      8.0         86.7
Read data to victim register      256     432.5   M6 38%, M4 21%  1,312      None      40.5        67.3
Allocated line address            40      203.2   M3 37%, M2 20%  806        None      79.7        79.7
Line check bits                   20      253.1   M4 28%, M2 28%  94         None      60.8        69.5
================================  ======  ======  ==============  =========  ========  ==========  ==========

Six buses have a negative stage slack, and on three of them the bus's own
paths meet timing. Their failing paths are described in their own sections,
and section 10 lists them. On every failing path that section 10 lists, the
launching clock arrives later than the capturing one, or the capturing
register's clock earlier than the mean that a port budget counts from, by
more than the miss.

3. Ring through buses
=====================

Each through bus enters on one short edge and leaves on the other at the
same height, level with the middle row of the macro field, and passes
exactly one station, because the ring's hop timing is fixed. Both stations
(``u_station``) are placed in the station channel between the second and
third columns, at x = 282 to 294 um. With 350 ps outside the block on each
side, a stage has 769 - 350 - 23 = 396 ps inside it.

The 576 station registers fill the channel beside the middle row, 83 um
tall, and a bit's register need not be level with its pins. In run route-5
the eastbound registers stand a median 15.4 um and at most 74.0 um above or
below their pins (westbound 15.2 and 75.5 um), and a bit climbs that height
on the way in and again on the way out. The buses therefore measure 624.9 um
(eastbound) and 628.5 um (westbound) against the 477 um die.

3.1 Ring eastbound
------------------

The table gives the eastbound bus, ``ring_e_in`` to ``ring_e_out``, in run
route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_e_out``, 288 registers in
                            (282.0, 86.8) to (293.3, 170.5) um
Length                      624.9 um, west stage 362.1 um, east stage 263.3 um
Layers                      M6 70%, M4 16%, M7 7%, M5 4%, M2 1%, M3 1% of
                            158,508 um
Repeaters                   1,986 (1,093 west, 893 east), 14 other cells
Longest net                 212.9 um
Stage slack                 West 17.9 ps, east 82.5 ps
==========================  ====================================================

3.2 Ring westbound
------------------

The table gives the westbound bus, ``ring_w_in`` to ``ring_w_out``, in run
route-5. Its long stage is the west one, from the station to the west edge.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        288
Station                     ``u_station.ring_w_out``, 288 registers in
                            (282.6, 86.8) to (293.6, 170.5) um
Length                      628.5 um, east stage 265.2 um, west stage 363.3 um
Layers                      M6 73%, M4 10%, M7 8%, M5 5%, M2 3%, M3 1% of
                            161,016 um
Repeaters                   2,158 (910 east, 1,248 west), 8 other cells
Longest net                 174.3 um
Stage slack                 East 17.0 ps, west 36.8 ps
==========================  ====================================================

The specification plans repeaters at most 81.62 um apart. The longest ring
net spans 212.9 um, so some repeaters stand farther apart than planned.

4. Data array buses
===================

4.1 Column read
---------------

Each column carries one 256-bit half of six ways from its macros up to its
column head registers (``u_data_array.column_head_0`` to ``_3``), with one
OR per bit in every tile's channel. The table gives the four columns in run
route-5. No column has a station, and the tiles' OR cells and the way gating
count as other cells.

==========================  ===========  ===========  ===========  ===========
Item                        Column 0     Column 1     Column 2     Column 3
==========================  ===========  ===========  ===========  ===========
Macros                      Ways 0-5,    Ways 6-11,   Ways 0-5,    Ways 6-11,
                            lower        lower        upper        upper
Length (um)                 275.0        271.3        274.0        275.8
M3 share                    29%          33%          26%          24%
M5 share                    40%          36%          40%          39%
M4 share                    15%          14%          13%          14%
M7 share                    10%          12%          17%          19%
M2 and M6 share             7%           5%           4%           5%
Wire (um)                   83,316       78,529       76,794       78,001
Repeaters                   429          458          469          365
Other cells                 902          842          830          827
Longest net (um)            140.6        127.7        142.5        116.2
Stage slack (ps)            40.2 (e)     31.3 (e)     40.6 (e)     54.5 (e)
==========================  ===========  ===========  ===========  ===========

The columns run mostly on M5 and M3 in the way channels, where section 8.5
of the specification plans M5 and M7.

4.2 Column heads to the data-out register
-----------------------------------------

Each half of the data-out register (``u_data_array.read_data``) ORs the
heads of its two columns, and the half-line syndromes
(``u_data_out.lower_syndrome`` and ``upper_syndrome``) are computed from the
same sums in the data-out area at the west end of the north band. The table
gives the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      231.8 um
Layers                      M6 25%, M5 17%, M4 17%, M3 16%, M2 13%, M7 11% of
                            106,418 um
Repeaters                   1,162, and 2,110 other cells
Longest net                 126.5 um
Stage slack                 -3.6 ps at 6 end points
==========================  ====================================================

The worst path of the column heads runs from
``u_data_array.column_head_0[96]`` to ``u_data_out.lower_syndrome[5]``
through 12 cells, and the launching clock arrives 77.9 ps after the
capturing one.

4.3 Write data
--------------

Each half of the write-data register (``u_lookup.array_write_data``, bits 0
to 255 and 256 to 511) sits above its two columns and drives the write data
pins of twelve macros. The table gives both halves in run route-5.

==========================  ==========================  ==========================
Item                        Lower half                  Upper half
==========================  ==========================  ==========================
Length (um)                 302.0                       300.8
Layers                      M6 33%, M5 25%, M7 18%,     M6 30%, M5 25%, M7 22%,
                            M4 11%, M3 10%, M2 3%       M4 11%, M3 9%, M2 3%
Wire (um)                   165,608                     151,138
Repeaters                   2,029, 1 other cell         1,918
Longest net (um)            267.6                       285.3
Stage slack (ps)            58.8 (e)                    115.4 (e)
==========================  ==========================  ==========================

The longest net of each half reaches a sink 267.6 um (lower) and 285.3 um
(upper) from its driver, against the 252 um height of the field.

4.4 Set index, write enables and access strobes
-----------------------------------------------

The set index comes from the lookup's stage 2 register
(``u_lookup.stage2``). The write enable and access strobe of each macro are
decoded from 15 groups of registers. The scan enable also reaches the
strobes, but it is held low in the functional mode and is left out. The
table gives both buses in run route-5.

==========================  ==========================  ==========================
Item                        Set index                   Enables and strobes
==========================  ==========================  ==========================
Bits                        8, to 24 macros             48 macro pins
Length (um)                 490.7                       494.1
Layers                      M6 53%, M7 13%, M4 12%,     M6 40%, M7 20%, M5 14%,
                            M5 12%, M3 6%, M2 4%        M4 12%, M3 8%, M2 7%
Wire (um)                   10,117                      14,718
Repeaters                   168, 1 other cell           185, 102 other cells
Longest net (um)            221.9                       190.6
Stage slack (ps)            85.4 (e)                    10.6 (e)
==========================  ==========================  ==========================

5. Tag row buses
================

5.1 Tag read data
-----------------

The twelve tag macros of the north row send their 64-bit words to the
lookup's A2 word registers (``u_lookup.word``, 768 bits) and, through the
check and compare logic, to the syndrome, hit and error flag registers
beside them. The table gives the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        768
Length                      237.7 um
Layers                      M5 23%, M4 22%, M3 22%, M6 22%, M2 10%, M7 2% of
                            45,087 um
Repeaters                   323, and 3,025 other cells
Longest net                 164.0 um
Stage slack                 9.1 ps (bus path 11.0 ps, estimated)
==========================  ====================================================

5.2 Compare tag and error injection
-----------------------------------

The request's tag in the lookup's stage 1 register (``u_lookup.stage1``) and
the tag error injection word (``u_lookup.inject_word``) are both spread
along the tag row to the check and compare logic of all twelve ways. They
end at the same registers as the tag read data. The table gives both buses
in run route-5.

==========================  ==========================  ==========================
Item                        Compare tag                 Error injection
==========================  ==========================  ==========================
Length (um)                 336.7                       366.3
Layers                      M3 26%, M4 22%, M6 20%,     M6 32%, M4 25%, M3 17%,
                            M2 16%, M5 9%, M7 7%        M2 16%, M5 9%, M7 2%
Wire (um)                   32,679                      20,938
Repeaters                   803, 3,219 other cells      490, 2,014 other cells
Longest net (um)            164.0                       149.7
Stage slack (ps)            9.1                         9.1
Bus path slack (ps)         9.1                         48.1
==========================  ==========================  ==========================

5.3 Tag write word and set index
--------------------------------

The tag macros take their write word and their set index from the lookup and
the tracker through multiplexers, so both buses start wherever their pins
are driven from (4 groups of source registers for the write word, 44 for the
set index). The table gives both buses in run route-5.

==========================  ==========================  ==========================
Item                        Write word                  Set index
==========================  ==========================  ==========================
Length (um)                 399.5                       464.2
Layers                      M6 30%, M5 22%, M4 16%,     M3 24%, M6 24%, M7 15%,
                            M3 15%, M2 9%, M7 8%        M2 14%, M5 13%, M4 10%
Wire (um)                   71,520                      13,365
Repeaters                   2,896, 869 other cells      459, 462 other cells
Longest net (um)            128.5                       101.1
Stage slack (ps)            4.8 (e)                     -2.5 (e), 1 end point
==========================  ==========================  ==========================

The worst path of the tag set index runs from ``u_lookup.stage1[104]`` to
``u_lookup.u_tag_7.u_macro`` through 24 cells, and the launching clock
arrives 61.9 ps after the capturing one.

5.4 Hit words and victim choice
-------------------------------

The tag words go on to the lookup's stage 3 register, through the hit way's
selection, and to the victim's line (``u_lookup.allocate_victim``). The
victim way (``u_lookup.victim_way``) and the aged replacement state
(``u_lookup.aged_rrpv``) are chosen from the state read out of the tag
macros and the replacement macro. The table gives both buses in run route-5.

==========================  ==========================  ==========================
Item                        Hit words                   Victim choice
==========================  ==========================  ==========================
Bits                        64                          36
Length (um)                 253.5                       280.9
Layers                      M4 33%, M6 20%, M2 19%,     M6 41%, M5 21%, M7 16%,
                            M3 15%, M5 10%, M7 3%       M3 10%, M4 9%, M2 4%
Wire (um)                   47,598                      11,495
Repeaters                   363, 939 other cells        132, 279 other cells
Longest net (um)            116.1                       116.0
Stage slack (ps)            16.8                        -1.4 (e), 2 end points
==========================  ==========================  ==========================

The worst path of the victim choice runs from ``u_lookup.u_repl.u_macro`` to
``u_lookup.victim_way[4]`` through 12 cells, and the launching clock arrives
78.3 ps after the capturing one. The macro's read takes 239.8 ps.

6. Link buses
=============

6.1 Link receive flit
---------------------

The receive flit enters on the north edge, is registered in the port
register ``u_link.rx_flit`` under its pins, and goes on to the receive
queues of data, snoops and completions. The table gives the bus in run
route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.rx_flit``, 256 registers in (9.5, 320.9) to
                            (75.8, 339.8) um
Length                      211.2 um, port stage 32.2 um, queue stage 198.7 um
Layers                      M5 40%, M3 30%, M4 12%, M6 7%, M2 6%, M7 5% of
                            41,048 um
Repeaters                   1,032 (419 port, 613 queue), 2,470 other cells
Longest net                 109.6 um
Stage slack                 Port 23.9 ps, queue 49.8 ps (bus path 133.6 ps)
==========================  ====================================================

6.2 Link transmit flit
----------------------

The transmit flit is chosen from the heads of the home, data and snoop
queues (``u_link.u_tx_hom``, ``u_tx_drs``, ``u_tx_snoop``) into the port
register ``u_link.lnk_tx_flit``, which drives the north pins. The table
gives the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_link.lnk_tx_flit``, 256 registers in
                            (81.1, 320.9) to (151.4, 340.3) um
Length                      242.9 um, queue stage 222.8 um, port stage 32.5 um
Layers                      M3 24%, M6 23%, M4 17%, M5 17%, M7 10%, M2 10% of
                            39,009 um
Repeaters                   1,252 (486 queue, 766 port), 706 other cells
Longest net                 142.9 um
Stage slack                 Queue -2.1 ps at 1 end point (bus path 40.5 ps),
                            port 19.2 ps
==========================  ====================================================

The worst path of the transmit flit's queue stage runs from
``u_tracker.g_entry[4].u_entry.opcode[2]`` to ``u_link.lnk_tx_flit[2]``
through 15 cells, one of them a hold buffer or delay cell that adds 44.6 ps,
and the launching clock arrives 68.4 ps after the capturing one. It enters
beside the bus, whose own paths arrive with 40.5 ps to spare.

6.3 Home and snoop messages
---------------------------

Home and snoop messages, formed from 55 groups of sources, are written into
the link's transmit queues (``u_link.u_tx_hom`` with 81-bit entries and
``u_link.u_tx_snoop`` with 82-bit entries). The table gives the bus in run
route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        81 (home), 82 (snoop)
Length                      235.2 um
Layers                      M3 32%, M2 24%, M4 17%, M6 10%, M5 9%, M7 7% of
                            57,850 um
Repeaters                   1,932, and 2,794 other cells
Longest net                 164.4 um
Stage slack                 26.7 ps
==========================  ====================================================

7. Ring-stop buses
==================

7.1 Ring-stop write data
------------------------

Write data enters on the west edge into the four write beat registers
(``u_ring.write_beats``) and goes from there to the write-data register of
the array, whose upper half stands above the east columns. The table gives
the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.write_beats``, 1,024 registers in
                            (13.5, 164.8) to (95.3, 241.5) um
Length                      535.0 um, port stage 134.5 um, array stage 459.2 um
Layers                      M6 32%, M4 22%, M7 17%, M5 13%, M3 9%, M2 7% of
                            222,300 um
Repeaters                   3,847 (447 port, 3,400 array), 2,614 other cells
Longest net                 201.3 um
Stage slack                 Port 50.0 ps (bus path 94.1 ps), array 2.6 ps
                            (bus path 39.2 ps)
==========================  ====================================================

7.2 Ring-stop read data
-----------------------

Read data leaves the data-out register (``u_data_array.read_data``) in the
north band, is corrected, and is written into the read queue
(``u_ring.u_read_data``) under the ring-stop pins. The table gives the bus
in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Station                     ``u_ring.u_read_data``, 1,024 registers in
                            (2.7, 222.6) to (34.0, 316.9) um
Length                      451.7 um, queue stage 436.7 um, port stage 31.1 um
Layers                      M6 37%, M4 20%, M7 20%, M5 10%, M3 6%, M2 6% of
                            159,892 um
Repeaters                   2,152 (1,477 queue, 675 port), 1,928 other cells
Longest net                 146.6 um
Stage slack                 Queue -0.2 ps at 1 end point (bus path 11.1 ps),
                            port 193.9 ps
==========================  ====================================================

The worst path of the read data's queue stage runs from ``rs_rdata_ready``
to ``u_ring.u_read_data.head[48]`` through 9 cells, and the capturing
register's clock arrives 94.7 ps before the mean arrival that the input
budget counts from. It enters beside the bus, whose own paths arrive with
11.1 ps to spare.

7.3 Ring-stop request
---------------------

The 80-bit request enters on the west edge into the request queue
(``u_ring.u_request``), whose head the lookup issues from. The table gives
the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        80
Station                     ``u_ring.u_request``, 288 registers in
                            (105.3, 151.3) to (163.1, 280.9) um
Length                      642.0 um, port stage 269.2 um, lookup stage 465.4 um
Layers                      M6 37%, M4 21%, M5 16%, M7 10%, M3 10%, M2 6% of
                            25,529 um
Repeaters                   447 (198 port, 249 lookup), 779 other cells
Longest net                 130.4 um
Stage slack                 Port -4.7 ps at 11 end points (bus path 61.2 ps),
                            lookup -5.6 ps at 9 end points (bus path 3.2 ps)
==========================  ====================================================

The worst path of the request's port stage runs from
``u_tracker.g_entry[0].u_entry.late_tid[5]`` to
``u_ring.u_request.head[41]`` through 25 cells, and the launching clock
arrives 64.5 ps after the capturing one. It enters beside the bus, whose own
paths arrive with 61.2 ps to spare. The worst path of the request's lookup
stage runs from ``u_lookup.retry_place_held`` to
``u_lookup.issue_locked[3]`` through 14 cells, and the launching clock
arrives 62.8 ps after the capturing one. It enters beside the bus, whose own
paths arrive with 3.2 ps to spare.

7.4 Ring-stop responses
-----------------------

The 32-bit responses are chosen from 26 groups of sources and written into
the response queue (``u_ring.u_response``) under the ring-stop pins. The
table gives the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        32
Length                      304.8 um
Layers                      M3 23%, M4 22%, M5 15%, M2 15%, M6 14%, M7 10% of
                            15,503 um
Repeaters                   449, and 361 other cells
Longest net                 107.3 um
Stage slack                 14.8 ps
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
(``u_ring.write_beats``). The table gives both buses in run route-5.

==========================  ==========================  ==========================
Item                        Link data                   Ring line
==========================  ==========================  ==========================
Bits                        256                         512
Length (um)                 158.4                       115.9
Layers                      M5 37%, M3 29%, M4 14%,     M3 32%, M4 26%, M5 19%,
                            M7 10%, M2 9%, M6 2%        M2 14%, M6 7%, M7 2%
Wire (um)                   29,541                      31,506
Repeaters                   293, 512 other cells        1,238, 1,026 other cells
Longest net (um)            110.8                       95.7
Stage slack (ps)            126.5                       126.5
Bus path slack (ps)         240.9                       230.7
==========================  ==========================  ==========================

8.2 Out of the line buffers
---------------------------

A line leaves the buffers with its check bits for a fill queue slot, or half
a line at a time for the tracker's data flit register
(``u_tracker.drs_flit``). Both pass the nine entries' multiplexer. The table
gives both buses in run route-5.

==========================  ==========================  ==========================
Item                        To the fill queue           To the data flit
==========================  ==========================  ==========================
Bits                        512                         256
Length (um)                 205.0                       233.2
Layers                      M3 44%, M5 17%, M2 17%,     M3 44%, M2 18%, M5 15%,
                            M4 11%, M6 6%, M7 5%        M4 12%, M6 6%, M7 5%
Wire (um)                   49,480                      42,670
Repeaters                   304, 3,316 other cells      119, 2,441 other cells
Longest net (um)            174.4                       174.4
Stage slack (ps)            3.3                         33.3
Bus path slack (ps)         164.1                       146.9
==========================  ==========================  ==========================

8.3 Fill data
-------------

The fill queue sends its line to the write-data register of the array,
beside the ring-stop write data. The table gives the bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        512
Length                      433.6 um
Layers                      M6 34%, M7 19%, M4 17%, M5 14%, M3 9%, M2 7% of
                            197,887 um
Repeaters                   1,911, and 1,085 other cells
Longest net                 201.3 um
Stage slack                 2.6 ps (bus path 95.4 ps)
==========================  ====================================================

8.4 Data flits to the link
--------------------------

The link's data queue takes a flit either from the data-out register,
corrected and formed by the snoop responder, or from the tracker's data flit
register. The table gives both buses in run route-5.

==========================  ==========================  ==========================
Item                        Read data                   Tracker data flit
==========================  ==========================  ==========================
Bits                        256                         256
Length (um)                 374.6                       266.3
Layers                      M6 35%, M4 22%, M7 18%,     M5 34%, M3 20%, M4 17%,
                            M5 12%, M3 7%, M2 6%        M7 16%, M2 7%, M6 6%
Wire (um)                   120,257                     38,891
Repeaters                   907, 2,950 other cells      431, 2,325 other cells
Longest net (um)            146.6                       124.2
Stage slack (ps)            8.0                         8.0
Bus path slack (ps)         17.9                        86.7
==========================  ==========================  ==========================

8.5 Victim data
---------------

A modified victim's line is read through the data-out path into the
tracker's victim register (``u_tracker.victim_data``). The table gives the
bus in run route-5.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Bits                        256
Length                      432.5 um
Layers                      M6 38%, M4 21%, M7 19%, M5 11%, M3 6%, M2 5% of
                            127,686 um
Repeaters                   1,312, and 642 other cells
Longest net                 146.6 um
Stage slack                 40.5 ps (bus path 67.3 ps)
==========================  ====================================================

8.6 Allocated line address and line check bits
----------------------------------------------

The lookup writes the allocated line address into a tracker entry
(``u_tracker.g_entry[*].u_entry.line``), and the 20 check bits of the ring
line at the head (``u_lookup.line_check``) go to the lookup's stage 3
register and to the check bits of the line buffers. The table gives both
buses in run route-5.

==========================  ==========================  ==========================
Item                        Line address                Line check bits
==========================  ==========================  ==========================
Bits                        40                          20
Length (um)                 203.2                       253.1
Layers                      M3 37%, M2 20%, M5 19%,     M4 28%, M2 28%, M5 19%,
                            M4 14%, M6 6%, M7 2%        M3 19%, M6 5%, M7 1%
Wire (um)                   29,040                      6,373
Repeaters                   806, 750 other cells        94, 46 other cells
Longest net (um)            103.8                       124.2
Stage slack (ps)            79.7                        60.8
Bus path slack (ps)         79.7                        69.5
==========================  ==========================  ==========================

9. Other long paths
===================

The report also checks that the named buses leave no long path out. It
follows every other wire from a cell output through its repeaters to the
next cells, and walks every other register and macro data pin back to the
registers that start its stage. The table gives the wires longer than the
quarter edge that remain in run route-5, grouped by their source. Apart from
the outputs of logic cells, no group has more than 17 wires.

====================================  =====  ============
Source                                Wires  Longest (um)
====================================  =====  ============
Logic cells                           62     258.0
Tracker reader picks and selects      17     159.8
Data way read selects, 16 of 24       16     207.2
``u_lookup.stage2``                   11     193.5
``u_ring.u_request.head``             8      214.3
``u_lookup.inject_syndrome``          7      178.9
``u_lookup.issue_locked``             5      157.7
``u_link.u_rx_snoop.head``            3      128.0
Unit resets (``u_reset.unit_rst_n``)  2      219.1
Scan enable (``scan_en``)             1      576.4
Other single registers                9      196.5
====================================  =====  ============

The stages longer than the quarter edge that remain end at control and state
registers or at fields of 64 bits or fewer. The table gives the largest
groups with the farthest start of each. Every pin was measured, because no
logic cone exceeds the report's limit of 3,000 nets.

============================================  ====  ============  ======================================
End                                           Pins  Longest (um)  Farthest start
============================================  ====  ============  ======================================
``u_lookup.place_line``                       80    350.9         ``u_lookup.erroneous``
``u_tracker.g_entry.u_entry.late_tid``        72    167.8         ``u_lookup.stage1``
``u_tracker.g_entry.u_entry.ring_id``         72    184.2         ``u_lookup.allocate``
``u_ring.u_config.error_count``               64    340.8         ``u_lookup.correctable``
``u_tracker.u_fill_queue.head_tag_word``      52    248.3         ``u_lookup.u_arbiter.later_responses``
``u_lookup.stage1``                           43    255.9         ``u_lookup.u_arbiter.later_responses``
``u_tracker.writer_line``                     35    202.2         ``u_lookup.u_arbiter.later_drs``
``u_tracker.u_fill_queue.head_line``          34    209.3         ``u_lookup.u_arbiter.later_responses``
``u_tracker.g_entry.u_entry.answered_state``  27    319.6         ``u_lookup.erroneous``
``u_lookup.rewrite_word``                     23    252.6         ``u_lookup.word``
``u_tracker.g_entry.u_entry.late_nid``        18    163.4         ``u_lookup.stage1``
``u_lookup.place_id``                         16    400.8         ``u_lookup.erroneous``
``u_lookup.inject_data_way``                  12    155.3         ``u_ring.u_config.inject_data_enable``
``u_lookup.inject_way``                       12    235.3         ``u_ring.u_config.inject_tag_enable``
160 other groups, under 12 pins each          429   775.9
============================================  ====  ============  ======================================

10. Open items
==============

The table lists what misses in run route-5, with the start of the worst path
where it enters beside the bus, and what the report does not check.

==================================  ==============================================
Item                                State
==================================  ==============================================
Ring-stop request, lookup stage     -5.6 ps at 9 end points, from
                                    ``u_lookup.retry_place_held``
Ring-stop request, port stage       -4.7 ps at 11 end points, from
                                    ``u_tracker.g_entry.u_entry.late_tid``
Column heads to data-out            -3.6 ps at 6 end points
Tag set index                       -2.5 ps (e) at 1 end point
Link transmit flit, queue stage     -2.1 ps at 1 end point, from
                                    ``u_tracker.g_entry.u_entry.opcode``
Victim choice                       -1.4 ps (e) at 2 end points
Ring-stop read data, queue stage    -0.2 ps at 1 end point, from
                                    ``rs_rdata_ready``
Hold and the fast corner            Not reported by the bus report
Queue stages inside a station       Storage to head of the ring-stop read queue is
                                    not reported as a stage
Repeater spacing                    Longest ring net 212.9 um against the 81.62 um
                                    planned
==================================  ==============================================

``make bus-report`` therefore fails on this run, on the stage slack rule.
Its bad-input case, a ring bus named by ports that the block does not have,
fails on the bus nets rule alone.
