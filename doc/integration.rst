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
through its link port. Its outline is frozen at a core of
473.85 x 338.58 um in a die of 478.17 x 342.90 um, 163,965 um2, which a goal
of the specification's limits holds. A change of ``TRACKER_ENTRIES`` or of
the RTL moves the utilization and leaves the outline as it is. The release
1.3 netlist at the default of 8 tracker entries starts at 56.47% and covers
59% of the core once routed (run route-25).

What is seen at the ports is specified in the Adamite-CA interface
datasheet, and the plan of the block in the Adamite-CA specification. The
long buses are given in the Adamite-CA bus plan, and the worst routed stage
slack of each on route-25 in the specification, section 8.5. These notes
give what the top level must do with the views, the pins,
the clock, the supply and the reset.

2. Hand-off views
=================

2.1 Views
---------

``make handoff`` writes the views below to ``build/handoff``. Every view
comes from the final stage of one flow run, so all of them describe the same
routed database.

==========================  ===========================================  ==========================================
File                        Content                                      Made from
==========================  ===========================================  ==========================================
``adamite_ca.gds``          Layout of the block                          Final DEF merged with the cell layouts
``adamite_ca.lef``          Abstract: outline, pins and obstructions     Routed database
``adamite_ca_ss.lib``       Timing model at SS, 0.63 V, 100 C            Routed database and its parasitics
``adamite_ca_ff.lib``       Timing model at FF, 0.77 V, 0 C              Routed database and its parasitics
``adamite_ca.v``            Final netlist, scan chains stitched          Final stage, without fill, decap and tap cells
``adamite_ca.spef``         Parasitics of every net                      Extraction of the final stage
``adamite_ca.sdc``          Constraints of ``func``                      Final stage
``adamite_ca.shift.sdc``    Constraints of ``shift``                     Routed database and its parasitics
==========================  ===========================================  ==========================================

The SRAM macros of the kit have no layout. The top cell of the GDS places
``fakeram7_256x256``, ``fakeram_256x64`` and ``fakeregfile_128x64`` by name
but does not define them, so the top level must merge their layouts into
the chip. The final netlist instantiates them under the same names.

2.2 Building the views
----------------------

``make handoff`` runs the whole flow through detailed routing, the timing
ECO stage and the final stage, and then writes each view. Each stage reruns
only when its inputs or settings have changed. The views are made as
follows.

* The GDS is merged by KLayout from the final DEF and the kit's cell
  layouts. The netlist, parasitics and functional constraints are copies of
  the final stage's own outputs.
* The LEF view is written by the layout tool from the routed database.
  Every layer that the block occupies is blocked over the whole outline.
  In the view of run route-25 that is M1 to M9 and the threshold implant
  layers, so no top-level wire can cross the block on any layer, and its
  pins are reached from its edges and, for the supplies, on M9.
* Each Liberty view is written in a session of its own, with only that
  corner's cell libraries loaded, from the routed database, its parasitics
  and the functional constraints. The constraints lose their input driving
  cells for this view, because the top level supplies the real drivers.
  The clock is propagated, so every arc counts from the ``clk`` pin and
  includes the block's own insertion delay.
* The shift constraints are read on the routed database after its
  parasitics, as the final stage reads the functional ones, and written
  back with the reference register of the port budgets spelled out.

One extraction rule set serves both corners, so one SPEF goes with both
Liberty views. The constraints of the block assume a ``BUFx4_ASAP7_75t_R``
driving every input and 8 fF on every output. A top level that drives or
loads a port harder must time that port with its own figures.

2.3 Reading the views back
--------------------------

``make view-report`` reads every view in ``build/handoff`` back once and
writes ``build/handoff/view_report.txt``. It holds the LEF view to the RTL's
ports and to the floorplan's pin plan, both Liberty views to the ports that
may go without arcs, and a few ports of every interface to the routed
block's own timing at SS and FF. Any fault fails the report.
``make view-report-cases`` runs it on edited copies of the views, with one
LEF pin lost, one moved to the wrong edge, one SS input stripped of its
arcs and one setup table shifted by 1000 ps, and passes only when exactly
those four rules fail. The figures below come from the views of run
route-25, the release 1.3 layout, and from its routed database, read by the
view report in the clean clone of 5d9d94b in which the layout was built.
The report passed all 26 of its items, and its run on edited copies of
these views failed exactly the four rules above.

