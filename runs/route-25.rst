.. ============================================================================
.. route-25.rst  Layout of the release 1.3 netlist
.. ============================================================================

=========================================
Run route-25: layout of release 1.3
=========================================

1. Starting point
=================

Release 1.3 takes the release 1.2 RTL with one repair of the order of
messages at the link port. A miss entry that answers Cmp_FwdCode or
Cmp_FwdInvOwn from M or F now asks for its data message only once its
RspFwdS or RspFwdI is on the HOM queue (commit 5d9d94b). The directed case
``fwd_answer_held`` holds HOM credits while snoop answers and misses fill
the HOM queue, sends the Cmp_Fwd message and then a burst of eight HOM
credits. On the release 1.2 RTL both kinds sent the DataC_M header ahead of
the RspFwdI, and on release 1.3 both send the RspFwdI first (run xbench3-1).

.. code-block:: text

   release 1.2  ERROR 514: Cmp_FwdCode answer from M behind held HOM credits:
                line 000001afb6 sent DataC_M, RspFwdI, RspFwdI, DataC_M expected
   release 1.3  NOTE 514: Cmp_FwdCode answer from M behind held HOM credits:
                entry 0 sent RspFwdI, DataC_M, 6 HOM credits spent ahead

The floorplan, the grid and every flow setting are those of route-24
(commit 3791ead). Synthesis gives 77,029 cells and 23,156 registers, 553
cells fewer than release 1.2. The layout was built once, at 8 threads, from
synthesis to the merged GDS by ``make signoff`` in the clean clone of run
signoff-7.

2. Results
==========

The table gives the worst setup slack at SS by stage, in ps, and the result
after the timing ECO, beside route-24.

==========  =======  =======  ==========  ======  =======  ============  ======  =======
Run         Commit   Placed   Clock tree  Global  Routed,  After ECO     Hold    Markers
                                          route   before
==========  =======  =======  ==========  ======  =======  ============  ======  =======
route-24    3791ead  -120.2   -24.4       -43.1   -47.6    +4.1          +6.4    0
route-25    5d9d94b  -140.9   -153.6      -199.7  -143.2   **+2.3**      +5.8    0
==========  =======  =======  ==========  ======  =======  ============  ======  =======

The new netlist drew another placement, whose clock tree and global route
came out far worse than route-24's, as any change of an input may. The ECO
recovered it in five rounds. Its first round sized 3,104 slow repeaters and
gates up, gave 68 macro clock pins a delay buffer, took setup from -135.4 to
-47.4 ps and inserted 4,667 hold buffers. Rounds two to five read -7.1,
+5.8, +4.0 and +3.7 ps, each before its reroute, and the layout ended at
+2.3 ps after the last one.

.. code-block:: text

   eco: before worst slack max -143.2
   eco: after  worst slack max 2.3
   final: worst slack max 2.3
   worst slack min 5.8
   final: Design area 93924 um^2 59% utilization.

The worst setup path after the ECO is a link input, ``lnk_rx_flit[121]`` to
``u_link.rx_flit[121]``, behind three hold buffers. Hold is +5.8 ps at FF in
both modes. Global route ended 2,189 tracks over the adjusted capacity on
1,860 edges, none short of physical tracks (route-24: 6,572 on 5,307).
Detailed routing and the ECO left no router DRC marker and no antenna
violation. 16.0% of the 111,809 cells are SLVT (28.1% in route-24). The
final DEF has MD5 2dabc86fe41260911882a9ecbbf36d45, the ECO DEF
98caa7506a9efca11af9f22bccdea28b.

3. Not checked
==============

The figures are the flow's. Sign-off's own figures of route-25, and the
project's checks on it, come from run signoff-7.
