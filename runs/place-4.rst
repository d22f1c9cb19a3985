.. ============================================================================
.. place-4.rst  Scan cells left to placement repair
.. ============================================================================

=====================================
Run place-4: scan cells free to size
=====================================

1. Cause
========

Until place-3 the flow barred every ``SDF*`` cell in all stages, so that
synthesis would not map logic into scan cells. After the scan swap every
register was a scan cell, and placement repair could neither size nor
re-threshold any of them: all 25,705 registers stayed at the drive and Vt
that synthesis had chosen for their plain twins (98% ``_R``, x1). A station
register, for example, took 71 ps from clock to ``QN``.

2. Fix
======

Scan cells are now barred in synthesis alone (``SYNTH_DONT_USE_CELLS``), and
layout may size them. Both runs below are the same netlist and floorplan
from a clean checkout at 19e0142 (``TRACKER_ENTRIES`` = 16, 80,727
synthesized cells).

3. Before and after
===================

The table compares the placed figures at SS in ``func``.

==========================  ================  ================
Figure                      Scan cells barred  Scan cells free
==========================  ================  ================
Setup WNS (ps)              -238.5            -152.8
Setup TNS (ns)              -574.2            -431.0
Hold WNS at FF (ps)         2.2               4.5
Placed cells                109,420           111,673
SLVT share                                    23.5%
==========================  ================  ================

4. Paths that limit
===================

The worst paths are logic in the RTL, 22 to 29 cells each. The table gives
the worst endpoint of each unit.

====================================  ========  =====  =====================================================
Unit                                  WNS (ps)  Cells  Path
====================================  ========  =====  =====================================================
``u_link.u_tx_drs``                   -153      27     error injection, half-line syndrome, correction and
                                                       the transmit queue's head select in one cycle
``u_ring.u_read_data``                -150      28     the same correction into the ring read-data head
``u_link`` (``lnk_tx_flit``)          -147      27     ``u_lookup.stage6`` into the transmit flit register
``u_ring.u_response``                 -139      29     ``u_data_array.read_data`` through the decoder
``u_tracker`` (``drs_flit``)          -137      26     line buffer read of an entry into the DRS flit
``u_lookup`` (``victim_way``)         -129      19     replacement macro output to the victim choice
``u_tracker.u_fill_queue``            -118      16     ``reader_entry`` select into the check-bit encoder
``u_data_array.u_way_*``              -102      22     ``u_lookup.stage2`` to a far data macro's pins
``ring_w_out`` (port)                 -90       13     station to the west pins, 285 um of repeaters
====================================  ========  =====  =====================================================

The data-out stage (A6) sets the worst group: the corrected half goes to
both the link and the ring queues, and a queue head multiplexer sits behind
the correction. The westbound through bus misses because the placement
estimate takes an averaged wire for its 285 um, where the bus is planned on
M6.

5. Not checked
==============

Clock tree, routing and extraction were not run on these layouts. A trial
clock tree on place-4, with the constraints read again after it, timed the
ports against the mean arrival without error.