The LEF view has one pin for each of the 2,377 port bits of the RTL, with
the directions of the RTL. Every pin lies on the edge and the layers that
the floorplan gives it, as the table below shows.

===============================  =====  =====  ===========  =====================
Ports                            Pins   Edge   Layers       Pin shape (um)
===============================  =====  =====  ===========  =====================
``lnk_*``                        526    North  M5, M7       0.024 x 0.084 on M5,
                                                            0.032 x 0.070 on M7
``clk``, ``rst_n``               2      North  M5, M7       as the link pins
``rs_*``                         632    West   M4, M6       0.024 x 0.084 on M4,
                                                            0.032 x 0.070 on M6
``ring_e_in``, ``ring_w_out``    576    West   M6           0.032 x 0.070
``ring_w_in``, ``ring_e_out``    576    East   M6           0.032 x 0.070
``scan_*``                       65     South  M5, M7       as the link pins
===============================  =====  =====  ===========  =====================

The first figure of a pin shape runs along the edge and the second into
the block. Each through-bus bit leaves at the height at which it enters.
M1 to M9 and the six threshold implant layers are blocked over the whole
outline of 478.17 x 342.90 um, which is also the routed die. ``VDD`` and
``VSS`` each have 22 straps on M9 and no shape on any other layer, and
every strap lies under the M9 obstruction.

Both Liberty views give the ports the arcs that the table below counts.
Every arc is related to ``clk``.

=================================================  =====  =====
Ports                                              SS     FF
=================================================  =====  =====
Inputs with setup and hold                         1,203  1,203
Outputs with early and late clock-to-output        1,162  1,162
Ports without arcs                                 11     11
=================================================  =====  =====

The ports without arcs are those in the table below, and no other port
lacks an arc.

==================================  ==============================================
Port                                Reason
==================================  ==============================================
``lnk_rx_credit[1]``                Constant output, because the block receives
                                    no HOM message
``lnk_tx_credit[2]``                Unread, because the block sends no NDR message
``rs_req[61:60]``                   Unread bits of a configuration write value
``rs_req[67:62]``                   Reserved request bits, which must be 0
``scan_en``                         Held at 0 by the functional constraints, from
                                    which both views are written
==================================  ==============================================

The worst figures of each interface at the tables' first point, with no
slew at ``clk`` or at the port and no load beyond the port's own net, are
given in the table below in ps. Setup and hold count from the edge at the
``clk`` pin, and the early clock-to-output is the least of the interface.

=================  ======  =======  =======  =======  =======
Interface          Corner  Setup    Hold     Early    Late
=================  ======  =======  =======  =======  =======
Link               SS      -135.4   260.6    431.4    492.2
Link               FF      -117.0   189.3    264.6    293.7
Ring stop          SS      47.5     272.0    440.0    632.3
Ring stop          FF      9.1      181.3    267.7    376.2
Ring through       SS      16.2     243.2    506.5    663.8
Ring through       FF      4.2      170.2    334.0    459.0
Scan               SS      -96.8    255.9    447.8    529.0
Scan               FF      -90.7    172.7    279.9    322.5
``rst_n``          SS      -109.9   222.9
``rst_n``          FF      -84.2    150.5
=================  ======  =======  =======  =======  =======

Eighteen sample ports were timed on the routed block in one layout session
per corner, with that corner's libraries alone, the routed parasitics and
the constraints from which the views were written. The clock uncertainty
was set to 0 and ``clk`` was given the table's clock slew. An input was
given the table's data slew and an input delay of 0 in place of its
budget, so that its setup is the period less the worst setup slack and its
hold the worst hold slack negated. An output was loaded so that the whole
capacitance on its net equals the table's load index. Each figure was taken
once with the constraints' derates and once with every derate at 1.0, at
the first and the middle index of each table. The samples are
``lnk_rx_flit[155]``, ``lnk_rx_valid``, ``lnk_tx_flit[0]``,
``lnk_rx_credit[0]``, ``rs_req[0]``, ``rs_req[24]``, ``rs_rdata_ready``,
``rs_rdata[255]``, ``rs_req_ready``, ``ring_e_in[23]``, ``ring_e_in[171]``,
``ring_e_out[171]``, ``ring_w_in[0]``, ``ring_w_out[287]``, ``scan_in[0]``,
``scan_out[31]``, ``rst_n`` and ``scan_en``, which has no arc.

