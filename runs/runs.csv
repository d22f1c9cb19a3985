run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,synth_cells,commit,note
place-1,place,-315.1,-3329873.7,5.4,0.0992,,99656,,103442,d58a9bd,first placement of the full RTL; ca_lookup double driver mended outside the tree; station placed freely
place-2,place,-343.8,-3876078.9,10.0,0.0997,,,,103442,a8905b9,station and port registers in regions that the scan swap dropped; no effect
place-3,place,-396.3,-4912472.9,10.1,0.0910,,99839,145960,103442,0181119,station fenced into its channel and port registers drawn to their edges
place-4,place,-152.8,-431039.9,4.5,0.0890,,94140,111673,80727,19e0142,clean checkout; 16 tracker entries; scan cells resizable in placement
place-4b,place,-238.5,-574191.1,2.2,0.0911,,93951,109420,80727,19e0142,same netlist and floorplan with scan cells barred from resizing
place-4c,place,-167.2,-291500.1,2.6,0.0982,,,105544,80727,19e0142,placement density 0.75 in place of 0.60
place-4d,place,-381.1,-680998.1,5.0,,,,114073,80727,19e0142,router effort high on placement and repair
cts-1a,cts,-264.1,-801670.3,1.0,,,96381,,80727,2d0c67d,first clock tree; station 76 ps and ring stop 60 ps from the mean arrival; builder skew 88.8 ps
cts-1b,cts,-206.5,-511514.9,0.7,,,95963,,80727,47dc71d,station branch and port leaf balancing; every port register within 15 ps of the mean at SS and FF
grt-1,grt,,,,0.22,,,,80727,47dc71d,global route of cts-1a overflows: 22% of the die over capacity; peak 281% in the way channels; not routed in detail
place-7,place,-131.3,-276318.1,5.0,0.0974,,94153,108759,85533,4703e8b,clean checkout; data field by half lines; data-out correction still the worst stage
field-1-0,grt,-161.9,-332785.4,8.7,0.242,,,,,,old way-tile field judged with the field runs' global route (no clock tree); 334794 tracks of overflow; peak 208%
field-1a,grt,-153.5,-361234.1,9.8,0.033,,,,80964,3b5a8fb,data field by half lines; 54891 tracks of overflow; peak 151%
field-1b,grt,-145.5,-320224.5,3.3,0.010,,,,80196,e24aca0,nets between tiles kept so each tile ORs its own macros; 17953 tracks; peak 141%
field-1c,grt,-114.2,-232539.9,4.1,0.001,,,,80196,e9092e4,column heads in strips above their channels; 4484 tracks; peak 120%
field-1d,grt,-121.5,-273652.5,1.5,0.002,,,,80196,e9092e4,field-1c with 19.44 um way channels (not kept); 5481 tracks; peak 123%
field-1e,grt,-156.1,-503923.3,2.8,0.028,,,,80196,e9092e4,ring write storage and fill queue drawn above columns 0 and 1 (not kept); 67330 tracks
field-1f,grt,-126.2,-236263.5,4.6,0.004,,,,85533,e9092e4,field-1c on the netlist of place-7; 18154 tracks; peak 123%
field-1g,grt,-103.5,-243330.5,8.1,0.010,,,,85533,e9092e4,field-1f without the placement's clock-gate padding; 31265 tracks; peak 124%
field-1h,grt,-105.3,-226917.0,2.6,0.002,,,,85533,5798a5d,write-data and data-out registers of each half above its columns; 18311 tracks; peak 112%; north band above columns 0 and 1 holds most
place-8a,place,-144.6,-320725.5,3.2,0.0955,,94987,114735,85473,20301bc,one region per interface for the port registers: 221 of 505 beyond 24 um of their pins
place-8b,place,-91.6,-92255.5,3.7,0.0946,,94323,109197,85473,20301bc,same netlist; port registers boxed by 12 um stretches of their pins; link pins short of the tag row
field-1k,grt,-338.9,-938629.5,-4.5,0.009,,98108,,85473,7bd0ad2,clean export through scan stitch and clock tree into the route stage; 37972 tracks over the adjusted capacity (24783 after repair) and all with free tracks; the stage completes
route-1,final,-67.1,-16629.3,2.4,0,0,93126,,72276,059b8bf,first routed run at 8 tracker entries; clean export from synthesis; grid route 4570 tracks over the adjusted capacity with free tracks; detailed route 0 markers
route-2,final,-47.5,-10375.2,1.3,0,0,93029,110080,72276,9a2b214,chains start and end on the flops nearest their scan pins; 13455 hold buffers
eco-2,eco,-40.8,-8908.1,5.1,,0,,,72276,2536192,timing ECO on the routed database of route-2: surplus hold buffers out and slow repeaters larger; 0 markers
route-3,eco,-15.4,-498.5,3.4,0,0,92663,105146,72276,80daf17,chains reordered by clock leaf after the tree and hold margins of 0 before routing; routed -31.7 before the ECO; 7349 hold buffers
route-4,final,-18.1,-435.7,2.8,0,0,92826,103839,72859,ee59e19,timing RTL of 967a7d6 and de1c5d1 (placed +21.2 ps); regions on the site grid; hold margins -1 ps before routing; 8483 hold buffers; shift-mode hold -15.6 ps at link inputs in the flow's own timing
route-5,final,-5.6,-104.6,4.3,0,0,93382,108117,73393,c24faaa,RTL as frozen (placed -83.9 ps on one through-bus bit and -21.4 ps elsewhere); row-end strap pairs of the grid; slew repair of the scan enable tree; routed -54.0 ps before the ECO; 4862 hold buffers; shift-mode hold -24.5 ps at the link inputs in the flow's own timing
route-6,final,-30.8,-2336.2,-3.6,0,0,,,73393,57b789a,M6-to-M9 via stacks at a 114 nm pitch for the deck's V6 spacing; placement drew worse (-103.1 ps placed; -188.7 ps routed before the ECO); ECO balances early port register leaves (108 delayed)
route-6b,final,2.8,0.0,-6.6,0,0,,,73393,8ba0b3f,route-6 with two ECO rounds; hold -6.6 ps at FF on link inputs after the second round's leaf delays; shift hold -9.4 ps
route-6c,final,1.0,0.0,-3.0,0,0,92895,107708,73393,5566003,route-6 with three ECO rounds (final run); 7749 hold buffers; shift hold -5.7 ps at the link inputs in the flow's timing; 0 router markers
route-7,final,-36.5,-2049.7,6.4,0,0,,,73393,ed7483c,trial on the working tree: M7 straps under the M9 straps and V6 cuts at 78 by 80 nm; placed -31.8 ps; first port hold cells of the ECO at a 15 ps margin took setup to -20.8 ps on a test of the same ECO
route-7b,final,-2.0,-3.0,-8.9,0,0,,,73393,ed7483c,trial: port register regions stop at the regions of another edge; ECO hold repair with the input ports 9 ps tighter; hold -8.9 ps at link inputs with the constraints read before the extraction
route-7c,final,-36.7,-49.8,-7.2,0,0,,,73393,ed7483c,trial: four ECO rounds and delay cells on input registers under the port margin; NAND2x1 at 276 ps slew on a column head path
route-7d,final,-3.1,-17.0,5.6,0,0,92775,105055,73393,ed7483c,"trial: constraints read after the extraction in the ECO and final stage; logic cells upsized at high slew; sign-off run signoff-2a: setup -3.3 ps at SS on three inputs, hold +2.0 ps at FF, drc and placement pass"
route-7e,final,-16.0,-480.1,3.3,0,0,,,73393,ed7483c,trial: slow cells upsized on every path within the setup margin (4697 in round one); dropped
route-7f,final,-1.3,-1.9,-3.2,0,0,,,73393,ed7483c,trial: slow cells upsized on input paths within the setup margin only; hold -3.2 ps at lnk_tx_credit[3]
route-7g,final,-15.2,-19.5,6.5,0,0,,,73393,ed7483c,trial: five ECO rounds; the fifth rerouted a column head to syndrome path at -15.2 ps
route-7h,final,-19.0,-48.7,5.7,0,0,,,73393,ed7483c,trial: every repeater above 150 ps slew upsized (6709 in round one); dropped
route-7i,final,-15.2,-19.5,6.5,0,0,,,73393,ed7483c,trial: early leaves delayed for failing captures; no leaf qualified
route-7j,final,-4.6,-162.0,3.9,0,0,92935,103936,73393,ed7483c,"trial: delay cells kept out of setup repair at the clock tree, global route and ECO stages (1021 of them had served as setup buffers); global route -98.6 ps (was -302.0); link inputs -4.6 ps setup with about 20 ps of hold"
route-7k,final,-3.7,-17.9,4.0,0,0,92921,,73393,ed7483c,trial: input port margin 6 ps (was 10); 136 surplus hold buffers removed in round one; the final stage chose another reference pin than the ECO and read -3.7 ps where the ECO read +1.5 ps
route-7l,final,1.3,0.0,3.1,0,0,92919,103731,73393,e6f544b,"constraints read again after each ECO extraction (final run); shift hold +3.1 ps; 7235 hold buffers; global route 8991 tracks over the adjusted capacity on 8258 edges and none over the physical tracks, routed with 0 router markers"
route-8,final,3.6,0.0,4.0,0,0,93099,105545,73393,229b8ad,"routed wires extracted by OpenRCX as sign-off extracts them (the layout tool's extraction read a ring input 14 ps fast); before the ECO -82.2 ps; 7395 hold buffers; SLVT 24.4% of the routed layout; stages to detailed route as route-7l"
signoff-4,signoff,6.8,0.0,4.0,,0,93099,105545,73356,df5702f,"release sign-off of route-8 from a clean clone (make signoff --record): SIGNOFF PASS, 27 groups passed; same 6_final.def as route-8 (MD5 111387b4); constraint audits 97 and 100 minutes at patience 4; IR 2.15% VDD, 2.47% VSS; 265.2 mW"
release-1,signoff,,,,,,93099,,,0399232,"make signoff --release on a clean clone: rebuilt route-8 exactly (final DEF MD5 111387b4); 15 groups passed up to power (7219 s), then stopped with its session before the routed-database groups; no verdict"
release-2,signoff,6.8,0.0,4.0,,0,93099,105545,73356,ef72a5f,"make signoff --release on a clean clone: SIGNOFF PASS with the release bars, 28 groups passed; record group: 22 of 22 figures equal to runs/signoff.csv; same 6_final.def as route-8 (MD5 111387b4); 15195 s"
sizes-1,bench,,,,,,,,,e9ee6cf,"make miss-sizes: workload run at 8, 16, 32 and 40 tracker entries; ratio 0.945, 0.946, 0.800, 0.640; misses start one every 5 cycles at 32 and 40; 32 and 40 listed in signoff/pending"
bench-1,bench,,,,,,,,,feae100,"signoff --only lock,design,bench on the new testbench: 12 of 12 runs pass in 4.1 s; hit interval 3.00 and lookup interval 3.00 cycles (goals 2.0 and 1.0, pending); write 4.00, link receive 3.00, link transmit 4.00; contended snoop 9 and 11 cycles"
coverage-1,bench,,,,,,,,,feae100,"signoff --only coverage: lines 99.6% (1413 of 1418), branches 99.4% (516 of 519)"
mutants-1,bench,,,,,,,,,feae100,"signoff --only mutants: 28 of 30 all, 18 of 20 control, pass; survivors 2, 32, 104 as before and control 106 new (no lookup in the cycle after another starts)"
gatesim-1,bench,,,,,,,,,feae100,"signoff --only gatesim on the netlists of make final at 018c822 (final DEF MD5 111387b4, route-8's): 24 of 24"
bench-2,bench,,,,,,,,,b63473e,"signoff --only lock,design,bench after the snoop-beside-hit and RspIWb checks: 12 of 12 runs pass in 6.6 s; figures as bench-1; RspIWb 7 cycles alone and 8 at P = R behind a ring hit to another set"
coverage-2,bench,,,,,,,,,b63473e,"signoff --only coverage: lines 99.6% (1413 of 1418), branches 99.4% (516 of 519)"
mutants-2,bench,,,,,,,,,b63473e,"signoff --only mutants: 28 of 30 all, 19 of 20 control, pass; control 106 caught by the latency run; survivors 2, 32, 104"
gatesim-2,bench,,,,,,,,,b63473e,"signoff --only gatesim on the netlists of make final at 018c822: 24 of 24"
xbench-1,bench,,,,,,,,,3d4dc15,"signoff --only lock,design,bench,coverage with the directed bench: coverage failed to build it ('inside' on the dynamic array of case names); lock, design and bench passed"
xbench-2,bench,,,,,,,,,d5f2989,"the same groups: pass; the directed bench still reached the tag macros by paths inside the block, which the flattened design of the mutant check lacks"
xbench-3,bench,,,,,,,,,800b879,"the same groups: pass; directed V13 TAG_CE_COUNT 2 per pair, 5 of 7 offsets deferred, read 18 and response 16 cycles at worst; B12 RspIWb 7 alone and 8 at P = R; branches 517 of 519"
xbench-mutants-1,bench,,,,,,,,,800b879,"signoff --only mutants with the directed bench: 28 of 30 all, 19 of 20 control, pass; survivors 2, 32, 104"
xbench-4,bench,,,,,,,,,997338f,"signoff --only lock,design,bench,coverage after a rename in the directed bench: pass, figures as xbench-3; lines 1413 and branches 517 of 519"
sweep-1,bench,,,,,,,,,4ae6638,"make bench-sweep: 400 runs, 396 passed; stress 30 a design fault (a converted writeback answers a snoop RspIWb before its WbMtoI), stress 35, 64 and 89 faults of the locked reference model; a one-line hold of such snoops tried outside rtl/ gives 396 of 400 with stress 30 left on the model fault"
route-10,final,8.9,0.0,1.4,0,0,94593,,78106,c165b2f,"first layout of the 1.1 pipeline (ring second request, snoop hold slots, eight read beats), 1.0 flow: placed -49.1 ps on the tag address path from the arbiter, -137.6 ps after global route and -152.5 ps routed before the ECO, mostly hold buffers on tracker-to-fill-queue paths; global route 17,525 tracks over on 16,116 gcell edges against route-8's 8,991; 0 router markers; figures from the flow's own reports"
sweep-2,bench,,,,,,,,,fed6768,"make bench-sweep after the fix of stress 30: 400 runs, 396 passed, 4 listed as testbench faults (stress 30 and 35 class B, 64 class G, 89 class H of sweep-1)"
route-11,final,-23.9,-335.6,4.7,0,0,,,76897,fed6768,"second 1.1 layout, with the widest-first fill and the row-end strap pairs of G24: placed -116.8 ps, -381.4 ps after global route (data-out correction to the link and ring-stop outputs), -298.7 ps routed before the ECO and -23.9 ps after its five rounds; worst paths the tracker's copy into the fill queue's clock gates (-24 ps), the data-out syndrome, the tag address from the arbiter and input ports; 0 router markers; flow's own reports"
xbench2-mutants-0,bench,,,,,,,,,118fc10,"signoff --only lock,design,bench,mutants before the release 1.1 directed cases: pass; 26 of 30 all and 16 of 20 control; survivors 0, 4, 17, 23 and control 92, 104, 107, 109"
xbench2-1,bench,,,,,,,,,2c30876,"signoff --only lock,design,bench,coverage,mutants with 10 new directed cases: coverage failed (snoop_hold_slots looked for the macro probes at time 0 and found none); lock, design, bench and mutants passed"
xbench2-2,bench,,,,,,,,,a35a8bc,"the same groups: pass; lines 1512 and branches 556 of 1519 and 559; 26 of 30 all, 17 of 20 control, mutant 92 caught by the forwarding snoop stream (5.00 against 4 cycles a line); snoop_after_held_snoops fails on the design and is not in the run table"
sweep-3,bench,,,,,,,,,5ab372f,"make bench-sweep after the fill priority fix: 400 runs, 398 passed, 2 listed as testbench faults (stress 30 class B, stress 64 class G of sweep-1); stress 35 and 89 now pass and their rows are gone"
bench-4,bench,,,,,,,,,a7cfcb9,"signoff --only lock,design,bench,coverage,mutants -j 2 on the release 1.1 RTL (5ab372f) with the directed bench of 13 cases: pass; hit, lookup and write intervals 2.00, 1.00 and 2.00, link receive 3.00 and transmit 4.00; latencies 7, 6, 8; ratio 0.945; coverage 99.5% lines and 99.3% branches by the locked bench alone; mutants 86.7% and 80.0% by the locked bench alone, survivors 0, 4, 17, 23, 104, 107, 109"
view-1,view,,,,,,,,,a4c29b2,"SS Liberty view of route-8's routed database written at cell and net derates of 1.0, 1.05/0.95 and 1.2/0.8: all 4816 check tables change (at most 43.2 and 217.1 ps), none of the 4652 delay-arc tables; the writer has no option for derated arcs, so the integration rule of section 2.3 stays (G25)"
place-9a,grt,-273.3,-145364.9,1.2,0.0928,,,99166,73393,173032c,"route-8's floorplan on the grid with the row-end pairs of G24 (the layout of route-9 up to global route); placed -124.7 ps and -27562 ps TNS; 7738 tracks over the adjusted capacity on 7072 edges; 359 through-bus repeaters in the north band"
place-9b,grt,,,,0.0955,,,102377,73393,173032c,"trial: tracker line buffers in a region of the west band below the ring-stop pins and the link's queues in the north-west corner; placed -230.2 ps and -147678 ps TNS; global route failed with 633867 tracks over on 318135 edges around the north-west corner; dropped"
place-9c,grt,-133.7,-71266.4,0.7,0.0926,,,100226,73393,173032c,"trial: through-bus repeaters held in a corridor at the middle row's height (west and east bands and way channels); placed -71.2 ps; 17534 tracks over on 14261 edges with 35 edges short, in column 1's channel and above it; dropped"
place-9d,grt,-198.5,-41451.1,-1.5,0.0861,,,94644,73393,173032c,"trial: the corridor in the west and east bands alone; placed -169.2 ps on a chain across the corridor's edge; 13532 tracks over on 12564 edges; dropped"
place-9e,grt,-124.7,-32319.3,1.9,0.0897,,,97497,73393,173032c,"trial: placement density 0.50 in place of 0.60; placed -47.4 ps and -3407 ps TNS; 11715 tracks over on 10849 edges; dropped"
route-9a,final,0.0,0.0,1.9,0,0,92959,,73393,173032c,"decap cells first in the fill (305220 fill cells, final database 357 MB) and row-end strap pairs held back only by sets on the rails (24 pairs, 0 'no strap pair' lines); placed -124.7 ps; 7738 tracks over on 7072 edges; routed -213.0 ps before the ECO; setup +0.04 ps; shift hold +1.9 ps; check-floorplan failed: lnk_rx_class[0]'s register 24.6 um from its pin"
route-9b,eco,-55.9,,,0,0,,,73393,173032c,"trial on the working tree: route-9a with port boxes under 8 um stretches of pins; every port register within reach; global route 16158 tracks over and -463.1 ps; routed -253.0 ps; ECO rounds at -86.1, -54.3 and -55.9 ps, stopped in round four; row-end pair fix dropped"
route-9c,final,3.6,0.0,4.0,0,0,93099,105545,73393,4f271c1,"route-8's flow with the kit's decap cells first in the fill: 304189 fill cells in place of 2134231, final database 353 MB (was 779), DEF 193 MB (349), GDS 211 MB (340); stages to the ECO as route-8; layout checks of make ci pass; final DEF MD5 b8bf88ea"
route-9d,final,4.8,0.0,1.8,0,0,93069,105835,73393,a3e42f3,"final run: decap-first fill (299208 fill cells, final database 353 MB), row-end strap pairs held back only by sets on the rails (24 pairs, no 'no strap pair' line) and port registers beyond reach drawn to their pins (one, 24.6 um); placed -124.7 ps; 8377 tracks over on 7597 edges; global route -58.2 ps; routed -22.7 ps before the ECO; shift hold +1.8 ps; SLVT 22.9%; layout checks of make ci and early sign-off pass; flow drop 1.23% VDD, 1.29% VSS; final DEF MD5 32f41cca"
route-12,final,-23.9,-853.4,1.4,0,418,,,76741,5219332,"1.1 netlist with the fill queue's gate enables from registers: placed -84.8 ps, -250.2 ps after global route, -155.1 ps routed before the ECO, -23.9 ps after it (config injection bits through the data-out correction to the link and ring-stop outputs); 418 router markers left by the ECO"
route-13,final,-59.7,,1.4,0,57,,,76741,abb8d2a,"1.1 netlist with the fill priority fix, G24 flow: placed -100.6 ps, -339.9 ps after global route (20,981 tracks over), -151.4 ps routed before the ECO, -59.7 ps after it (westbound station outputs, tag address from the arbiter); 57 router markers"
route-14,final,-79.6,,,0,167,,,76741,abb8d2a,"trial: route-13 with the row-end strap pairs of G24 reverted: placed -69.5 ps, -347.6 ps after global route with 43,980 tracks over, -197.4 ps routed before the ECO, -79.6 ps after it, 167 router markers; G24 is not the cause, so it stays"
mutants-3,bench,,,,,,,,,4ea1e2b,"signoff --only mutants with the scan_shift and fill_room_write directed cases: 27 of 30 all (90.0%), 17 of 20 control (85.0%), pass; was 25 of 30 (83.3%, fail) at 87a8d47; 0 and 23 caught, survivors 4 and 17 equivalent, 29 not reached by the testbench home; control 104, 107, 109 as before"
route-15,final,-24.8,-104.1,3.3,0,0,94009,,76554,7a252f4,"first run of the arbiter whose room checks are made for every count of the lookups in A1 and A2 and whose ring head and second request are judged side by side: placed -132.7 ps, -280.6 ps after global route (configuration injection bits through the data-out correction), -239.0 ps routed before the ECO, -24.8 ps after it (injection bit to the read-data and DRS heads); tag address and westbound station paths no longer among the misses"
route-16,final,-17.0,-1595.1,5.6,0,0,94361,,76554,87a8d47,"injected bits registered, request-queue full flag selected by the pop: placed -44.1 ps, global route -341.4 ps with 7,609 tracks over on 6,817 edges (column heads to the syndromes), -134.8 ps routed before the ECO, -17.0 ps after it (rs_rdata_ready and rs_req_valid to the ring-stop queue heads and stores, the data-out phase register to the read-data head)"
route-17,final,-57.7,-1217.8,1.5,0,0,94062,,76041,7a93f1d,"head queues write every push into the store, so the store enables no longer wait for the pop: placed -24.1 ps, global route -243.5 ps with 13,315 tracks over on 12,349 edges, -82.6 ps routed before the ECO, -57.7 ps after it; the tree came out 50 ps deeper (mean register arrival 445 ps against 395 ps), and the replacement and tag macros, clocked about 40 ps after their capture registers, miss on their read paths"
route-18,final,7.1,0.0,1.8,0,0,94148,113455,76877,e1cd682,"met timing in a die grown to 480.28 x 344.52 um (over the die-area goal), and the sign-off rtl group failed on its RTL, so not used: snoop candidates judged for set interlock beside the pick, and each half corrected from its own syndrome: placed -77.4 ps, global route -84.5 ps with 5,076 tracks over on 4,701 gcell edges, -48.5 ps routed before the ECO, +7.1 ps setup at SS after it and +1.8 ps hold at FF in both modes; 0 router markers; worst paths the link inputs"
mutants-4,bench,,,,,,,,,2916ad1,"signoff --only mutants with the upper_half_error and retry_beside_snoop directed cases: 27 of 30 all (90.0%), 18 of 20 control (90.0%), pass; was 25 of 30 (83.3%, fail) at e1cd682; 7 and 16 caught, survivors 4 and 18 equivalent, 29 not reached by the testbench home; control 104 and 107 as before; a first run at 2916ad1 stopped on Text file busy"
route-19,final,-27.8,-784.4,1.0,0,0,94137,,76877,13ad9e2,"release 1.1 RTL with each ring write-beat slot a register of its own (d0a34e9) in the outline frozen with release 1.0 (core 473.85 x 338.58 um, die 478.17 x 342.90 um, starting utilization 56.47%): placed -40.6 ps, global route -113.0 ps with 5,934 tracks over on 4,955 gcell edges, -69.8 ps routed before the ECO, -27.8 ps after it (tag macro address from the arbiter's later_hom register)"
route-20,final,3.8,0.0,3.0,0,0,94435,115839,76877,370db9c,"route-19 with the ECO's macro clock step: 12 delay buffers ahead of macro clock pins; +3.8 ps setup at SS, +3.0 ps hold at FF in both modes, 0 router markers, SLVT 24.4%; final DEF MD5 316b5951"
route-21,final,-0.6,-1.0,2.0,0,0,94323,,76877,ad6d621,"trial: route-20 with macro clock buffers that fail their test taken out (4 kept): -0.6 ps after the ECO; dropped"
route-22,final,3.8,0.0,3.0,0,0,94435,115839,76877,c950c90,"route-20 rebuilt from the ECO script as committed, which keeps a buffer that fails its test: ECO and final DEFs equal to route-20's (MD5 b81855fe and 316b5951); the release 1.1 layout"
signoff-5a,signoff,,,,,,,,,99a9a1d,"partial sign-off of route-20 in the working tree (--only, no --record, no constraint audit): 23 groups passed and antenna N/A, among them slack, corners, electrical, rtl, ir (2.15% VDD, 2.46% VSS at 265 mW), drc (336 of 1,680 windows), lvs, mutants and coverage; clocks, levels and goals had not ended when it was stopped"
mutants-5,bench,,,,,,,,,38028c9,"signoff --only mutants -j 2 with the second_cmp_fwd_code directed case, which drives the link port itself: 30 of 30 all (100%), 18 of 20 control (90.0%), pass; was 29 of 30 with survivor 29 in signoff-5a; 29 caught in entry 3 (second Cmp_FwdCode answered RspS in place of RspI), and the case passes with no mutant on; 3 equivalent, 1 set aside; control 104 and 107 as before"
signoff-5,signoff,4.7,0.0,3.0,,0,94435,115839,76840,e5ce830,"make signoff --record on a clean clone: SIGNOFF PASS, 27 groups passed; same 6_final.def as route-20 and route-22 (MD5 316b5951); 7290 s; IR 2.15% VDD, 2.46% VSS; 264.9 mW; mutants 29 of 30 all (83.3% by the locked bench), 18 of 20 control; the project's checks after it passed"
release-3,signoff,4.7,0.0,3.0,,0,94435,115839,76840,4cde6de,"make signoff --release on a clean clone: SIGNOFF PASS with the release bars, 28 groups passed; record group: 31 of 31 figures as in runs/signoff.csv (signoff-5); same 6_final.def as route-20 (MD5 316b5951); mutants by the locked bench alone 26 of 30 all (86.7%, 18 and 24 set aside and redrawn), 17 of 20 control; 7760 s"
ir-3,ir,,,,,,,,76877,becd754,"grid trials on release 1.1's clock-tree database with each macro at sign-off's power (data 6.6, tag 4.5, replacement 7.5 mW): 2.63% VDD and 3.20% VSS with the old grid, 1.47% and 1.66% with M5 pairs at 1.08 and 1.8 um over the replacement and tag macros and M7 pairs between the mesh's (runs/ir-3.rst)"
route-23,final,-41.9,-5808.3,4.6,0,0,94161,,77582,becd754,"release 1.2 RTL (two message-order repairs, unused modules removed) and the grid of ir-3: placed -161.9 ps, global route -284.1 ps, routed -223.1 ps; the ECO stopped at -41.9 ps with 383 endpoints failing at the router's default price of speed in area (runs/route-23.rst)"
route-24,final,4.1,0.0,6.4,0,0,94564,114202,77582,3791ead,"route-23 with every repair at 20% of area for 1% of the period: placed -120.2 ps, global route -43.1 ps with 6572 tracks over on 5307 edges, routed -47.6 ps, +4.1 ps after the ECO, hold +6.4 ps in both modes, 0 markers, SLVT 28.1%, flow IR 1.51% VDD and 1.66% VSS; final DEF MD5 37deda44; the release 1.2 layout"
route-24b,eco,,,,,0,,,77582,3791ead,"trial: route-24 with the repairs at high effort: clock tree -0.3 ps, global route -140.2 ps, routed -78.7 ps; the ECO's hold repair left up to 48 link inputs at -10.5 ps with no setup slack for a delay cell; stopped in round 5"
mutants-6,bench,,,,,,,,,1e81e40,"signoff --only mutants -j 2 on the release 1.2 RTL: 30 of 30 all (100%), 18 of 20 control (90.0%), pass; 83.3% and 85.0% by the locked bench alone; 18 set aside and redrawn; control survivors 102 (covered's rtid compare stuck at 1) and 107 (force_ack stuck at 0)"
mutants-7,bench,,,,,,,,,d370085,"signoff --only mutants -j 2 with the directed case same_socket_late_snoop: 30 of 30 all (100%), 19 of 20 control (95.0%), pass; control 102 caught by the new case (entry ends after one AckCnflt), 107 survives (force_ack stuck at 0, unreachable by legal traffic); 83.3% and 85.0% by the locked bench alone; the case needs one peer socket to hold two requests to one line, which the documents do not rule out and the slice itself never does"
sweep-4,bench,,,,,,,,,4017b8e,"make bench-sweep on the release 1.2 RTL (3 jobs): 400 of 400 runs passed; stress seeds 30 and 64, listed as faults of the locked testbench's models since sweep-1, now pass, so their pending rows are removed"
signoff-6,signoff,3.9,0.0,6.4,,0,94564,114202,77545,1e81e40,"make signoff --record on a clean clone: SIGNOFF PASS, 27 groups passed, 7244 s; same 6_final.def as route-24 (MD5 37deda44); IR 1.37% VDD and 1.43% VSS against the block's 2%; 266.2 mW; coverage 99.7% and 99.8%; mutants 30 of 30 all (83.3% by the locked bench), 18 of 20 control; port registers within 18.1 ps of the mean; the project's checks after it passed"
xbench3-1,bench,,,,,,,,,5d9d94b,"extra bench with the new directed case fwd_answer_held (Cmp_FwdCode and Cmp_FwdInvOwn answered from M behind held HOM credits, then a burst of eight): on the release 1.2 tracker both kinds sent DataC_M ahead of RspFwdI; on 5d9d94b both send RspFwdI first, all 23 cases pass and the 23 bad inputs of extra-bench-cases fail on their checks alone, fwd_answer_data_rank included"
bench-13,bench,,,,,,,,,5d9d94b,"signoff --only lock,design,bench on the release 1.3 RTL: pass, 15 of 15 bench items; every bench figure as in signoff-6 (workload 900 lines in 15241 cycles, ratio 0.945)"
sweep-5,bench,,,,,,,,,5d9d94b,"make bench-sweep on the release 1.3 RTL (4 jobs): 399 of 400 passed; stress seed 13 fails on a fault of the locked reference model (a RspCnflt that leaves after its entry's number is reused leaves a conflict pending on the line), listed as sweep_stress_13"
route-25,final,2.3,0.0,5.8,0,0,93924,111809,77029,5d9d94b,"release 1.3 layout, built in the clean clone of signoff-7 with the settings of route-24: placed -140.9 ps, clock tree -153.6 ps, global route -199.7 ps with 2189 tracks over on 1860 edges, routed -143.2 ps, +2.3 ps after five ECO rounds (4667 hold buffers in the first), hold +5.8 ps in both modes, 0 markers, SLVT 16.0%, flow IR 1.43% VDD and 1.66% VSS; final DEF MD5 2dabc86f (runs/route-25.rst)"
signoff-7,signoff,2.2,0.0,5.8,,0,93924,111809,76992,5d9d94b,"make signoff --record on a clean clone of the release 1.3 RTL: SIGNOFF PASS, 27 groups passed, 8034 s; its build is route-25 (final DEF MD5 2dabc86f); IR 1.39% VDD and 1.41% VSS against the block's 2%; 263.5 mW; coverage 99.7% and 99.8%; mutants 30 of 30 all (83.3% by the locked bench), 19 of 20 control (85.0%), survivor 107; port registers within 14.1 ps of the mean; the project's checks after it passed"
sizes-2,bench,,,,,,,,,473c22e,"make miss-sizes from an empty build/sizes on the release 1.3 RTL: ratios 0.945, 0.940, 0.949 and 0.941 at 8, 16, 32 and 40 entries, all met, unchanged from release 1.2"
