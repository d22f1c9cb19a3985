..
   ============================================================================
   integration.rst  Notes for placing adamite_ca in the chip
   ============================================================================

=============================
Adamite-CA integration notes
=============================

1. Block
========

``adamite_ca`` is a flat hard block in ASAP7 with one clock, ``clk``, at
769 ps. A socket places 24 of them, and each one joins the socket's ring
through its ring stop and its two through buses, and the coherent link
through its link port. With the RTL as frozen, at the default of 8 tracker
entries, its core is 473.85 x 338.58 um and its die 478.17 x 342.90 um,
163,965 um2 (synthesis of run route-5 at c24faaa). The outline follows the
synthesized netlist, so it would change with ``TRACKER_ENTRIES`` or the
RTL, and the die area is held to that figure by a sign-off goal.

What is seen at the ports is specified in the Adamite-CA interface
datasheet, and the plan of the block in the Adamite-CA specification. The
long buses and their routed stage slack are given in the Adamite-CA bus
plan. These notes give what the top level must do with the views, the pins,
the clock, the supply and the reset.

2. Hand-off views
=================

2.1 Views
---------

``make handoff`` writes the views below to ``build/handoff``. Every view
comes from the final stage of one flow run, so all of them describe the same
routed database.

========================  ===========================================  ==========================================
File                      Content                                      Made from
========================  ===========================================  ==========================================
``adamite_ca.gds``        Layout of the block                          Final DEF merged with the cell layouts
``adamite_ca.lef``        Abstract: outline, pins and obstructions     Routed database
``adamite_ca_ss.lib``     Timing model at SS, 0.63 V, 100 C            Routed database and its parasitics
``adamite_ca_ff.lib``     Timing model at FF                           Routed database and its parasitics
``adamite_ca.v``          Final netlist, scan chains stitched          Final stage, without fill and tap cells
``adamite_ca.spef``       Parasitics of every net                      Extraction of the final stage
``adamite_ca.sdc``        Constraints of the final stage, ``func``     Final stage
========================  ===========================================  ==========================================

The SRAM macros of the kit have no layout. The GDS keeps them as empty
cells named ``fakeram7_256x256``, ``fakeram_256x64`` and
``fakeregfile_128x64``, and the top level must supply their layouts when it
merges the chip. The final netlist instantiates them under the same names.

2.2 Building the views
----------------------

``make handoff`` runs the whole flow through detailed routing, the timing
ECO stage and the final stage, and then writes each view. Each stage reruns
only when its inputs or settings have changed. The views are made as
follows.

* The GDS is merged by KLayout from the final DEF and the kit's cell
  layouts. The netlist, parasitics and constraints are copies of the final
  stage's own outputs.
* The LEF view is written by the router's tool from the routed database.
  Every layer that the block occupies is blocked over the whole outline.
  In the view of the routed run at 9a2b214 that is M1 to M9 and the
  threshold implant layers, so no top-level wire can cross the block on
  any layer, and its pins are reached from its edges and, for the
  supplies, from above on M9.
* Each Liberty view is written in a session of its own, with only that
  corner's cell libraries loaded, from the routed database, its parasitics
  and the functional constraints. The constraints lose their input driving
  cells for this view, because the top level supplies the real drivers.
  The clock is propagated, so every arc counts from the ``clk`` pin and
  includes the block's own insertion delay.

One extraction rule set serves both corners, so one SPEF goes with both
Liberty views. The constraints of the block assume a ``BUFx4_ASAP7_75t_R``
driving every input and 8 fF on every output. A top level that drives or
loads a port harder must time that port with its own figures.

3. Pins
=======

3.1 Sides and layers
--------------------

Every port has one pin, 0.5 um long, on the edge that the table gives.
Pins on the north and south edges alternate between M5 and M7, and pins on
the west and east edges between M4 and M6, except the through buses, which
are all on M6. The exact places are those of the LEF view.

==================================  ===============================================  =====  ==========
Ports                               Edge and span                                    Pins   Layers
==================================  ===============================================  =====  ==========
``lnk_*``                           North, from the west corner, short of the tag    526    M5, M7
                                    row
