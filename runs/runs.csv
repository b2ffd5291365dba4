run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,core_area_um2,notes
pl01a,2026-12-25,88326f0,place,35.9,0,,,,32189,LANES 4 trial placement: 69473 cells; worst u_t1.rf_want to u_la.o_reg
pl01b,2026-12-25,8d2e066,place,25.7,0,,,,29209,LANES 3 placement: 67439 cells; LANES set to 3
pd01,2026-12-25,uncommitted,cts,,,,,,29641,tree built with memory clock pins cut off and left on clk; memories kept on clk
pd02,2026-12-25,uncommitted,route,15.9,0,8.9,1573,163,29514,flow figures on extracted wires; M8 and M9 straps 0.9 um apart break the 1.0 um wide-wire spacing
pd03,2026-12-25,uncommitted,final,22.3,0,9.4,2823,0,29514,sign-off timing and layout groups; scan_out[7] without port buffer
pd04,2026-12-25,uncommitted,final,25.5,0,9.5,2798,0,29514,first whole sign-off: layout timing and decks pass; structure crossings gatesim and record fail
pd05,2026-12-25,uncommitted,global-route,-5.4,-50.6,10.0,965,,29514,placement density 0.50 against 0.60: overflow down by two thirds but setup fails on u_la.o_reg; density kept at 0.60
pd06,2026-12-25,uncommitted,final,25.5,0,9.5,2798,0,29514,tie net renamed in the scan stitch; allow entries and related clocks; structure crossings electrical and slack pass
pd07,2026-12-25,uncommitted,final,21.6,0,8.4,914,0,29641,outline frozen at 258.768 x 162.000 um; whole sign-off recorded: 27 checks pass; gatesim fails only on stale pending rows
pd08,2026-12-25,uncommitted,global-place,,,,,,29641,unit regions for T2 T3 LB and the register block refused by the placer (regions closed to all other cells); dropped
pd09,2026-12-25,uncommitted,final,21.6,0,8.4,914,0,29641,clock wire estimate on M4 and M3; stale pending rows removed; SIGNOFF PASS with 28 checks and figures recorded
bench01,2026-12-25,b98dfa6,gatesim,,,,,,,cases relied on zero-started memories; generator writes every entry; gatesim passes on the synthesized netlist
clean01,2026-12-25,2a285c6,signoff,21.6,0,8.4,914,0,29641,make signoff from a clean clone: SIGNOFF PASS 29 checks; project checks 13 of 13; final DEF identical to pd09
pd10,2026-12-25,uncommitted,global-route,6.9,0,10.6,430,,29641,placement band capped at 35% from 18 um west to 9 um east of the notch corner: overflow halved and moved to the strap columns east of the band
pd11,2026-12-25,uncommitted,final,33.1,0,6.9,236,0,29641,band widened to 22 um east of the corner: global route overflow 914 to 236 tracks with setup +13.8 ps; sign-off timing and layout pass; overflow not cleared and flow files restored
pd12,2026-12-25,uncommitted,global-route,-29.7,-2597.1,11.8,535,,29641,second band capped at 45% west of the first: cells pushed above the T2 row and setup fails on u_t1.rf_want to u_la.o_reg; dropped
pd13,2026-12-25,0873c8d,signoff,33.1,0,6.9,236,0,29641,corner density band adopted; whole sign-off PASS with figures recorded; project checks 13 of 13
clean02,2026-12-25,fed481a,signoff,33.1,0,6.9,236,0,29641,make signoff from a clean clone: SIGNOFF PASS 29 checks with the recorded figures; project checks 13 of 13; final DEF identical to pd13
pw01,2026-12-26,6ee3c5c,signoff-power,,,,,,29641,layout of pd13 judged over the full-load window: power 34.07 to 42.87 mW and drop 1.54 to 1.96 % on VSS; within the 2.4 % limit
pd14,2026-12-26,fd2ec04,signoff,43.8,0,2.8,108,0,29641,transition limits 55 ps clock and 220 ps data; tree built to 50 ps; worst tree slew 85.9 to 50.8 ps at SS; SIGNOFF PASS; placed utilization 54.7 % over the old 54 % edge
ex01,2026-12-26,uncommitted,final,-6.7,-157.4,8.0,323,,29641,barred cells set before the floorplan repair: utilization 54.9 % and setup lost on u_t1.rf_want to u_la.o_reg; dropped
ex02,2026-12-26,uncommitted,place,,,,,,29641,area recovery after placement repair took itself back with no area saved; dropped
ex03,2026-12-26,uncommitted,final,10.5,0,8.4,468,,29641,synthesis buffers removed in place of the floorplan repair: utilization 54.6 % and 29 ps of setup lost; dropped
pd15,2026-12-26,ae5ac75,signoff,43.8,0,9.3,108,0,29641,ECO restores the hold margin (2.8 to 9.3 ps at FF); SIGNOFF PASS with figures recorded; project checks 21 of 21; hand-off views read back
dr01,2026-12-26,ae5ac75,drc,,,,,0,29641,sign-off drc on four more draws of windows of the pd15 layout: 217 of 442 windows together; no marker beyond the stock classes
rel1,2026-12-26,b9dfb2d,signoff,43.8,0,9.3,108,0,29641,Release 1.0 from a clean checkout: make signoff SIGNOFF PASS 29 checks with the recorded figures; checks 21 of 21; hand-off views read back; signoff --release PASS; final DEF identical to pd15
ex04,2026-12-26,13177f6,final,-30.9,-3902.3,8.0,323,0,29641,barred list set in the floorplan step and the ECO round: 0 barred cells (5722 in pd15); setup lost on u_t1.rf_want to u_la.o_reg with 57 ps adverse skew
ex05,2026-12-26,uncommitted,cts,-35.1,,10.0,,,29641,skew on purpose asked of the tree builder (60 ps useful skew; -50 ps pin latency built as skew): tree unchanged; dropped
ex06,2026-12-26,uncommitted,cts,-37.3,,10.1,,,29641,register copies allowed in placement repair: none made on the request registers; dropped
ex07,2026-12-26,uncommitted,final,0.4,0,10.2,360,0,29641,u_t*.rf_want clocked one buffer stage early: setup -30.9 to +0.4 ps (flow); next worst u_t1.rf_address
ex08,2026-12-26,uncommitted,final,0.9,0,9.5,413,0,29641,early clocks chosen by slack (start of a failing path; input slack at least 60 ps): 11 registers moved
ex09,2026-12-26,13177f6,final,7.4,0,10.1,451,0,29641,early clocks with a 25 ps launch margin and 70 ps input margin: 14 moved; sign-off +14.1 ps setup and +10.0 ps hold
rc01,2026-12-26,uncommitted,extraction,39.4,0,8.9,,,29641,kit via resistances in the project's extraction: setup 26.6 to 39.4 ps against sign-off's 43.3 on the pd15 layout; 3.9 ps remain from the extractor's 9% more capacitance
grt01,2026-12-26,uncommitted,global_route,-15,,10.1,76,,29641,overflow on the horizontal layers around the inner corner; density cap of 52% west of the notch corner and M6 reserve of two tracks: 323 to 76 tracks; three placements tried
pd16,2026-12-26,0db4fe3,signoff,13.0,0,8.5,78,0,29641,release 1.1 layout: SIGNOFF PASS with figures recorded; 0 barred cells; checks 22 of 22; views derated and arcs within 0.11 ps; overflow 78 (91 after repair)
rel11,2026-12-26,76501dd,signoff,13.0,0,8.5,78,0,29641,Release 1.1 from a clean checkout: make signoff SIGNOFF PASS 29 checks with the recorded figures; checks 22 of 22; views read back and arcs within 0.11 ps; signoff --release PASS; final DEF identical to pd16
eco1a,2026-12-26,uncommitted,eco,-165.7,,8.9,,0,29641,ECO on the pd15 database with the first plan's load conditions: 71 cells; 66 hold_word and repeat_left endpoints miss through the loop flag
eco1b,2026-12-26,uncommitted,eco,-20.1,-20.1,8.4,,0,29641,ECO on pd16 with hold_word loaded on every fresh word and REPEAT reloaded at every advance: 72 cells; repeat_left[5] misses through an AO332x1
eco1,2026-12-26,76aceed,signoff,13.0,0,8.5,,0,29641,release 1.2 ECO on pd16: 71 cells added; 0 moved; 251 nets rerouted; SIGNOFF PASS bpe_eco1 with figures recorded; CRC-only program memory enables 5382 to 0; memory estimate 8.34 to 6.39 mW
rel12,2026-12-26,04140df,signoff,13.0,0,8.5,,0,29641,Release 1.2 from the clean checkout of rel11: ECO DEF identical to eco1; signoff bpe_eco1 --release PASS 30 checks with the recorded figures; checks 23 of 23; ECO views read back and arcs within 0.11 ps; equivalence proof exit 0
gr00,2026-12-26,fea9cba,signoff-timing,-42.6,-7161,8.5,,,29641,release 1.2 layout (eco1) timed at 833.3 ps: 440 endpoints miss at SS; T1 rf_address to LA o_reg -42.6; LB arithmetic -36.9; m_axis_tready to payload gate -26.3
g12,2026-12-26,uncommitted,global-route,-112.9,-34078,2.8,73,,29641,release 1.1 flow at 833.3 ps with the layout tool defaults: repair stops early; LB ZUC arithmetic -117.7 after the tree
g12b,2026-12-26,uncommitted,global-route,7.1,0,10.1,7023,,29641,high effort and repair priced for room: setup within 11 ps at every stage; 14% more wire; horizontal overflow between the legs
g12c,2026-12-26,uncommitted,global-route,7.5,0,10.0,8392,,29641,normal effort with the same prices: same overflow
expb,2026-12-26,uncommitted,global-route,-33.2,-2650,10.3,584,,29641,T2/T3 row under its logic in the short leg; program memory east of it; host pins east: overflow down tenfold
g12d,2026-12-26,uncommitted,global-route,7.6,0,10.2,1086,,29641,expb with late clocks for early captures after the tree: +8.9 ps after the tree
g12e,2026-12-26,uncommitted,global-route,-81.0,-6246,8.3,2051,,29641,g12d at normal effort: -63.8 ps after the tree; dropped
g12f,2026-12-26,uncommitted,cts,-27.9,-304,9.2,,,29641,g12d with repair priced at 10 in place of 20: -27.9 ps after the tree; stopped
g12g,2026-12-26,uncommitted,route,10.0,0,10.6,567,0,29641,g12d with caps of 45% on the band below the notch and 35% on the north-west corner: detailed route 0 violations; drop estimate 1.76%
g12h,2026-12-26,08d509f,global-route,-29.4,-252,10.3,622,,29641,g12g at 55% target density: overflow 622 and worse setup; third placement for the overflow
g12i,2026-12-26,08d509f,signoff-timing,5.0,0,0.3,567,0,29641,first full layout of the grade: sign-off timing at 833.3 passes setup (+5.0) but fails clocks (early-clocked reset synchronizer 44.4 ps off the mean) and hold +0.3 ps on scan_in; 21 late-clock pins at 55.6 ps slew
rel20a,2026-12-26,d63e7ba,signoff,8.7,0,10.7,751,0,29641,port registers kept out of the clock steps and input hold padded: SIGNOFF PASS bpe_g12 (not kept); SLVT 35.02% fails the checks
rel20,2026-12-26,39729cd,signoff,8.7,0,10.7,751,0,29641,release 2.0 layout: SIGNOFF PASS bpe (+64.3 ps) and bpe_g12 (+8.7 ps) with --record; SLVT 34.0%; drop 2.13% at 833.3; class skew T1 to LA 76.3 ps open; clean clone DEF identical
rel20r,2026-12-26,f2b4281,signoff,8.7,0,10.7,751,0,29641,Release 2.0 from a clean checkout: make signoff with --release; bpe and bpe_g12 SIGNOFF PASS 29 with the recorded figures; checks 22 of 27 at each grade with the listed clock-check misses; views identical but the GDS
cl01,2026-12-26,f775ddd,eco,-22.6,,10.0,648,,29641,rel20 placement; tree builder given 43 ps (latency 394-409 ps): -22.6 ps after the tree; routed clock slew 56.7 ps on one net; routed repair stopped on the split's location
bd00,2026-12-26,d3b94df,cts,,,,,,29641,register file box at the inner corner (x 131.5-175 y 40-79 um) on 4 threads: stopped in the tree's clock repair on a property the layout tool lacks
bd01,2026-12-26,b3b2bd1,global-route,-15.7,,10.1,9819,,29641,register file box at the inner corner: overflow 9819 (10967 after repair) and -15.7 ps after the tree; stopped at global route
bd02,2026-12-26,5f6e324,cts,-56.1,,,,,29641,register file box along the notch edge (x 131.5-200 y 55-79 um) on 6 threads: T1 to LA class -56.1 ps in the tree's repair; stopped
cl02,2026-12-26,5f6e324,eco,-11.1,-111.7,10.2,648,,29641,cl01 rerun: routed repair took the one clock net over 52 ps (56.7) to 46.1 ps worst; setup -16.8 to -11.1 ps (project extraction); not kept
cl03,2026-12-26,57c9852,cts,,,,,,29641,tree builder given 50 ps with tree nets sized and split to 43 ps on 6 threads: four splits in a row on the root net; stopped
cl04,2026-12-26,f7fe9ea,signoff-timing,6.3,0,10.5,514,0,29641,tree nets sized to 43 ps; routed repair sized two nets (59.3 ps) to 51.2 ps worst; sign-off setup +6.3 ps at 833.3 (below rel20's 8.7); 111 late clocks at the tree
cl05,2026-12-26,9bcbcb7,final,10.1,0,11.1,514,0,29641,cl04 with the routed repair's 10 ps setup margin and 5 more late clocks: +10.1 ps at SS on the project's extraction after the repair
rel21,2026-12-26,9bcbcb7,signoff,16.0,0,10.5,514,0,29641,release 2.1 layout (run cl05): SIGNOFF PASS bpe (+71.6 ps) and bpe_g12 (+16.0 ps) with --record; checks 33 of 33 at each grade; clock slew 51.2 ps at SS; make signoff exit 0
rel21r,2026-12-26,255e43f,signoff,16.0,0,10.5,514,0,29641,"Release 2.1 from a clean checkout: make signoff with --release exit 0; bpe and bpe_g12 SIGNOFF PASS 29 with the recorded figures; checks 33 of 33 at each grade; final layout and all views identical to rel21, GDS included"
l4a,2026-12-26,0845368,global-route,10.2,0,,1331,,32189,four-lane derivative first layout (program memory east of the quarter line): 1040 of 1311 horizontal overflow tracks under the M5 straps' via stacks
l4b,2026-12-26,f64a8de,global-route,11.3,0,,910,,32189,M5 straps at 10.8 um: 646 of 892 horizontal tracks still under the M5 straps
l4c,2026-12-26,00534e2,global-route,0.6,0,,494,,32189,rails fed through M3 and M4 straps; drop estimate at global route 1.82/1.81%; column up T3's last memory edge
l4d,2026-12-26,38b734f,final,16.9,0,11.5,123,0,32189,T3's row in the long leg: overflow in one column east of the band cap; detailed route clean; sign-off port check failed on s_axis_tdata[123] (run without the port-load buffer)
l4s,2026-12-27,51c7ff0,signoff,23.6,0,11.2,123,0,32189,derivative layout l4d with the routed repair's port-load buffer: signoff/bpe_l4.toml SIGNOFF PASS 28 with --record; checks 33 of 33 at grade l4; drop VSS 2.04%
l3r1,2026-12-26,4a47911,final,,,,514,0,29641,"three-lane layout rebuilt after the size settings: final DEF, GDS, netlist and all 13 views identical to rel21"
l3r2,2026-12-26,51c7ff0,final,,,,514,0,29641,"three-lane layout rebuilt after the grid, macro and routed-repair changes: final DEF, GDS and netlist identical to rel21"
rel30r,2026-12-27,36c811d,signoff,16.0,0,10.5,514,0,29641,"Release 3.0 from a clean checkout: make signoff with --release exit 0 in 141 min; bpe bpe_g12 and bpe_l4 SIGNOFF PASS 29 with their recorded figures; checks 33 of 33 at each grade; both layouts and all views identical to rel21 and l4s; figures are the three-lane layout's (derivative: +23.6 ps, hold +11.2 ps, 123 tracks, core 32189 um2)"
ps0,2026-12-27,b63e4ce,power,,,,,,,"power split of rel21 at 833.3 and 888.9 ps and of l4s at 888.9 ps; idle 1.758 mW at 833.3 ps: memory branches 0.326 mW, shared trunk 0.200, trunk 0.316, host tree 0.148, SLVT leakage 0.487; every closed gate leaves its subtree still"
p4a,2026-12-27,e5f5203,place,-64.4,,,,,29641,"three lanes on the derivative's grid (M5 10.8 um and rail straps) with the memory gates only: placed drop estimate 2.17% VSS and 2.54% VDD at 833.3 ps over the 1.8% threshold; grid dropped"
p4b,2026-12-27,5d29761,place,-50.0,,,,,29641,"three lanes with M5 straps at 5.4 um and rail straps on the frozen RTL: placed drop estimate 2.20% VSS and 2.26% VDD; grid dropped"
p4c,2026-12-27,a09df29,cts,-46.4,,,,,29641,"three lanes on the grid of release 2.1: placed estimate 1.84% VSS and 1.69% VDD; placed -63.4 ps against -27.6 in rel21 with the CRC funnel in the north-west corner and LB in the south-west; stopped in the tree's repair"
p4d,2026-12-27,74db785,final,-70.7,-4850,8.9,267,,29641,"p4c with the CRC funnel held by the stream pins: placed -45.1 ps and estimate 1.64% VSS; LA moved to the long leg; tree repair -2.6 ps but global route -83.5 ps and routed -78.7 ps on the T1 to LA class; first routed repair stopped on a split at a late clock's buffer (fixed 74db785); dropped"
q4a,2026-12-27,b26afa4,global_route,2.6,0,,418,,32189,"four lanes with the memory gates only and the band cap 5.4 um further east: overflow moved into the cap at x 150 to 180 um; reverted"
q4b,2026-12-27,5d29761,signoff,8.7,0,8.6,336,0,32189,"four lanes on the frozen RTL: SIGNOFF PASS 28 with --record; 19679 SLVT cells to LVT; idle 0.960 mW (-41.3%) and full load 19.124 mW meet their goals, CRC-only 5.568 mW misses 5.546 mW"
q4c,2026-12-27,74db785,signoff,,,,336,0,32189,"q4b with LVT cells taken on to RVT (19522 SLVT to LVT and 15301 LVT to RVT; setup 4.8 ps on the flow's extraction): sign-off failed electrical on two pins at 241 and 240 ps against 220 ps made by the RVT cells; stopped before the record (fixed in the recovery)"
p4e,2026-12-27,96e01de,final,-2.9,-5.3,12.2,615,0,29641,"the placement of p4c routed with the routed repair fixed: tree repair -46.4 ps, global route -43.8 ps, routed repair -2.9 ps at 833.3 ps on the flow's extraction; 21513 SLVT to LVT and 15680 LVT to RVT; tree offset 26.7 ps at SS"
p4f,2026-12-27,df78f9c,signoff,-0.6,-1.0,,615,0,29641,"p4e's layout through the recovery with its transition guard (identical to p4e): bpe_g12 sign-off failed setup by 0.64 ps on two endpoints from T1's rf_want to LA's o_reg[18] and o_reg[21] with LVT capture registers; stopped"
p4g,2026-12-27,735e8be,signoff,2.5,0,11.6,615,0,29641,"three-lane layout of release 4.0: p4f with the two late registers given SLVT twins; bpe_g12 and bpe SIGNOFF PASS 28 with --record (+2.5 and +58.1 ps, hold +11.6 ps, drop 2.28% and 2.14%); power goals met at both grades (idle -41.5% and -41.8%, CRC-only -14.9% and -15.1%, full load -4.1%); checks 34 of 39 at each grade with the tree offset (30.3 ps at SS) and one tree pin on sign-off's parasitics (63.3 ps) listed"
q4d,2026-12-27,735e8be,signoff,1.5,0,8.5,336,0,32189,"derivative's layout of release 4.0: q4c with the recovery's transition guard (15300 LVT to RVT); bpe_l4 SIGNOFF PASS 28 with --record (drop 1.97%, 50.14 mW); power goals met (idle -42.3%, CRC-only -10.1%, full load -0.8%); checks 39 of 39"
ci40,2026-12-27,6286adb,ci,,,,,,,".ci/run in a fresh clone with no HOME on an idle machine: passed in 1064 s"
p4h,2026-12-27,ba8f23d,signoff,,,,615,0,29641,"flow of ba8f23d with the routed repair's host tree step, uncommitted (5005a50 without the long-run report): p4g's routed database; one more host delay buffer, tree offset on the flow's extraction -4.8 ps slow and 2.3 ps fast (26.7 and 18.6 in p4g); bpe_g12 sign-off stopped after LVS with every group passing, when p4i was started; the derivative's eco and final stages gave q4d's DEF, GDS and netlist again"
p4i,2026-12-27,26c4f08,signoff,2.3,0,11.6,615,0,29641,"p4h with the three clock nets with straight runs over 80 um split at the middle: worst tree pin on sign-off's SS parasitics 51.8 ps (63.3 in p4g), host step added none (offset -11.9 and -5.4 ps); bpe_g12 SIGNOFF FAIL on clocks: port_skew/func/SS/clk 48.9 ps against 41.7 ps at u_pbuf.g_out[1].full_keep_q, 4 of 1066 port registers over; dropped"
p4j,2026-12-27,26c4f08,final,0.4,0,12.2,615,0,29641,"flow of 26c4f08 with the split replaced by a wide rule, uncommitted: p4h with the three long-run nets given a rule of twice the width and spacing and routed again: every segment drawn at the default width on a longer path along the die's edge, 51.3 ps at the same pin on the flow's extraction; dropped before sign-off"
p4k,2026-12-27,5005a50,signoff,2.5,0,11.6,615,0,29641,"three-lane layout of release 4.0: p4g's routed database through the routed repair with the host tree step (the same repair log figures as p4h; the two layouts were not compared byte for byte); bpe_g12 and bpe SIGNOFF PASS 28 with --record (+2.5 and +58.1 ps, hold +11.6 ps, drop 2.28% and 2.14%); tree offset 1.4 ps at SS in the clock check (30.3 in p4g); checks 35 of 39 at g12 with the one tree pin on sign-off's parasitics (63.3 ps) listed"
rel40r,2026-12-27,7641876,signoff,2.5,0,11.6,615,0,29641,"Release 4.0 from a fresh clone with no build folder or link: make signoff with --release ran 126 min and exited 2 on the three-lane checks' four listed rows of the one tree pin (clock_signoff_rc_slew_*); bpe bpe_g12 and bpe_l4 SIGNOFF PASS 29 with their recorded figures; checks 35 of 39 at base and g12, 39 of 39 at l4; both layouts and all views identical to p4k and q4d; figures are the three-lane layout's at 833.3 ps (derivative: +1.5 ps, hold +8.5 ps, 336 tracks, core 32189 um2)"
ci40r,2026-12-27,7641876,ci,,,,,,,".ci/run in a fresh clone of the release commit with no HOME on an otherwise idle machine: passed in 702 s"
sq01,2026-12-27,bc350fc,rtl,,,,,,,"probe bound into the locked bench (runs/sq01/probe.sv): START sets RUNNING at H+4 and the first step issues at H+5, HALT acts at H+3, RUNNING falls and DONE is set at L+4 (or four edges after a halt that drops a waiting step); the RS runs issue 262, 270, 1326 and 129 steps with DONE at 270, 278, 1334 and 137 from the START handshake at three and four lanes"
rel40d,2026-12-28,bc350fc,signoff,2.5,0,11.6,615,0,29641,"the release run repeated in a fresh clone of bc350fc with an empty build folder, for the reports behind the documents: bpe bpe_g12 and bpe_l4 SIGNOFF PASS 29 with record 28 of 28; checks 35 of 39 at base and g12 (the listed tree pin), 39 of 39 at l4; both layouts and all views identical to p4k and q4d; exit 2 on the listed rows only"
ci33,2026-12-28,f6d6f50,ci,,,,,,,".ci/run in a fresh clone with HOME empty (other variables kept): passed in 914 s; a first try under env -i failed at rtl-check because it also removed FLOW_HOME, which CI keeps"
s36a,2026-12-28,7ab995a,eco,,,,,,,"the three clock nets with a straight run over 80 um under twice the spacing and routed again: on sign-off's SS parasitics the slot 1 far pin 51.2 ps (63.3 in p4k), slot 0 51.0 ps, worst tree pin 51.8 ps; routes along the die's edge on M2 and M4; host root moved, tree offset 7.2 ps at SS"
s36b,2026-12-28,7ab995a,eco,,,,,,,"as s36a at three times the spacing: 51.5 and 49.0 ps, worst 51.8 ps"
s36c,2026-12-28,7ab995a,eco,,,,,,,"as s36a at twice the width and spacing: drawn at the default width (TAPER); 52.0 and 52.3 ps"
s36d,2026-12-28,7ab995a,eco,,,,,,,"twice the spacing for the two slot roots only: the slot 1 net read 54.5 ps on the flow's extraction, was split, and the four west port registers came 30 ps later (as p4i); not signed off"
s36e,2026-12-28,7ab995a,eco,,,,,,,"s36d with no split of a spaced net: 52.6 ps on the flow's extraction with a BUFx24 driver; not extracted by sign-off"
s36f,2026-12-28,0e24507,eco,,,,615,0,29641,"s36e with the clock trunk nets routed again kept to M6 and M7: 47.5 and 49.2 ps on sign-off's SS parasitics, worst tree pin 51.8 ps, west registers 9 ps earlier; the three-lane layout after release 4.0"
s36g,2026-12-28,7ab995a,eco,,,,,,,"s36e with M5 to M7: 47.2 ps, but the slot 0 far pin 52.2 ps"
s36r,2026-12-28,0e24507,signoff,2.6,0,11.6,615,0,29641,"make signoff with --release in a fresh clone of 0e24507, 72 min, exit 0: bpe bpe_g12 and bpe_l4 SIGNOFF PASS 29 with record 28 of 28; checks 39 of 39 at base, g12 and l4; derivative's layout and views identical to q4d; three-lane checksums in runs/s36f_views.sha256"
ci36,2026-12-28,8275ee8,ci,,,,,,,".ci/run in a fresh clone of 8275ee8 with HOME empty (other variables kept): passed in 621 s"
