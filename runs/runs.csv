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