``clk``, ``rst_n``                  North, within 1 um of the centre                 2      M5, M7
``rs_*``                            West, from the middle of the edge to 20 um       632    M4, M6
                                    below the core's top
``ring_e_in``, ``ring_w_out``       West, over the middle row of the data field      576    M6
``ring_w_in``, ``ring_e_out``       East, at the same heights                        576    M6
``scan_en``, ``scan_in``,           South, under the west band                       65     M5, M7
``scan_out``
==================================  ===============================================  =====  ==========

Each link and ring-stop port is registered within about 24 um of its pin,
so the budget outside the block (section 4) is left for the partner's
register and the top level's wire to the pin. The link partner is far out
at the die edge, which is why the link has the largest budget outside.

3.2 Ring through buses
----------------------

Each of the two 288-bit through buses passes the block through exactly one
register stage, the station, which sits in the channel between the second
and third columns of the data field. A bit that enters on ``ring_e_in`` on
the west edge leaves on ``ring_e_out`` on the east edge one cycle later, at
the same height, and the westbound bus does the same from east to west.
Eastbound and westbound bits alternate along the span. Slices placed side
by side in a row therefore connect with straight M6 wires, and each slice
adds exactly one register stage to the ring.

The station has no reset and passes data while the slice is in reset or
initializing, because the ring belongs to its own owner. The slice neither
reads nor drives the buses. The station's flip-flops are scan flip-flops
in the block's chains, so the buses carry chain data while ``scan_en`` is
high.

4. Clock
========

``clk`` enters at the north centre and drives the functional clock at
769 ps and the scan shift clock at 10 ns. There is no other clock and no
crossing inside the block.

Every port budget counts from the mean clock arrival at the block's
registers, as the Adamite-CA specification, section 2.2, gives. The mean
arrival is the block's insertion delay. A partner register whose clock
arrives at the same time as that mean sees exactly the budget, so the top
level's tree must reach the ``clk`` pin earlier than the partners' registers
by the insertion delay. The Liberty views carry the insertion delay in their
arcs, so top-level timing with them needs no further correction, but the
top level's clock tree builder must be given the pin's insertion delay to
balance the block against its partners.

``make clock-report`` prints the mean arrival of every register at the slow
and the fast corner from the routed database and its parasitics, with the
arrival of the port registers of each interface. Every port register is
held within 30 ps of the mean, and the report fails otherwise. The figures
of the final run are given in section 9.

5. Power
========

The block's supply pins, ``VDD`` and ``VSS``, are the straps of its M9 mesh.
As the grid is built today they are 1.6 um wide, in pairs 1.0 um apart at a
pitch of 21.6 um, across the whole height of the core. The LEF view of the
routed run at 9a2b214 has 23 straps of each. The mesh continues on M8, and
the block's grid goes down through straps on M7, M6 and M5 to rails on M2
and M1. M8 and M9 carry no signal of the block, and the M7 straps lie under
the M9 straps. The top level's grid must
connect to every M9 strap.

The static IR drop allowed per rail at SS is 3%, and the drops of the block
and of the top level add. The block takes 2% of the supply (12.6 mV at
0.63 V), measured from its own M9 pins, and leaves 1% (6.3 mV) for the top
level's grid down to those pins. The macros alone draw 82.0 mW, 130 mA,
when every data macro is counted as active. With every cell at an activity
of 0.1 the 8-entry block drew 124 mW on its placed layout, about 197 mA,
and its own worst drop on the clock-tree database was 1.10% on VDD and
1.12% on VSS (run ir-2). The current and the drop of the routed block with
the workload's activity are still to be measured.

6. Reset and initialization
===========================

``rst_n`` is synchronous to ``clk`` and active low, and it has the same
350 ps budget as the other plain inputs. It resets the whole clock domain
of the slice, which includes the slice-facing sides of the ring stop and of
the link layer. The top level must therefore reset those sides from the
same reset, so that they drop partial lines and messages and restart their
credits together with the block.

The sequence at the ports runs as below. The edges are counted in the
Adamite-CA interface datasheet, sections 3.1 and 3.2.

