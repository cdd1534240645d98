run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct,record,note
bank-1,asu_bank,place,-33.1,-1045.0,-10.1,not recorded,not routed,1621.4,8786,55.8,1.6,asu_bank_scan_enable.rst,59.94 um wide; scan_en timed at the core clock
bank-2,asu_bank,place,111.5,0.0,-10.1,not recorded,not routed,1612.0,8280,61.8,3.5,asu_bank_scan_enable.rst,54 um wide; flow-mode multicycle on scan_en
bank-3,asu_bank,place,118.7,0.0,-10.1,not recorded,not routed,1372.0,6371,59.3,0.2,,RTL with WQ_DEPTH 4 and no forwarding register
bank-4,asu_bank,place,119.6,0.0,-10.1,14562,not routed,1582.3,7225,61.5,0.3,asu_bank_congestion.rst,WQ_DEPTH 5; pins in bus order; 50 rip-up iterations
bank-5,asu_bank,place,122.1,0.0,-10.1,13839,not routed,1582.7,7227,61.5,0.3,asu_bank_congestion.rst,passage under C; return bus low
bank-6,asu_bank,place,41.5,0.0,-10.1,7382,not routed,1593.2,7362,61.7,0.3,asu_bank_congestion.rst,partial blockage over the channel
bank-7,asu_bank,place,162.7,0.0,-10.1,0,not routed,1575.4,7125,61.5,0.3,asu_bank_congestion.rst,pins beside the band above C
bank-8,asu_bank,place,16.6,0.0,-10.1,not recorded,not routed,1571.2,7094,61.4,0.5,,SDC without the flow-mode scan_en multicycle; paths not analysed
bank-9,asu_bank,place,167.6,0.0,-10.1,0,not routed,1575.4,7128,61.5,0.3,,current
top-1,asu_top,place,-52.9,-1408.9,-9.4,not recorded,not routed,4294.1,23835,50.7,3.3,asu_top_place.rst,global route stopped at 13 of 50 iterations
top-2,asu_top,place,-151.5,-1179.7,-9.4,230877,not routed,4333.0,23942,50.8,2.3,asu_top_place.rst,chain end drove scan_out across the die
top-3,asu_top,place,-36.1,-451.7,-9.5,155325,not routed,4425.1,24569,50.9,3.1,asu_top_place.rst,buffered chain ends
top-4,asu_top,place,-752.3,-109153.9,-9.4,not recorded,not routed,4467.9,24847,51.0,2.6,,SDC without the flow-mode scan_en multicycle; paths not analysed
top-5,asu_top,global (place failed),,,,,,,,,,asu_top_place.rst,detailed placement failed (DPL-0036) on hub return-station flops
top-6,asu_top,place,-50.3,-183.0,-9.5,166574,not routed,4412.1,24653,50.9,2.3,asu_top_place.rst,current; hub kept out of the channels
top-7,asu_top,place,-69.3,-883.7,-9.4,not recorded,not routed,4408.6,24602,not measured,2.5,asu_top_place.rst,open count from the ring pointers; not kept
bank-10,asu_bank,final,17.6,0.0,4.0,0,0,1677.1,9026,63.2,0.3,asu_bank_route.rst,routed; signoff run build/signoff/asu_bank; scan_out buffer removed; DEF before extraction
top-8,asu_top,place,-44.1,-158.1,-9.5,14587,not routed,4560.0,26507,49.3,2.4,asu_top_route.rst,64.8 um hub; return-bus repeater stations; M5 blocked at the top over the banks; HEAD RTL of 8678ef9
top-8,asu_top,cts,2.0,0.0,1.9,not run,not routed,not measured,not measured,not measured,not measured,asu_top_route.rst,SRAMs and banks off the tree; banks on padded trunks; 2901 hold buffers
top-8,asu_top,grt (stopped),,,,70065,not routed,,,,,asu_top_route.rst,50 rounds in 1 h 39 min; repair on routed wires stopped
bank-11,asu_bank,final,36.6,0.0,3.4,0,0,1680.2,9058,63.2,0.2,asu_bank_route.rst,RTL 3da8d1a with armed assertions; ECO repairs slew; 6 threads; signoff PASS (build/signoff/asu_bank)
top-9,asu_top,place,-79.1,-816.7,-9.5,3386,not routed,4680.8,27264,not measured,1.1,asu_top_route.rst,75.6 um hub; leaf padding; hold delay cells; 10 router rounds; frozen RTL 3da8d1a; 8 threads
top-9,asu_top,cts,-9.7,not recorded,-61.1,not run,not routed,not measured,not measured,not measured,not measured,asu_top_route.rst,2534 hold cells; an input-port hold of -61.1 ps left
top-9,asu_top,grt (stopped),-165.6,not recorded,-168.7,4258,not routed,,,,,asu_top_route.rst,before repair; repair stopped in hold; 3483 of the overflow at the SRAM row
top-10,asu_top,place,-60.3,-296.5,-9.3,582,not routed,4680.7,27261,47.97,1.1,asu_top_route.rst,west ports in the upper part of the edge; 6 threads; flat utilization from check_utilization.tcl
top-10,asu_top,cts,-27.7,not recorded,1.7,not run,not routed,not measured,not measured,not measured,not measured,asu_top_route.rst,573 leaf pads; bank feeds padded ahead of their last stage; banks -5.6 to +11.2 ps against the hub
top-10,asu_top,grt,-20.5,not recorded,-77.0,763,not routed,,,,,asu_top_route.rst,after repair; report on placement estimates (EST-0005); hold left to the ECO
top-10,asu_top,route,-85.6,not recorded,-66.8,,21,,,,,asu_top_route.rst,extracted wires before the ECO; 21 router violations left after 21 rounds (1 h 37 min at 6 threads)
top-11,asu_top,place,-45.0,-202.6,-7.7,1249,not routed,4716.1,27751,46.9,1.1,asu_top_route.rst,paired M8 straps with the second SRAM 20 um north; 509 port buffers; flat utilization from check_floorplan.tcl
top-11,asu_top,cts,-19.7,not recorded,0.4,not run,not routed,not measured,not measured,not measured,not measured,asu_top_route.rst,699 leaf pads; hub tree delayed by 3 buffers; banks -4.9 to +7.2 ps against the hub (estimated)
top-11,asu_top,grt,-54.3,not recorded,-107.2,1780,not routed,,,,,asu_top_route.rst,after repair; report on placement estimates (EST-0005); 1611 of the overflow vertical in the hub at y 80 to 110 um
top-11,asu_top,route,-52.4,not recorded,-108.0,,4,,,,,asu_top_route.rst,extracted wires before the ECO; 4 router violations after 20 rounds (38 min at 6 threads)
top-11,asu_top,final,-49.6,not recorded,-108.0,,4,5252.9,32983,49.22,1.83,asu_top_route.rst,no ECO (second ECO stopped with DRT-1231); sign-off figures; DRC and LVS clean
top-12,asu_top,place,-1.1,-1.7,-5.8,not recorded,not routed,4626.3,27417,71.2,1.1,asu_top_route.rst,south pins off the M5 straps; scan enables behind the scan_en port buffer; utilization over the core less the macros
top-12,asu_top,cts,-73.4,not recorded,2.9,not run,not routed,not measured,not measured,not measured,not measured,asu_top_route.rst,541 leaf pads on 390 leaves with split-off registers grouped within 30 um; hub tree not delayed; banks +1.6 to +13.7 ps against the hub (estimated)
top-12,asu_top,grt,-73.8,not recorded,-56.5,1533,not routed,,,,,asu_top_route.rst,after repair; report on placement estimates (EST-0005)
top-12,asu_top,route,-124.3,not recorded,-64.9,,1,,,,,asu_top_route.rst,extracted wires before the ECO; 1 router violation (M2 spacing at u_sram_low) after 18 rounds (38 min at 6 threads)
top-12,asu_top,eco,-174.2,not recorded,-29.9,1561,0,,,,,asu_top_route.rst,repair on the first route's extracted wires (270 slew buffers; 461 hold buffers); new cells padded one site; every signal net routed afresh (global route 6 min; 0 violations after 9 rounds in 32 min at 6 threads); figures after extraction in the final stage
top-12,asu_top,final,-174.2,-2112.4,-29.9,,0,5249.3,33660,49.21,1.76,asu_top_route.rst,sign-off figures (make signoff RECORD=--record); DRC and LVS clean; TNS from flat timing at SS; cells and SLVT from check_slvt.tcl
bank-13,asu_bank,place,185.4,0.0,-8.9,not recorded,not routed,1575.2,7119,61.5,0.3,closure_routing.rst,scan stripes in database units (rows of 5.4 um); 6 threads
bank-13,asu_bank,cts,34.6,not recorded,5.0,not run,not routed,not measured,not measured,not measured,not measured,closure_routing.rst,
bank-13,asu_bank,grt,21.3,not recorded,5.1,0,not routed,,,,,closure_routing.rst,
bank-13,asu_bank,eco,29.9,not recorded,5.0,,0,,,,,closure_routing.rst,two ECO rounds at 8 threads: the first 38 cells (30.1 / 2.1 ps before it) and the second 1 cell
bank-13,asu_bank,final,29.9,not recorded,5.0,,0,,,,,closure_routing.rst,flow figures after extraction; sign-off in runs/signoff.csv
top-13 E1,asu_top,place,70.0,0.0,4.1,9,not routed,4565.9,27118,71.1,1.1,closure_routing.rst,341.712 um outline; scan stripes in database units; SRAMs at x 6.48 y 20.64 and 40.64 um; overflow is the placement estimate
top-13 E1,asu_top,cts,1.7,not recorded,2.8,not run,not routed,not measured,not measured,not measured,not measured,closure_routing.rst,24 pads hoisted above 156 clock gates and 116 on 91 leaves; slew repair with a 20% margin before the tree
top-13 E1,asu_top,grt,-37.7,not recorded,-81.7,5,not routed,,,,,closure_routing.rst,after repair; report on placement estimates (EST-0005)
top-13 E1,asu_top,route,11.1,not recorded,-8.4,,0,,,,,closure_routing.rst,extracted wires before the ECO; 0 violations after 7 rounds (21 min at 6 threads)
top-13 E1,asu_top,final,11.2,not recorded,-127.2,,0,,,,,closure_routing.rst,one ECO round (112 hold buffers; 3 clock splits; incremental route to 0 violations); hold after extraction behind the clock split of g_station[2] (88 ps at FF); not signed off
top-13 E2,asu_top,place,67.2,0.0,1.2,1,not routed,4522.6,26825,76.6,1.1,closure_outline.rst,317.088 um outline (hub 59.4 um; channels 7.344 um; monitor gap 24.624 um); overflow is the placement estimate
top-13 E2,asu_top,cts,-5.4,not recorded,-41.8,not run,not routed,not measured,not measured,not measured,not measured,closure_outline.rst,135 pads hoisted above 156 clock gates and 218 on 67 leaves
top-13 E2,asu_top,grt,-23.0,not recorded,-81.2,6,not routed,,,,,closure_outline.rst,after repair; report on placement estimates (EST-0005)
top-13 E2,asu_top,route,-8.7,not recorded,-40.9,,0,,,,,closure_outline.rst,extracted wires before the ECO; 0 violations after 7 rounds (20 min at 6 threads); the ECO (10 hold buffers; RSZ-0064) was stopped in its route after a DRT-1231 stop
top-14 E3,asu_top,place,42.3,0.0,-0.1,1,not routed,4551.1,27070,76.6,1.1,closure_outline.rst,317.088 um outline; new supply grid; SRAMs at y 16.512 and 33.508 um; bank-13; overflow is the placement estimate
top-14 E3,asu_top,cts,1.7,not recorded,3.0,not run,not routed,not measured,not measured,not measured,not measured,closure_outline.rst,59 pads hoisted above 156 clock gates and 143 on 75 leaves
top-14 E3,asu_top,grt,-28.1,not recorded,-49.9,20,not routed,,,,,closure_outline.rst,after repair; report on placement estimates (EST-0005)
top-14 E3,asu_top,route,9.7,not recorded,-29.9,,1,,,,,closure_outline.rst,extracted wires before the ECO; 1 violation left after 20 rounds (28 min at 6 threads beside two other runs): M5 spacing between the shader port pin sp0_credit and a hub VSS strap; ECO stopped
top-14 E4,asu_top,place,71.1,0.0,3.6,7,not routed,4568.4,27142,71.1,1.1,closure_ir.rst,341.712 um outline; new supply grid; SRAMs at y 16.512 and 33.508 um; bank-13; overflow is the placement estimate
top-14 E4,asu_top,cts,0.6,not recorded,2.7,not run,not routed,not measured,not measured,not measured,not measured,closure_ir.rst,33 pads hoisted above 157 clock gates and 157 on 120 leaves
top-14 E4,asu_top,grt,-34.5,not recorded,-73.6,7,not routed,,,,,closure_ir.rst,after repair; report on placement estimates (EST-0005)
top-14 E4,asu_top,route,11.8,not recorded,-35.8,,1,,,,,closure_ir.rst,extracted wires before the ECO; 1 violation left after 20 rounds (29 min): M5 spacing between the shader port pin sp1_planes[112] and a hub VSS strap; ECO stopped
bank-15,asu_bank,cts,54.9,not recorded,5.0,not run,not routed,not measured,not measured,not measured,not measured,closure_eco.rst,placement of bank-13; leaves balanced to the 90th percentile (1 pad above 9 clock gates; 23 on 21 leaves); leaf means 214.9 to 241.0 ps
bank-15,asu_bank,grt,47.1,not recorded,5.0,0,not routed,,,,,closure_eco.rst,
bank-15,asu_bank,eco,55.9,not recorded,4.9,,0,,,,,closure_eco.rst,round 1: 63 cells; DRT-1231 stop; 59 violations; every net routed again to 59; round 2: 178 cells; 356 nets; 0 violations
bank-15,asu_bank,final,55.9,not recorded,4.9,,0,,,,,closure_eco.rst,flow figures after extraction; sign-off in runs/signoff.csv
top-15 E5,asu_top,place,not recorded,not recorded,not recorded,not run,not routed,,,,,closure_outline.rst,317.088 um outline with bank-15 and the north pin exclusions; OpenROAD stopped with signal 11 in repair_design after scan stitching (RSZ RepairDesign::repairDriver; odb::dbITerm::getInst)
top-15,asu_top,place,78.0,0.0,5.0,5,not routed,4551.6,26916,71.1,1.1,closure_eco.rst,341.712 um outline; bank-15; north pins off the hub's M5 straps; overflow is the placement estimate
top-15,asu_top,cts,0.2,not recorded,2.8,not run,not routed,not measured,not measured,not measured,not measured,closure_eco.rst,21 pads hoisted above 156 clock gates and 193 on 168 leaves
top-15,asu_top,grt,-34.6,not recorded,-83.4,7,not routed,,,,,closure_eco.rst,after repair; report on placement estimates (EST-0005)
top-15,asu_top,route,23.9,not recorded,-34.6,,0,,,,,closure_eco.rst,extracted wires before the ECO; 0 violations after 21 min at 6 threads
top-15,asu_top,final,22.3,not recorded,2.9,,0,,,,,closure_eco.rst,two ECO rounds (210 and 70 cells); sign-off found clock_split_2_net open (routing; LVS; parasitics) and otherwise setup +5.3 ps and hold +2.9 ps; superseded by top-15b
top-15b,asu_top,eco,24.1,not recorded,3.0,,0,,,,,closure_eco.rst,top-15's ECO run again from its route with the fixed ECO: round 1 210 cells (492 nets); round 2 72 cells (166 nets); no net left without wires; figures after extraction in the final stage
top-15b,asu_top,final,7.9,not recorded,3.0,,0,4980.2,31498,49.14,2.66,closure_eco.rst,sign-off figures (make signoff RECORD=--record): worst of SS/TT/FF in both modes; DRC; LVS; routing and parasitics clean; 118 slew pins at SS; utilization from check_utilization.tcl and SLVT from check_slvt.tcl
bank-16,asu_bank,place,185.4,0.0,-8.9,not recorded,not routed,1575.2,7119,61.5,0.3,closure_clock.rst,scan outputs freed from their tie cells before the first repair; placement figures as bank-15's
bank-16,asu_bank,cts,54.9,not recorded,5.0,not run,not routed,not measured,not measured,not measured,not measured,closure_clock.rst,leaf means 214.9 to 241.0 ps as in bank-15
bank-16,asu_bank,grt,47.1,not recorded,5.0,0,not routed,,,,,closure_clock.rst,
bank-16,asu_bank,route,41.1,not recorded,2.0,,0,,,,,closure_clock.rst,extracted wires before the ECO; 0 violations after 13.5 min at 6 threads
bank-16,asu_bank,final,43.8,not recorded,4.0,,0,,,,,closure_clock.rst,round 1: 44 cells; DRT-1231 stop; every net routed again; round 2: 78 cells; 156 nets; sign-off SIGNOFF PASS (27 checks) at setup +43.8 ps and hold +4.0 ps
top-16,asu_top,place,71.2,0.0,1.5,1,not routed,4525.1,26875,76.6,1.1,closure_outline.rst,317.088 um outline with bank-16; scan outputs freed before the first repair; overflow is the placement estimate
top-16,asu_top,cts,1.4,not recorded,1.2,not run,not routed,not measured,not measured,not measured,not measured,closure_clock.rst,2 spread leaves split by 3 buffers; 1 leaf buffer moved; 44 pads above 156 clock gates; 261 on 202 leaves; the hub delayed by 3 pads
top-16,asu_top,grt,1.0,not recorded,-48.8,5,not routed,,,,,closure_clock.rst,after repair; report on placement estimates (EST-0005)
top-16,asu_top,route,-14.2,not recorded,-37.9,,0,,,,,closure_clock.rst,extracted wires before the ECO; 0 violations after 16 min at 6 threads
top-16,asu_top,final,2.8,not recorded,3.0,,0,4846.2,not recorded,52.63,1.28,closure_clock.rst,first ECO (round 1: 3 feed pads out; 130 drivers upsized; round 2: 14 upsized); sign-off setup +2.8 ps and hold +3.0 ps; clocks pass; 17 slew pins at SS; an unloaded BUFx12f (wire10037) on clk; superseded by top-16b
top-16b,asu_top,final,4.5,not recorded,3.0,,0,4844.3,30318,52.63,1.28,closure_clock.rst,top-16's ECO run again from its route: wire10037 removed; round 1 130 drivers upsized; round 2 16 upsized and 1 net split; sign-off figures of the release run; 2 slew pins at SS; flat setup -117.7 ps on wq_planes[278]
top-16c,asu_top,eco,not recorded,not recorded,not recorded,,not routed,,,,,closure_clock.rst,"ECO from top-16's route with repeaters on wires over 160 um: 403 buffers on 401 nets; incremental route at 5,246 violations in its second iteration after 40 min; stopped and reverted"
top-17,asu_top,place,67.3,0.0,1.5,not recorded,not routed,4600.0,27686,76.7,1.1,closure_budgets.rst,write bus stations in the channel after u_bank0 and the monitor gap (1998 bus repeaters in all); bank view inputs limited to 320 ps
top-17,asu_top,cts,2.6,not recorded,1.6,not run,not routed,not measured,not measured,not measured,not measured,closure_budgets.rst,
top-17,asu_top,grt,-22.9,not recorded,-38.0,2,not routed,,,,,closure_budgets.rst,after repair; report on placement estimates (EST-0005)
top-17,asu_top,route,9.7,not recorded,-20.8,,0,,,,,closure_budgets.rst,extracted wires before the ECO
top-17,asu_top,eco,not recorded,not recorded,not recorded,,233,,,,,closure_budgets.rst,round 1: 202 hold buffers; incremental route and the full route after it both ended at 233 violations in the hub; stopped in round 2
top-18,asu_top,place,75.0,0.0,1.4,not recorded,not routed,4608.0,27719,76.7,1.1,closure_budgets.rst,committed flow 18dfca2: write bus stations; bank view inputs limited to 200 ps and outputs to 320 ps
top-18,asu_top,cts,0.9,not recorded,2.9,not run,not routed,not measured,not measured,not measured,not measured,closure_budgets.rst,
top-18,asu_top,grt,-31.4,not recorded,-65.5,4,not routed,,,,,closure_budgets.rst,after repair; report on placement estimates (EST-0005)
top-18,asu_top,route,4.3,not recorded,-14.2,,0,,,,,closure_budgets.rst,extracted wires before the ECO
top-18,asu_top,final,-12.1,not recorded,3.0,,0,4940.3,31309,52.80,1.27,closure_budgets.rst,"ECO round 1 398 cells; round 2 9 cells; sign-off SIGNOFF OPEN (26 passed; slack -12.1 ps on read_warp[3], ir and macros open) with 0 slew pins, SIGNOFF FAIL in its first run while top-16b's electrical row stood; flat setup -11.4 ps and hold -2.5 ps at FF; every write budget met"
top-19,asu_top,place,45.8,0.0,1.5,not recorded,not routed,4609.1,27755,76.7,1.1,closure_budgets.rst,top-18's flow with the core ports' late budgets tightened by 15 ps in the flow's mode and a hold margin of 6 ps; not committed
top-19,asu_top,cts,0.2,not recorded,5.6,not run,not routed,not measured,not measured,not measured,not measured,closure_budgets.rst,
top-19,asu_top,route,-13.3,not recorded,-58.2,8,0,,,,,closure_budgets.rst,extracted wires before the ECO; overflow from the global route stage; the ECO stopped with GRT-0703 in remove_buffers and the run was given up
top-20,asu_top,place,45.8,0.0,1.5,not recorded,not routed,4609.1,27755,76.7,1.1,closure_top20.rst,committed flow 7ac2e0f: core port budgets 15 ps tighter in the flow's mode; hold margin 6 ps; extra M8 straps in the gap below the middle row; unloaded clock buffers removed by hand in the ECO
top-20,asu_top,cts,0.2,not recorded,5.6,not run,not routed,not measured,not measured,not measured,not measured,closure_top20.rst,
top-20,asu_top,grt,-46.6,not recorded,-44.4,15,not routed,,,,,closure_top20.rst,after repair; report on placement estimates (EST-0005)
top-20,asu_top,route,-19.0,not recorded,-34.9,,0,,,,,closure_top20.rst,extracted wires before the ECO; flow timing with the 15 ps port margin
top-20,asu_top,final,29.8,not recorded,4.5,,0,5057.8,32500,53.01,1.38,closure_top20.rst,ECO round 1 951 cells; round 2 6 cells; sign-off SIGNOFF FAIL (25 passed; clocks: port register skew 47.3 ps on g_station[3]; slack row left over; ir and macros open); flat setup +26.9 ps and hold +1.1 ps at FF; u_bank3 rt_valid late budget -47.8 ps
top-21,asu_top,final,6.9,not recorded,-14.3,,0,not measured,not measured,not measured,not measured,closure_top20.rst,top-20's flow with an ECO step that took chain buffers off the clock paths of leaves over 30 ps late (5 in round 1); round 2 hold -10.1 ps before it and 314 cells; every net routed again; sign-off slack and clocks only: hold -14.3 ps at FF and port register skew 69.1 ps; not committed
top-22b,asu_top,final,-25.2,not recorded,1.4,,0,not measured,not measured,not measured,not measured,closure_top22.rst,top-20's routed database with top-22's ECO and final stage and no trunk guides; ECO rounds 698 and 954 cells; round 2's incremental route left 178 violations and every net was routed again; sign-off clocks macros and slack only: port register skew passed and macros passed but setup -25.2 ps at SS into return port 1; not kept
top-22,asu_top,route,-17.1,not recorded,-23.9,,0,,,,,closure_top22.rst,extracted wires before the ECO; straight M6 guides on the bank trunk nets (clock_trunk_0_net 62.2 um against 155.2 um in top-20)
top-22,asu_top,final,23.4,not recorded,6.0,,0,5023.8,32170,52.95,1.38,closure_top22.rst,committed flow f9d47d5 (placement to global route as top-20); ECO rounds 569 and 58 cells with delaybuf_1_clk off and clkbuf_leaf_37_clk at BUFx12f; recorded sign-off SIGNOFF OPEN (28 passed; open: ir); port register skew 19.9 ps at SS; macros pass on the delivered bank abstract
top-23,asu_top,final,22.3,not recorded,6.0,,0,5116.4,33077,53.12,1.35,closure_top23.rst,top-22's routed database with the ECO of commit c2eadc1 (hold margin 18 ps at the partitions' clk pins and 12 ps at registers that capture partition outputs); ECO rounds 1332 and 202 cells (1535 hold buffers); recorded sign-off SIGNOFF OPEN (28 passed; open: ir); flat hold +4.0 ps at FF and +16.4 ps at SS
top-24,asu_top,eco,not measured,not recorded,not measured,,446,not measured,not measured,not measured,not measured,closure_top23.rst,top-23's ECO with 52 ps of output hold margin at the registers that capture u_bank0's outputs; round 1 inserted 2391 hold buffers and left 99 route violations after routing every net again; round 2 found the hub 16 ps later and stood at 446 violations when stopped; not committed
top-25,asu_top,final,23.3,not recorded,6.0,,0,5116.4,33077,53.12,1.35,closure_top23.rst,top-23's ECO with partition outputs held to their late budget at SS (commit 3aaf2dd); round 1 held u_bank3 rt_valid at -55.5 ps and repair resized six cells; rounds 1332 and 202 cells; recorded sign-off SIGNOFF OPEN (28 passed; open: ir); flat rt_valid late margin +22.1 ps
bank-17,asu_bank,route,not measured,not recorded,not measured,,not routed,not measured,not measured,not measured,not measured,closure_top23.rst,bank-16's flow with a -25 ps minimum output delay on rt_* in the bank's SDC; global route read setup 47.1 ps and hold 5.0 ps as bank-16; stopped in its ECO when the change was withdrawn after design review row 46; not committed
top-26a,asu_top,eco,not measured,not recorded,-167.7,,0,not measured,not measured,not measured,not measured,closure_top23.rst,top-25's ECO with the early budget step in round 1: 401 outputs held and 1675 hold buffers; clknet_2_3_0_clk and clknet_leaf_37_clk rerouted to 305.4 and 279.4 um (top-25: 162.5 and 101.3 um); round 2 began at setup -102.3 ps and hold -167.7 ps and was stopped in its route; not committed
top-26b,asu_top,eco,-22.1,not recorded,-100.2,,0,not measured,not measured,not measured,not measured,closure_top23.rst,as top-26a with the new cells on partition outputs moved to their registers; the two clock nets at 263.9 and 245.3 um; figures at the start of round 2; stopped; not committed
top-26,asu_top,final,23.3,not recorded,6.0,,0,5136.9,33278,53.15,1.35,closure_top23.rst,top-22's routed database with the ECO of commit 1c64081 (early budget step in round 2); round 1 as top-25's (1333 hold buffers); round 2 held 342 outputs of u_bank0 and inserted 403 hold buffers; flat return early margin of u_bank0 +14.8 ps at SS and +15.8 ps at FF
top-27,asu_top,final,9.2,not recorded,5.9,,0,5142.5,33335,53.17,1.24,closure_ir.rst,"top flow of commit 461879c (sram_grid local: 0.12 um M5 straps at 1.2 um over each warp table SRAM) from an empty build, placement and clock tree as top-26; sign-off PASS at both levels with 2.18% and 1.89% of static drop; flat early margin of u_bank0 wq -0.9 ps at FF (wq_planes[36]); hub register skew 80.6 ps at SS and 69.8 ps at FF; not released"
top-28,asu_top,cts,1.6,not recorded,6.0,not run,not routed,not measured,not measured,not measured,not measured,closure_clock_tail.rst,"tree stage of commit 20f000e on top-26's placement: 9 and 2 clock pins outside the hub taken off the tree and fed by branches of their own; leaf means 319.3 to 354.5 ps on estimated wires; hub mean 336.1 ps with the branches; 6 root pads; banks balanced at their SS and FF midpoint"
top-28,asu_top,grt,-15.5,not recorded,-21.0,5,not routed,,,,,closure_clock_tail.rst,report on placement estimates (EST-0005)
top-28,asu_top,route,5.4,not recorded,-2.1,,0,,,,,closure_clock_tail.rst,extracted wires before the ECO (the ECO's first line)
top-28,asu_top,final,6.9,not recorded,6.0,,0,5106.3,33000,53.10,1.21,closure_clock_tail.rst,"release 1.2, from an empty build at 20f000e with sram_grid local; ECO rounds 958 and 335 cells (3978 hold cells in all); recorded sign-off SIGNOFF PASS at both levels (top 29 passed; ir 2.18% and 1.89%); flat timing passes; own clock tree check fails: hub register skew 63.9 ps at SS and 52.0 ps at FF, latest 522.6 ps, u_bank3 +21.0 ps at FF"
top-29a,asu_top,cts,-141.3,not recorded,5.7,not run,not routed,not measured,not measured,not measured,not measured,hub_repairs.rst,"tree stage of commit 1556a80 (hub repairs) with bank-16: stopped at arbiter station 2, whose clock gate stood in the channel after u_bank0 and its 22 registers in the monitor gap, because the gate's region branch found no register behind it; run again with such a gate left out of its branch, stations 2 and 3 fed from their gates' outputs across the banks came at 442.7 and 477.7 ps against a mean of 329.1 ps at SS; stopped at global route"
top-29b,asu_top,cts,-141.3,not recorded,5.6,not run,not routed,not measured,not measured,not measured,not measured,hub_repairs.rst,"tree stage of commit 5922d44 (clock gate copies) on top-29a's placement: 2 copies and 2 gates moved; station 1's copy at 329.9 ps, station 2 at 346.4 ps, station 3 at 339.1 and 346.2 ps against a mean of 330.8 ps; setup -141.3 ps on the retire pick loop (retire_pointer to itself, about 990 ps of data path); stopped at routing"
top-29,asu_top,cts,-7.9,not recorded,5.8,not run,not routed,not measured,not measured,not measured,not measured,hub_repairs.rst,"tree stage of commit 8f5ff82 (hub repairs with the grouped retire pick) and bank-16: 2 clock gate copies (station 1 in the channel after u_bank0, station 3 in the channel after u_bank2), no gate moved; station registers at 324.4 to 333.6 ps against a mean of 323.1 ps at SS"
top-29,asu_top,grt,-7.2,not recorded,-27.2,not recorded,not routed,,,,,hub_repairs.rst,report on placement estimates (EST-0005)
top-29,asu_top,route,6.1,not recorded,-6.3,,0,,,,,hub_repairs.rst,extracted wires before the ECO (the ECO's first line)
top-29,asu_top,final,6.1,not recorded,4.6,,0,5052.1,33597,53.00,2.11,hub_repairs.rst,"recorded sign-off SIGNOFF PASS at both levels (top 29 passed; ir 2.18% and 1.89%); ECO rounds 1,141 and 519 cells; own checks fail on flat budgets (u_bank3 wq_planes[45] 37.9 ps late at SS behind an ECO hold buffer on the hub's write station output, u_bank2 2.5 ps, u_bank0 wq_planes[281] early 3.1 ps at FF) and on the clock tree (hub skew 79.7 ps at SS from rq_valid[2] alone, 44.2 ps at FF, latest 492.9 ps, banks within 18.9 ps)"
top-30,asu_top,cts,-7.9,not recorded,5.8,not run,not routed,not measured,not measured,not measured,not measured,closure_top30.rst,"flow of commit c0a647e (free register pads outside the hub, partition input late budgets and a 24 ps input hold margin in the ECO) with bank-16; rq_valid[2] padded to 321.6 ps against 323.1 ps; commits reverted after the run"
top-30,asu_top,grt,-13.1,not recorded,-27.2,not recorded,not routed,,,,,closure_top30.rst,report on placement estimates (EST-0005)
top-30,asu_top,route,-2.3,not recorded,-6.8,,0,,,,,closure_top30.rst,extracted wires before the ECO (the ECO's first line)
top-30,asu_top,final,-6.8,not recorded,2.9,,0,5057.7,33662,53.01,2.13,closure_top30.rst,"recorded sign-off in a fresh clone: SIGNOFF FAIL at the top (slack -6.8 ps at SS on remaining[0] to arbiter station 3; slew 3 pins over 320 ps), bank-16 PASS; ECO rounds took 1,275 and 444 hold buffers and routed every net again in round 1; every flat budget met (late +4.1 ps, early +0.3 ps at SS and +3.2 ps at FF); clock tree: hub 496.6 to 544.0 ps at SS, skew 47.4 ps; withdrawn"
top-31,asu_top,cts,-7.9,not recorded,5.8,not run,not routed,not measured,not measured,not measured,not measured,closure_top32.rst,"top-30's flow with the ECO's input hold margin back at 18 ps, from the tree stage in top-30's clone; rq_valid[2] padded to 321.6 ps against 323.1 ps"
top-31,asu_top,grt,-13.1,not recorded,-27.2,not recorded,not routed,,,,,closure_top32.rst,report on placement estimates (EST-0005)
top-31,asu_top,route,-2.3,not recorded,-6.8,,0,,,,,closure_top32.rst,extracted wires before the ECO (the ECO's first line)
top-31,asu_top,final,0.4,not recorded,-1.0,,not measured,not measured,not measured,not measured,not measured,closure_top32.rst,"flow's timing after extraction; ECO round 1 took 1,150 hold buffers (mostly return station scan inputs), stopped with DRT-1231 and routed every net again; round 2 delayed the hub's tree by two pads; own clock check: hub 496.3 to 546.7 ps at SS (skew 50.4 ps), 46.7 ps at FF, u_bank2 -21.7 ps; sign-off stopped, flat timing not run"
top-32,asu_top,cts,-7.9,not recorded,5.8,not run,not routed,not measured,not measured,not measured,not measured,closure_top32.rst,"flow of commit 3af2a7d (partition margins and budgets in the tree stage's repair, input early budget step) with bank-16; 196 inputs held to the early budget, 8 hold buffers"
top-32,asu_top,grt,-13.1,not recorded,-27.2,not recorded,not routed,,,,,closure_top32.rst,report on placement estimates (EST-0005)
top-32,asu_top,route,10.3,not recorded,-7.4,,0,,,,,closure_top32.rst,extracted wires before the ECO (the ECO's first line)
top-32,asu_top,final,12.5,not recorded,3.9,,0,5060.1,33672,53.02,2.23,closure_top32.rst,"recorded sign-off in a fresh clone: SIGNOFF PASS at both levels (top 29 passed; ir 2.18% and 1.89%); ECO rounds 510 and 197 hold buffers, no full reroute; every flat budget met (late +4.8 ps, early +13.4 ps inputs and +4.4 ps outputs); own checks fail on flat hold (-6.6 ps at SS in func, scan_in[5] to a return port scan input) and on the clock tree (hub skew 60.3 ps at SS and 58.0 ps at FF, latest 514.4 ps, tail in the monitor gap)"
top-33,asu_top,final,9.3,not recorded,-1.2,,0,4988.6,32981,52.89,2.27,closure_top32.rst,"trial: the 12 ps output hold margin as a min delay through each return bus output, on top-32's flow, branch not merged; ECO rounds 222 and 573 hold buffers; sign-off SIGNOFF FAIL at the top (hold -1.25 ps at SS on scan_in[5] to a return port scan input), bank-16 PASS; every flat budget met; flat hold -11.3 ps; flat utilization 52.89%; clock check 59.3 ps at SS and 55.6 ps at FF, latest 513.0 ps"
top-34,asu_top,final,6.3,not recorded,4.6,,0,5088.0,33945,53.07,2.22,closure_top34.rst,"flow of commit c6555c7 (clock tail round at the end of the top's ECO) with bank-16, stages before the ECO taken by key from top-32; the round took off outside_branch_2_pad_0 (32.8 ps at SS) and 274 hold buffers with the core input ports held 12 ps earlier; recorded sign-off SIGNOFF PASS at both levels (top 29 passed; ir 2.18% and 1.89%); every own check passes: flat hold +16.4 ps at SS and +4.0 ps at FF, every flat budget met (late +2.6 ps, early +14.8 ps inputs and +2.2 ps outputs), hub skew 39.3 ps at SS and 41.4 ps at FF, latest 493.7 ps"