The table below gives four of them at the first point, at the worse edge,
beside the block's timing with and without its derates, in ps.

======================  ======  ======  =======  =======  =======
Port                    Figure  Corner  Liberty  Block    Plain
======================  ======  ======  =======  =======  =======
``lnk_rx_flit[155]``    Setup   SS      -143.7   -143.7   -167.0
``lnk_rx_flit[155]``    Setup   FF      -120.6   -120.6   -134.3
``lnk_rx_flit[155]``    Hold    SS      235.4    235.4    212.6
``lnk_rx_flit[155]``    Hold    FF      177.7    177.7    163.5
``ring_e_out[171]``     Early   SS      576.0    547.2    576.0
``ring_e_out[171]``     Early   FF      361.4    343.4    361.4
``ring_e_out[171]``     Late    SS      598.7    627.9    598.0
``ring_e_out[171]``     Late    FF      373.9    392.2    373.5
======================  ======  ======  =======  =======  =======

The Liberty figures differ from the block's timing only as the table below
gives, over all 144 compared figures at SS and 141 at FF.

=========================  ======  ===================  ================================
Figures                    SS, FF  Liberty less block   Cause
=========================  ======  ===================  ================================
Hold                       40, 40  within 0.01 ps
Setup, no data slew        20, 20  within 0.01 ps
Setup, 40 ps data slew     20, 20  -0.03 to -1.96 ps    Own net of the input at its step
                                                        delay
Early clock-to-output      32, 31  +13.33 to +37.55 ps  No derate on the arc
Late clock-to-output       32, 30  -13.55 to -37.81 ps  No derate on the arc
=========================  ======  ===================  ================================

The clock-to-output arcs are written without the block's 5% derate, and
with every derate at 1.0 the block agrees with them within 0.02 ps (early)
and 0.65 ps (late). Setup and hold are timing checks, which a derate at the
top level does not reach, so the block's derate is folded into them. The
top level must therefore derate the model's delays by the same 5%. The
layout tool writes the views this way whatever derate the constraints set,
and none of its options puts the derate on the delay arcs (run view-1).

The setup tables keep the delay of an input's own net, from the pin to its
first cell, at its value for a step at the pin. The block's timing
lengthens that delay once the input ramps, and each setup difference
equals that growth within 0.01 ps. At a 40 ps input slew the growth is
above 1 ps at 100 of the 1,213 inputs at SS (103 at FF), and it is largest
at ``ring_e_in[239]``, 3.89 ps at SS and 3.91 ps at FF. A top level that
drives these inputs with a slow edge must keep up to 4 ps of setup in hand
at them.

Each view leaves out what the table below gives.

===========  ===========================================================================
View         Left out
===========  ===========================================================================
GDS          The 37 SRAM macros. The top cell places them, but the file does not define
             ``fakeram7_256x256``, ``fakeram_256x64`` or ``fakeregfile_128x64``, so the
             top level must merge their layouts.
LEF          Wiring, antenna figures and any pin shape away from the edges. No top-level
             wire can cross the block on any layer.
Liberty      Clock uncertainty, the derate on delay arcs, power, noise and the shift
             mode. Its area of 92,183 um2 is not the outline's 163,964 um2.
             The SRAM timing beneath is typical only, so every figure is an estimate.
Netlist      Parasitics and the fill, decap and tap cells. The SRAM masters have no model in it.
SPEF         Nothing by corner. One extraction serves both Liberty views.
SDC          The budgets count from the clock pin of one of the block's registers
             (``u_lookup.allocate_victim[8]$_DFF_P_``), and the driving
             cells name the SS library.
===========  ===========================================================================

3. Pins
=======

3.1 Sides and layers
--------------------

Every port has one pin on the edge that the table gives. A pin on M4 or M5
is 0.024 um along the edge and 0.084 um deep, and a pin on M6 or M7 is
0.032 um by 0.070 um. Pins on the north and south edges alternate between
M5 and M7, and pins on the west and east edges between M4 and M6, except
the through buses, which are all on M6. The exact places are those of the
LEF view.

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

A hop from one slice's station to the next slice's station is timed by the
two Liberty views alone when the slices abut. The table gives the worst
figures of the through-bus ports at the tables' first point (views of run
route-25, section 2.3), with the model's delay arcs derated by 5% as
section 2.3 requires and both ``clk`` pins reached at the same time.

