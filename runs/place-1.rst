.. ============================================================================
.. place-1.rst  First placement of the full RTL
.. ============================================================================

=========================
Run place-1: first layout
=========================

1. Run
======

The full RTL (``TRACKER_ENTRIES`` = 32) was synthesized and taken through the
floorplan, power grid, scan swap and placement with repair at both corners.
The RTL as committed at d58a9bd stopped synthesis on a net with two drivers
in ``ca_lookup`` (``decision``, written by two ``always_comb`` blocks). That
block was mended in a copy outside the tree for this run only, and the RTL
owners have the fault.

2. Result
=========

Synthesis gave 103,442 cells, 33,998 registers and 16,500 um2 of cells, below
the 110,000 cells at which the plan lowers ``TRACKER_ENTRIES``. SLVT cells
were 9.7% of all. The core came out at 490.9 x 350.7 um, above the first
estimate of 475 x 340 um, because the scan cells are counted at the swap's
area. Placed timing at SS in ``func`` is far from the target of -38 ps:

.. code-block:: text

   worst slack max -315.1
   tns max -3329873.7
   worst slack min 5.4

The table gives the worst placed slack by unit, read from every endpoint.

==========================  ==========  ===========  ===================================================
Unit                        Failing     Worst (ps)   Worst path
==========================  ==========  ===========  ===================================================
``u_tracker.u_fill_queue``  1,724       -315         ``reader_active`` selects a line buffer through 20
                                                     inverter levels, then the check bits are encoded
``u_data_array.u_way_*``    803         -306         ``u_lookup.word`` to the data macros' ``ce_in``
``u_lookup``                1,076       -299         configuration injection compare into ``hit_way``
``u_lookup.u_tag_*``        816         -298         tracker entry state to the tag address
``u_link.u_tx_drs``         1,538       -267         tracker entry ``valid`` to the transmit queue
``ring_e_out`` (port)       288         -206         station placed in the west band, 12 repeaters
``u_tracker.g_entry[*]``    19,168      -192         ``u_lookup.stage5`` into the line buffers
==========================  ==========  ===========  ===================================================

3. Diagnosis
============

Most of the misses are logic depth in the RTL. The paths of the lookup
pipeline, the tracker's read of its line buffers and the transmit arbiter
hold 30 to 45 cells each, and a single select register drives several
thousand pins. These need RTL changes (registered selects, one more stage
ahead of the encoders, the tag address from a register). The through-bus
output was the only miss that the floorplan caused: the placer drew the
station registers to the west band, 300 um from the east pins.

4. What was not checked
=======================

The clock tree, routing, parasitics and the shift mode were not run. Hold is
judged with ideal clocks.