1. ``rst_n`` is held low for at least 4 cycles. From the fourth edge at
   which it is sampled low, every ready, valid and credit output is low.
2. When ``rst_n`` rises, the block writes every tag and replacement word in
   256 cycles, and its ports stay as in reset.
3. The ring stop's ready signals rise and the block returns its first
   credits on the same edge. A request waiting on ``rs_req`` is taken at that
   edge. The block then returns the full depth of each receive buffer, one
   credit per class per cycle.
4. ``NODE`` is written with a ``CFG_WR`` before the first request that causes
   link traffic, while the tracker is empty.

``scan_en`` must stay low in functional operation. The through-bus station
is not reset and is not affected by any of these steps.

7. The link partner after a reset
=================================

A transaction on the link is named by the number of a tracker entry, and a
reset empties the tracker. A response, a forwarded line or a completion to a
transaction started before the reset would otherwise reach the new entry
with the same number. The link partner must therefore discard every message
to the slice that belongs to an old transaction, and must grant its first
credit only after that traffic has drained and after the block has returned
its first credit. The home agent closes every transaction of the reset
slice and takes what the slice still owed as given. A modified line in an
open writeback of the slice is lost. The full rule is in the Adamite-CA
interface datasheet, section 3.1. The block cannot detect a partner that
breaks it, and the testbench's link and home models follow it.

8. Scan
=======

The block has 32 scan chains from ``scan_in[31:0]`` to ``scan_out[31:0]``,
stitched by location after placement and reordered leaf by leaf once the
clock tree stands. Every flip-flop of the block is on a chain, the
station's included. The clock gates take ``scan_en`` as their test enable,
so every gated flip-flop shifts, and the SRAM wrappers hold every macro's
enables low while ``scan_en`` is high. Shift runs at 10 ns
with 40% of the period outside the block at each scan port. In functional
operation the scan outputs follow the last flip-flop of their chains and
carry no meaning.

The stitch stage writes every chain, with the inversions between
flip-flops and at the output, to ``scan_chains.txt`` among the flow's
reports, and the clock tree stage writes the final order, leaf by leaf, to
``4_cts_scan_chains.txt`` beside it. Neither file is yet one of the
hand-off views, and the top level's test tools must take the final order
from the same run as the netlist.

9. Figures of the final run
===========================

The figures below come from the final layout run, route-8 (flow of
229b8ad), whose ECO and final stage extract the routed wires as sign-off
does, from the clock report of its routed database, and from the sign-off
runs on it, of which signoff-3c ran every check on a clean checkout of
2f05d84 and rebuilt the same layout. Every timing figure rests on the typical-only SRAM views and
is an estimate. The hand-off views are to be built from this run. The
sign-off runs are recorded in the run record of the project's sign-off runs.

==================================================  ==========================================
Figure                                              Value
==================================================  ==========================================
Insertion delay, mean arrival of 21,471 registers   368.8 ps at SS, 237.0 ps at FF
Port registers from the mean, worst, SS and FF      Link 6.4 and 4.3 ps, ring stop 21.3 and
                                                    25.6 ps, stations 6.9 and 17.1 ps, scan
                                                    11.3 and 10.9 ps, all within 30 ps
Setup slack, SS, ``func``                           +3.6 ps in the flow, +6.8 ps in sign-off,
                                                    at the link input ``lnk_rx_flit[155]``
Hold slack, FF, ``func``                            +4.0 ps in the flow and in sign-off
Hold slack, FF, ``shift``                           +4.0 ps in the flow and in sign-off
Router DRC markers                                  0
Cells, of them hold buffers                         105,545, 7,395
Scan chains                                         32 chains of 670 to 671 flip-flops
Static IR drop per rail                             2.15% VDD, 2.47% VSS in sign-off, with every
                                                    M9 pin shape an ideal source; the top level
                                                    has 0.85% and 0.53% of the 3% left
Sign-off verdict                                    Not signed off: 22 groups pass; the block's
                                                    2% IR share is exceeded, and the clocks,
                                                    sdc, constrained and exceptions groups
                                                    timed out (signoff-3c)
==================================================  ==========================================
