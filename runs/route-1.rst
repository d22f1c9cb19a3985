.. ============================================================================
.. route-1.rst  First routed runs and the timing ECO stage
.. ============================================================================

===========================================
Runs route-1 to route-3: first routed runs
===========================================

1. Runs
=======

Each run took the committed tree from synthesis to the merged GDS at 8
threads, in about 10 minutes, with the flow's own extraction for the final
timing. The table gives the figures of each run.

============================  ==========  ==========  ==========  ==========
Figure                        route-1     route-2     eco-2       route-3
============================  ==========  ==========  ==========  ==========
Commit                        059b8bf     9a2b214     2536192     bcb056e
Setup WNS, SS (ps)            -67.1       -47.5       -40.8       -15.4
Setup TNS, SS (ns)            -16.6       -10.4       -8.9        -0.5
Hold WNS, FF (ps)             2.4         1.3         5.1         3.4
Router DRC markers            0           0           0           0
Cells, final                  n/a         110,080     n/a         105,146
Hold buffers                  n/a         13,455      n/a         7,349
============================  ==========  ==========  ==========  ==========

Global routing left no overflow against the layers' real capacity in any
run. About 4,500 to 4,900 track crossings stay above the adjusted capacity,
all with free tracks, and detailed routing ended with no marker in each.

2. Scan ports in the functional mode
====================================

In route-1 the scan ports limited the functional mode: ``scan_out[31]``
missed by 186 ps after the tree and ``scan_in[31]`` into its first flop by
55 ps. All scan pins sit on the south-west edge, while the chains are cut
into strips across the whole die, so the eastern chains began and ended
over 300 um from their pins. The functional mode times a chain's first and
last flop against the port budgets, since the last flop's output also drives
its scan output. From route-2 on, each chain starts and ends on the free
flops nearest its pins (within 196 um), and the long hops lie between flops,
with a whole cycle.

3. Timing ECO
=============

The routed database of route-2 missed by 47.5 ps. Three causes were read off
the extracted paths.

* The link receive paths held hold buffers that the repair before routing
  put in on estimated wires and arrivals: ``lnk_rx_flit[22]`` had three, with
  34.7 ps of hold slack left at FF and -33.6 ps of setup slack at SS.
* The westbound through-bus outputs (``ring_w_out``) ran through chains of
  small inverters and buffers with slews of 100 to 115 ps at SS, and missed
  by 22.8 ps.
* The rest is logic depth in the RTL: the tag macro read through the
  SEC-DED check into ``u_lookup.word``, and tracker paths.

The new stage ``5_3_eco`` works on the routed database with extracted
parasitics. It takes out hold buffers on setup-failing paths where the hold
slack at the path's end covers their delay at FF, gives each repeater on a
failing path whose output slew passes 60 ps the next size, repairs setup and
hold, and routes again only the nets whose cells changed.

========================================  ===========  ===========
Figure (routed database of route-2)       Before ECO   After ECO
========================================  ===========  ===========
Setup WNS, SS (ps)                        -47.5        -40.8
Worst link receive path (ps)              -33.6        -8.2
Worst ``ring_w_out`` path (ps)            -22.8        passes
Failing endpoints                         730          552
Nets routed again                         n/a          1,178
========================================  ===========  ===========

4. Hold buffers
===============

Route-2 ended with 13,455 hold buffers, 12% of its cells, and at least 7,023
of them sat directly on scan inputs. Two causes were found.

* The chains were ordered by location before the tree existed, so 11,217
  hops crossed from one clock leaf to another, each with the full skew and
  derate between two leaves.
* With a hold margin of 5 ps, and even of 0 ps, repair padded every end
  that met hold narrowly: at global route it found 338 ends missing by at
  most 0.09 ps and added 6,064 buffers.

From route-3 on, the clock tree stage orders each chain leaf by leaf, keeping
its flops and its two ends, and writes the chain file that the flush of the
final netlist reads. Leaf changes fell to 3,224. Route-3 had hold margins of
0 ps before routing, and the ECO a margin of 1 ps on extracted wires. The
hold buffers fell to 7,349, and the routed WNS before the ECO from -47.5 to
-31.7 ps. The margins before routing have since been set to -1 ps, which
stops the padding, and that run is not yet recorded.

5. Not checked
==============

The scan flush was not run on route-3's final netlist. The clock tree
report (``make clock-report``) of route-2 failed its port window by 0.9 ps
(the station registers 30.9 ps from the mean arrival) and was not rerun.
