.. ============================================================================
.. route-23.rst  Layout of the release 1.2 netlist
.. ============================================================================

======================================================
Runs route-23 and route-24: layout of release 1.2
======================================================

1. Starting point
=================

Release 1.2 takes the release 1.1 RTL with two repairs of the order of
messages at the link port (a Cmp_FwdInvItoE writeback, and a snoop whose
first pass finds a tag error), without the three modules that nothing
instantiated, and the power grid of run ir-3 for the block's 2% share of
the IR-drop limit. Synthesis gives 77,582 cells, 705 more than release 1.1
(76,877), most of them in the tracker entries, which now take the snoop's
match from the lookup in A2. The outline, the floorplan and every other
setting are those of release 1.1. All runs are at 8 threads.

2. Route-23
===========

The first run (commit becd754) placed at -161.9 ps and missed the period
by far after global route. The misses were spread over the block, and the
clock tree came out deeper than release 1.1's (mean register arrival 439 ps
in the ECO against 391 ps in route-20), with launch and capture clocks up
to 95 ps apart on the worst paths.

.. code-block:: text

   -41.94  u_data_array.column_head_0[113]  ->  u_data_out.lower_syndrome[1]
   -39.00  u_lookup.stage1[104]             ->  u_ring.u_request.head[32]

The timing ECO took the routed -223.1 ps to -41.9 ps in five rounds, then
stopped with 383 endpoints failing. Its setup repair ended each round with
the router's message that further steps gained less than they cost, at its
default price of speed in area, while 40% of the core was free.

3. Fix
======

Every repair from placement on now works at a price of 20% of area for
each 1% of the period (``REPAIR_AREA_PER_PERIOD``, commit 3791ead). The
setting is a flow setting of the placement stage, and the router's command
that applies it stands in the layout hooks.

4. Results
==========

The table gives the worst setup slack at SS by stage, in ps, and the result
after the ECO. Route-24b was a trial with the repairs also at high effort.

==========  =======  =======  ==========  ======  =======  ============  ======  =======
Run         Commit   Placed   Clock tree  Global  Routed,  After ECO     Hold    Markers
                                          route   before
==========  =======  =======  ==========  ======  =======  ============  ======  =======
route-23    becd754  -161.9   -127.0      -284.1  -223.1   -41.9         +4.6    0
route-24    3791ead  -120.2   -24.4       -43.1   -47.6    **+4.1**      +6.4    0
route-24b   3791ead  -193.2   -0.3        -140.2  -78.7    stopped       -10.5   0
==========  =======  =======  ==========  ======  =======  ============  ======  =======

Route-24 met setup in the flow at +4.1 ps and hold at +6.4 ps at FF in both
modes, with no router DRC marker, 0 of 123,338 nets without wire, and no
antenna violation (``make check-route``). Global route ended 6,572 tracks
over the adjusted capacity on 5,307 edges, none short of physical tracks.
Its design area is 94,564 um2 (59%), and 28.1% of its 114,202 cells are
SLVT, against 24.4% in route-20 (``make check-slvt``). The mean register
arrival at SS is 397.4 ps, and every port register lies within 30 ps of
it (``make clock-report``: link 18.0 ps, ring stop 15.9 ps, stations
5.0 ps, scan 6.3 ps). The flow's drop check of its clock-tree database
reads 1.51% on VDD and 1.66% on VSS, against 2% (``make ir``). The final
DEF has MD5 37deda448c1d4cccc5e384b82be955f9, the ECO DEF 177573fc3853bb04c87595c15d39db94.

Route-24b's ECO repaired setup to -1.2 ps in its first round, but from
the second on its hold repair left up to 48 link inputs that had no setup
slack for a delay cell, at -10.5 ps of hold. It was stopped in round 5.

5. Not checked
==============

The figures are the flow's. Sign-off's own figures of route-24 come from
run signoff-6, which rebuilds it from a clean clone.
