.. ============================================================================
.. cts-1.rst  Station branch and port register balancing
.. ============================================================================

==========================================
Run cts-1: station branch and leaf balance
==========================================

1. Cause
========

The first tree on the 16-entry netlist (placement of 06:56, scan chains
stitched) met neither the port window nor the skew bound. The tree builder
reported a skew of 88.8 ps against a bound of 25 ps, and the port registers
of three interfaces arrived far from the mean of all registers.

The station registers sit in the 15 um channel between the second and third
way columns. The builder reached them through branches that ran up and down
the channel, for example 88 um from a buffer at (286, 173) to one at
(292, 85) and back, so the station arrived 50 to 90 ps after the mean.

2. Fix
======

Before the tree is built, the station registers get one buffer at their
centre, which the builder then balances as a single sink. After the tree is
built, each leaf buffer whose port registers miss the mean by more than
12 ps is moved to a net higher up its branch (the leaf itself, or a buffer
one or two levels above it), or is delayed by one buffer. A move is timed and
kept only when it brings the port registers as a whole nearer the mean,
because a moved leaf also loads the net it joins. Three rounds were enough.

A first version that judged each leaf alone made the window worse (station
off by 68 ps, ring stop by 84 ps), since each move slowed the leaves that
shared the new net.

3. Before and after
===================

The table gives the largest distance of a port register from the mean
arrival of all registers at SS, midway between early and late arrival, from
the project's clock report on the placement estimate.

===================  =============  ============
Interface            before (ps)    after (ps)
===================  =============  ============
Link                 5.2            7.9
Ring stop            60.2           13.8
Ring stations        76.2           14.5
Scan                 45.8           11.3
Tree skew (builder)  88.8           36.8
===================  =============  ============

At FF the same tree gives 8.5, 13.1, 17.1 and 9.5 ps. Setup slack after the
post-tree repair moved from -264.1 to -206.5 ps, and hold repair placed
about 15,000 buffers in both runs, most of them on scan paths between flops
of different leaves.

4. Not checked
==============

The figures rest on placement estimates and on the SRAMs' typical-only
timing views. The routed tree was not measured, because global routing of
this placement overflows (run grt-1).