======  ==================  =================  ==========  ===========  ==========
Corner  Clock-to-output,    Setup (S) or hold  Clock       Uncertainty  Margin
        late or early       (H) at the input   period
======  ==================  =================  ==========  ===========  ==========
SS      663.8 x 1.05        S 16.2             769         23           32.8
FF      334.0 x 0.95        H 170.2                        8            139.1
======  ==================  =================  ==========  ===========  ==========

The setup margin at SS is what the top level's wire between two slices and
any skew between their ``clk`` pins may use. The station has no reset and
passes data while the slice is in reset or initializing, because the ring
belongs to its own owner. The slice neither reads nor drives the buses. The
station's flip-flops are scan flip-flops in the block's chains, so the buses
carry chain data while ``scan_en`` is high.

3.3 Routing keep-outs
---------------------

The LEF view blocks M1 to M9 over the whole outline. The block's signals
use M2 to M7, and M8 and M9 carry only its power mesh, whose M9 straps are
the supply pins (section 5). The top level must route no wire across the
block, reach the signal pins from the edges on their own layers, and join
the supply only on the M9 straps.

4. Clock
========

``clk`` enters at the north centre and drives the functional clock at
769 ps and the scan shift clock at 10 ns. There is no other clock and no
crossing inside the block.

Every port budget counts from the mean clock arrival at the block's
registers, as the Adamite-CA specification, section 2.2, gives. The mean
arrival is the block's insertion delay, 348.1 ps at SS and 221.7 ps at FF
over its 23,156 registers in run route-25. A partner register whose clock
arrives at the same time as that mean sees exactly the budget, so the top
level's tree must reach the ``clk`` pin earlier than the partners'
registers by the insertion delay. The
Liberty views carry the insertion delay in their arcs, so top-level timing
with them needs no further correction, but the top level's clock tree
builder must be given the pin's insertion delay to balance the block
against its partners.

``make clock-report`` prints the mean arrival of every register at the slow
and the fast corner from the routed database and its parasitics, with the
arrival of the port registers of each interface. Every port register is
held within 30 ps of the mean, and the report fails otherwise. In run
route-25 the port register furthest from the mean is a link register at
SS, 14.2 ps, and a station register at FF, 10.7 ps. The other figures of
that run are given in section 9.

5. Power
========

The block's supply pins, ``VDD`` and ``VSS``, are the straps of its M9
mesh, 1.6 um wide, in pairs 1.0 um apart at a pitch of 21.6 um, across the
whole height of the core. The LEF view of run route-25 has 22 straps of
each. The mesh continues on M8, and the block's grid goes down through
straps on M7, M6 and M5 to rails on M2 and M1. M8 and M9 carry no signal of
the block, and the M7 straps lie under the M9 straps, with extra M7 pairs
over the tag and replacement macros. The top level's grid must connect to
every M9 strap.

The requirements allow a static IR drop of 3% of the supply per rail at
SS, 18.9 mV at 0.63 V, at every cell, shared between the levels because
their drops add. The block takes 2% (12.6 mV), measured by the sign-off
command from the block's own M9 pins with each pin shape an ideal source.
The top level's grid down to those pins must keep within the remaining 1%
(6.3 mV) at every M9 strap of the block, at the block's current. The table
gives the figures of the sign-off run signoff-7 on the release 1.3 layout,
route-25.

===========================  ==========================================
Figure                       Value (run signoff-7)
===========================  ==========================================
Worst static drop, ``VDD``   8.77 mV, 1.39%
Worst static drop, ``VSS``   8.90 mV, 1.41%
Block's share                12.6 mV (2%) per rail
Left for the top level's     6.3 mV (1%) per rail
grid
Total power                  263.5 mW
Activity                     The testbench's sustained workload run on
                             the final netlist, 24,021 cycles at
                             769 ps
===========================  ==========================================

The macro power includes the specification's allowance for an active
macro on top of its view's own power at the workload's activity: 3.0 mW for
every data macro, which bounds any way's pair being the active one, 0.8 mW
for every tag macro and 0.4 mW for the replacement macro. The densest load
is the replacement macro ``u_lookup.u_repl.u_macro``, about 7.5 mW in 8.36 x
33.6 um, whose current enters the grid through M5 pairs every 1.08 um and
M7 pairs every 5.4 um over it.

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
reset empties the tracker. The link layer and the home agent must follow
the rules of the Adamite-CA interface datasheet, section 3.1, in which the
block takes no part.

