.. ============================================================================
.. place-8.rst  Port registers boxed under their pins
.. ============================================================================

=====================================
Run place-8: port registers in boxes
=====================================

1. Cause
========

The link and ring-stop port registers each had one region, a 20 um strip
along their edge. Inside it the placer drew them along the edge towards
their logic, up to 37 um from their pins, and the link pins ran on over the
tag row, under which no register can stand. The new check of the floorplan
found 221 of 505 port registers beyond 24 um of their pins (20 um from the
core edge, the 2.16 um core margin and the cell).

2. Fix
======

The floorplan now takes each interface's pins in stretches of 12 um and
draws the registers of each stretch into its own box, 20 um deep and as wide
as the stretch. The boxes abut and never overlap, because detailed placement
failed (DPL-0036) where the link and ring-stop boxes met in the north-west
corner. The link pins end short of the tag row, and the ring-stop pins end
20 um below the top of the west edge, which leaves that corner to the link.

3. Before and after
===================

Both runs are the same netlist (20301bc, 85,473 synthesized cells).

==========================  ============  ============
Figure                      place-8a      place-8b
==========================  ============  ============
Setup WNS (ps)              -144.6        -91.6
Setup TNS (ns)              -320.7        -92.3
Hold WNS at FF (ps)         3.2           3.7
Placed cells                114,735       109,197
Port registers over 24 um   221 of 505    0 of 808
==========================  ============  ============

The check counts more registers after the fix because registers behind an
input buffer of the placement repair are now found through it.

4. Paths that limit
===================

The through buses now miss by 32 ps (``ring_e_out``, ``ring_w_out``), inside
the -38 ps target. The table gives the worst endpoint of each unit that is
still beyond it. All are logic depth in the RTL.

====================================  ========  =====  =====================================================
Unit                                  WNS (ps)  Cells  Path
====================================  ========  =====  =====================================================
``u_ring.u_read_data``                -92       28     error injection, syndrome and correction of a half
                                                       line into the read-data queue head
``u_link.u_tx_drs``                   -79       27     the same correction into the DRS transmit queue head
``u_lookup.u_tag_*``                  -78       25     ``u_lookup.stage3`` to a tag macro's pins
``u_link`` (``lnk_tx_flit``)          -66       27     the same correction into the transmit flit register
``u_ring.u_response``                 -65       23     ``u_data_array.read_data`` into the response head
``u_lookup`` (``word``)               -62       19     tag macro output through the check to ``word``
``u_ring.u_request``                  -58       27     ``u_tracker.reader_message`` into the request head
``u_tracker`` (``drs_flit``)          -57       26     entry opcode to the DRS flit register
``u_tracker.u_fill_queue``            -54       17     ``upper_pick`` select into the check-bit encoder
====================================  ========  =====  =====================================================

5. Not checked
==============

Clock tree, routing and extraction were not run on these layouts.