* The link partner answers RspI, for the slice, to each snoop and Cmp_Fwd
  message that it delivered before the reset and the slice left unanswered,
  counting them per request. It then sends the home a reset notice behind
  the slice's last HOM flit, once the slice's whole DRS messages have been
  delivered. The notice names the source snoops whose request never left
  and the RspFwdS or RspFwdI whose data the reset cut.
* The home acts on the reset at the notice. It closes the slice's open
  requests and sends them nothing more, and a request whose forwarded data
  the reset cut gets memory's data. Where a Cmp_Fwd message would name a
  closed request, the home answers as section 3.1 of the datasheet gives.
* The link partner discards every message to an old transaction and
  answers RspI, for the slice, to each Cmp_Fwd message among them. It grants
  its first credit only after the home's closing message has counted them
  all in, and after the block has returned its first credit.

The block cannot detect a partner or home that breaks these rules. The
testbench's link and home models apply a simpler rule, closing the slice's
transactions at the reset itself.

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

The figures below come from the final layout run of release 1.3, route-25
(RTL last changed at 5d9d94b, flow settings of 3791ead), whose ECO and final
stage extract the routed wires as sign-off does, and from the clock report
of its routed database. The layout was built in the clean clone of the
sign-off run signoff-7, and the hand-off views are built from it. Every
timing figure rests on the typical-only SRAM views and is an estimate. The
sign-off figures stand beside the flow's.

==================================================  ==========================================
Figure                                              Value
==================================================  ==========================================
Insertion delay, mean arrival of 23,156 registers   348.1 ps at SS, 221.7 ps at FF (route-25)
Port registers from the mean, worst, SS and FF      Link 14.2 and 8.0 ps, ring stop 11.4 and
                                                    9.0 ps, stations 6.5 and 10.7 ps, scan
                                                    9.9 and 7.9 ps, all within 30 ps
                                                    (route-25)
Setup slack, SS, ``func``                           +2.2 ps in sign-off (signoff-7), +2.3 ps
                                                    in the flow (route-25)
Hold slack, FF, ``func``                            +5.8 ps in sign-off (signoff-7), +5.8 ps
                                                    in the flow (route-25)
Hold slack, FF, ``shift``                           +5.8 ps in sign-off (signoff-7),
                                                    +5.8 ps in the flow (route-25)
Router DRC markers                                  0 (route-25)
Cells                                               111,809 without taps and fill (route-25)
Scan chains                                         32 chains of 723 to 724 flip-flops
                                                    (route-25)
Static IR drop per rail                             1.39% ``VDD``, 1.41% ``VSS`` against
                                                    the block's 2% (signoff-7)
Total power                                         263.5 mW at the workload's activity
                                                    (signoff-7)
Sign-off verdict                                    ``SIGNOFF PASS``, 27 groups, on a clean
                                                    clone of 5d9d94b (signoff-7)
==================================================  ==========================================

10. Known limitations
=====================

The limitations below stand in this release. Each is a finding of the
Adamite-CA design review, under the number given, and the figures come from
the testbench runs named.

=====  =====================================================================
No.    Limitation
=====  =====================================================================
V11    A snoop that reaches the pipeline behind a ring lookup to its set
       waits up to three cycles, so its response takes 9 cycles and its
       data 11. The interface datasheet, section 6.8, counts this case as
       contended, and the latency bounds hold only on that reading.
B12    A SnpInvItoE that finds M in another set, sampled as a ring hit's
       request is transferred, answers RspIWb in 8 cycles, one over the
       bound of 7. It is counted as contended too.
P4     The four SNP credits carry one snoop per cycle only with a link
       partner that sends in the cycle after it samples a credit (interface
       datasheet, section 6.4). A partner that registers the credit first
       gets four snoops in five cycles.
=====  =====================================================================

Release 1.0 also had V7 (misses limited to 0.200 lines per cycle, so at
most 27 tracker entries) and V9 (ring requests and snoops one every three
cycles). Release 1.1 removes both: the miss bandwidth target is met from
8 to 40 entries (run sizes-2), and ring read and write data move a line
every 2.00 cycles and snoops are looked up every 1.00 cycles (run bench-4).
