run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
r01,cda_lane,3_pdn (failed),,,,,,6383.3 (synthesis),52.9 (floorplan),47023 (synthesis),r01_pdn_rail_at_die_edge.rst
r02,cda_lane,4_place,-1.1,-1.8,10.7,,,7083.6,54.1,48304,r01_pdn_rail_at_die_edge.rst
r03,cda_conditioner,4_place,0.0,0.0,-3.4,,,4559.7,53.5,28343,r06_scan_enable_in_function_mode.rst
r04,cda_lane,4_place,-0.9,-0.9,10.9,,,7222.1,53.0,48944,
r05,cda_lane,4_place,-1.0,-1.0,11.2,,,7226.6,53.0,49012,r05_die_aspect.rst
r05,cda_conditioner,4_place,0.0,0.0,4.1,,,4555.5,53.3,28303,r05_die_aspect.rst
r06,cda_top,4_place,-155.6,-1400.7,14.2,,,1001.4,9.9,5961,r06_scan_enable_in_function_mode.rst
r07,cda_lane,4_place,0.0,0.0,10.7,0.10 (RUDY 1.41),not run,7201.4,52.9,48790,r07_placement_all_levels.rst
r07,cda_conditioner,4_place,0.0,0.0,3.0,0.10 (RUDY 1.18),not run,4529.9,53.0,28108,r07_placement_all_levels.rst
r07,cda_top,4_place,0.0,0.0,15.3,0.10 (RUDY 0.92),not run,989.3,9.8 (channels),5880,r07_placement_all_levels.rst
r08,cda_lane,5_cts (stopped in setup repair),-139.2,,-195.2 (fast; -301.5 slow),,not run,,,,r08_register_file_clock_pins.rst
r09,cda_lane,5_cts,0.0,0.0,7.5 (fast),,not run,8080.4,59.3,57297,r09_lane_clock_tree.rst
r10,cda_lane,5_2_grt,-2.6,-3.5,3.6 (fast),0,not run,8186.5,60.1,,r10_register_file_channels.rst
r11,cda_conditioner,5_cts,0.0,0.0,7.4 (fast),,not run,5298.1,,,r11_conditioner_hold_delay_cells.rst
r12,cda_conditioner,5_cts,-9.8,,-12.4 (fast),,not run,5345.9,,,r11_conditioner_hold_delay_cells.rst
r20,cda_top,5_cts (placed partition views),-59.4,-64.2,7.4 (fast),,not run,1271.0,12.6 (channels),8513,r20_top_clock_tree.rst
r21,cda_top,5_cts (trial on views from the partitions' routed databases),-36.5,-167.5,8.4 (fast),,not run,1235.9,12.2 (channels),8027,r20_top_clock_tree.rst
r22,cda_top,5_2_grt (placed partition views),-24.5,-24.5,9.9 (fast),0,not run,1329.0,13.2 (channels),9100,r20_top_clock_tree.rst
r23,cda_top,5_3_drt (ended in the second iteration with no tool error),,,,,6633 (first iteration),,,,r20_top_clock_tree.rst
r13,cda_lane,6_final (GDS),0.0 (worst +5.0),0.0,0.6 (fast),0,1 (short on M4),8188.1,60.1,58030,r13_partitions_to_gds.rst
r13,cda_conditioner,6_final (GDS),0.0 (worst +16.8),0.0,4.8 (fast),0,0,5330.2,62.4,36167,r13_partitions_to_gds.rst
r24,cda_top,6_final (GDS; views from the routed partitions),-48.0,-54.1,-3.1 (fast),0,0,1263.8,12.5 (channels),8243,r24_top_to_gds.rst
r15,cda_lane,5_2_grt (20% slew margin and a second slew pass; detailed route not finished),-1.1,-1.1,5.7 (fast),0,not run,8203.1,60.2,,r15_global_route_slew_margin.rst
r15,cda_conditioner,5_2_grt (20% slew margin and a second slew pass; detailed route not finished),0.0 (worst +3.3),0.0,8.9 (fast),0,not run,5337.5,62.5,,r15_global_route_slew_margin.rst
r25,cda_top,6_final of r24 (sign-off power and IR only; workload loads tables with reg_clk at 10 ns),,,,,,1263.8,12.5 (channels),8243,r25_power_workload_reg_clk.rst
r27a,cda_lane,5_3_drt (chains stitched by clock gate; 30% slew margin; fanout 32; clock nets split at 45 um),-12.7,-12.7,3.9 (fast),0,0,8000.3,58.7,54997,r27_partition_closure.rst
r27a,cda_conditioner,5_2_grt (as the lane; global route overflowed 34 times before the channel blockages),0.0 (worst +5.5),0.0,10.0 (fast),0,not run,4977.7,58.3,31138,r27_partition_closure.rst
r26,cda_top,5_2_grt (hold margin 25 ps; trunk routed by the tree stage),0.0 (worst +17.1),0.0,14.8 (fast),0,not run,1373.9,13.6 (channels),9921,r26_top_grid_and_trunk.rst
r26,cda_top,5_2_grt (hold margin 15 ps; trunk routed by the tree stage),0.0 (worst +17.0),0.0,14.8 (fast),0,not run,1283.2,12.7 (channels),8676,r26_top_grid_and_trunk.rst
r28,cda_top,4_place (new M8 and M9 grid; static IR drop 3.20% VDD and 3.35% VSS by estimate),0.0,0.0,,,,987.2,9.8,,r28_top_ir_drop.rst
r29,cda_lane,5_2_grt (minimum input delay 0; leaf slew 60 ps; hold margin 20 ps),-5.8,-5.8,3.7 (fast),0,not run,8336.2,61.2,59969,r29_minimum_input_delay_and_top_route.rst
r29,cda_lane,5_3_drt,-24.0,-49.6,1.0 (fast),,0 (router),8336.2,61.2,59969,r29_minimum_input_delay_and_top_route.rst
r29,cda_lane,6_final (routed ECO: 56 cells to SLVT for setup and 2 to a slower twin for hold),0.0 (worst +4.8),0.0,3.3 (fast),,0 (router),8336.2,61.2,59969,r29_minimum_input_delay_and_top_route.rst
r29,cda_conditioner,5_2_grt (minimum input delay 0; leaf slew 60 ps; hold margin 15 ps),0.0 (worst +23.4),0.0,8.7 (fast),0,not run,5197.6,60.9,33218,r29_minimum_input_delay_and_top_route.rst
r29,cda_conditioner,5_3_drt,0.0 (worst +12.4),0.0,0.4 (fast),,0 (router),5197.6,60.9,33218,r29_minimum_input_delay_and_top_route.rst
r29,cda_conditioner,6_final (routed ECO: 7 cells to a slower twin for hold),0.0 (worst +12.4),0.0,3.2 (fast),,0 (router),5197.6,60.9,33218,r29_minimum_input_delay_and_top_route.rst
r29,cda_top,5_2_grt (hold margin 10 ps; slew repair with the partitions' margins),-1.7,-1.7,9.8 (fast),0,not run,1276.7,12.6 (channels),8111,r29_minimum_input_delay_and_top_route.rst
r29,cda_top,5_3_drt (trunk pins off its special nets during the route),-40.7,-45.6,3.7 (fast),,0 (router),1276.7,12.6 (channels),8111,r29_minimum_input_delay_and_top_route.rst
r29,cda_top,6_final (routed ECO: 26 cells to SLVT and 1 to a slower twin; sign-off FAIL; static IR 0.53% on the re-run final stage),-40.9,-42.5,5.8 (sign-off),,0 (router),1276.7,12.6 (channels),8111,r29_minimum_input_delay_and_top_route.rst
r30,cda_lane,"5_4_eco (routed ECO trial: 23 leaves split, 1 driver resized, 8 wires buffered, 1020 nets routed again; discarded)",-75.9 (before swaps),-369.0,-37.4 (fast; -28.0 after swaps),,,8341.2,61.2,60000,r30_routed_eco.rst
r30,cda_conditioner,5_4_eco (routed ECO trial: 14 leaves split; stopped after four DRT-1231 stops),,,,,,,,,r30_routed_eco.rst
r30,cda_conditioner,"6_final trial outside the build (swaps and port-register balancing; --only clocks,slack: port skew passes)",0.0 (worst +11.7),0.0,4.3 (sign-off),,,5197.6,60.9,33218,r30_routed_eco.rst
r30,cda_top,5_2_grt (register-tree leaves split at 45 um; trunk stacks padded),0.0 (worst +9.4),0.0,9.5 (fast),0,,1287.5,12.8,8205,r30_routed_eco.rst
r30,cda_top,5_3_drt,0.0 (worst +2.6),0.0,1.3 (fast),,0 (router),1287.5,12.8,8205,r30_routed_eco.rst
r30,cda_top,5_4_eco (routed repairs trial: 347 markers after the first route; stopped),,,,,347 (router),,,,r30_routed_eco.rst
r30,cda_top,"6_final (Vt swaps and port-register balancing; sign-off FAIL on stale pending rows and figures, open: 2 clock-slew pins, 1 routing marker, levels)",0.0 (worst +13.1),0.0,3.4 (sign-off),,1 (sign-off routing),1287.5,12.8,8205,r30_routed_eco.rst
r31,cda_conditioner,5_cts (clock nets split by estimated slew over 40 ps: 41 nets in four passes),0.0 (worst +10.7),0.0,8.9 (fast),,,4983.6,58.4,31276,r31_clock_slew_split.rst
r31,cda_conditioner,5_2_grt,0.0 (worst +3.6),0.0,6.7 (fast),0,not run,5186.3,60.7,32936,r31_clock_slew_split.rst
r31,cda_conditioner,5_3_drt,0.0 (worst +1.0),0.0,4.7 (fast),,0 (router),5186.3,60.7,32936,r31_clock_slew_split.rst
r31,cda_conditioner,6_final (Vt ECO: 6 clock cells of one gated branch to SLVT for port skew and 12 cells to SLVT for setup; SIGNOFF PASS),0.0 (worst +8.8),0.0,4.7 (sign-off),,0 (sign-off routing),5186.3,60.7,32936,r31_clock_slew_split.rst
r31,cda_lane,5_cts (split by estimated slew over 35 ps: 346 nets),-32.5,-50.8,2.5 (fast),,,7755.4,56.9,53632,r31_clock_slew_split.rst
r31,cda_lane,5_2_grt (stopped in detailed route: input paths to early clock ends),-45.5,-155.1,-1.6 (fast),0,not run,8470.7,62.2,61249,r31_clock_slew_split.rst
r31,cda_lane,5_cts (as above with useful skew at 2 input-path ends: 6 buffers),0.0 (worst +3.5),0.0,0.0 (fast),,,7764.2,57.0,53738,r31_clock_slew_split.rst
r31,cda_lane,5_2_grt,-0.3,-0.3,-8.3 (fast),0,not run,8477.8,62.2,61314,r31_clock_slew_split.rst
r32,cda_top,"5_cts (trial L on the r30 placement: gates held at their registers' median, four cloned, 20 delay stages on early gated branches)",0.0 (worst +10.5),0.0,9.6 (fast),,,1203.0,11.9,7478,r32_top_clock_gates.rst
r32,cda_lane,5_3_drt (r31 inputs again; stopped in iteration 46 with 4 violations),,,,0,4 (router),,,,r32_top_clock_gates.rst
r32,cda_top,6_final (r32a on the conditioner's r31 and the lane's r29 views; sign-off LVS: one short at a trunk stack),0.0 (worst +21.5),0.0,3.2 (fast),0,0 (router),1309.7,13.0,8530,r32_top_clock_gates.rst
r32,cda_top,6_final (r32b: trunk pins planned in a fixed order),0.0 (worst +19.7),0.0,3.9 (fast),0,0 (router),1307.8,13.0,8482,r32_top_clock_gates.rst
r32,cda_lane,5_3_drt (router stopped at 30 iterations: 5 violations at register file u_state.g_bank[3].u_low; rounds still routing at landing),,,,0,5 (router),,,,r32_top_clock_gates.rst
r33,cda_conditioner,5_cts (trials on the r31 placement: A as r31 193.2-351.9 ps; B six spread gates cloned and the clones held 219.5-332.5 ps; C gates held at their median 224.5-334.0 ps; clock pins at SS),0.0 (worst +10.7),0.0,16.8 (slow),,,,,,r33_edges_and_skew.rst
r33,cda_top,5_cts (trial on the r32 placement: top registers' gap read on fresh wire estimates; registers 409.8-467.9 ps at SS against 384.0-442.1),,,,,,,,,r33_edges_and_skew.rst
r33,cda_lane,5_3_drt (register files' open M4 edge strips blocked: 2 router markers after 30 iterations; rounds of 80 and 292 nets near them: 11),0.0 (worst +15.0),0.0,-2.9 (fast),0,11 (router),8477.8,62.2,61314,r33_edges_and_skew.rst
r33,cda_conditioner,6_final (trial B's tree; 2 router markers at a table RAM's edge; sign-off: no marker),0.0 (worst +22.8),0.0,7.1 (fast),0,0 (sign-off),5171.7,60.6,32798,r33_edges_and_skew.rst
r33,cda_top,6_final (on the lane's and the conditioner's r33 views),0.0 (worst +21.5),0.0,4.0 (fast),0,0 (router),1316.8,13.0,8593,r33_edges_and_skew.rst
r34,cda_conditioner,5_4_eco (clock arrivals balanced by Vt swaps of 12 clock cells: registers 240.1-324.7 to 260.3-317.0 ps at SS; no routed repair; SIGNOFF PASS and release run PASS),0.0 (worst +11.2),0.0,7.1 (sign-off),,0 (sign-off routing),5171.7,60.6,32798,r34_clock_balance_eco.rst
r34,cda_lane,5_4_eco (clock balance 10 cells and 8 more for hold: registers 247.8-344.8 to 262.1-321.4 ps at SS; 2 slew repeaters and 3 hold buffers routed with _09223_; 3 router markers after 30 iterations and 5 after one round; sign-off LVS first lost 5 wire tails in the stream),0.0 (worst +3.1),0.0,0.5 (fast),,5 (router),8478.3,62.2,61319,r34_clock_balance_eco.rst
r34,cda_top,6_final (on both partitions' r34 views; flat timing: flop skew 85.7 ps SS and 64.4 ps FF),0.0 (worst +24.0),0.0,3.2 (fast),0,0 (router),1313.2,13.0,8575,r34_clock_balance_eco.rst
r35,cda_lane,5_4_eco (r34's ECO again with the database written before extraction: same edits; 3 router markers after 30 iterations and 5 after one round; sign-off on it found 2 routing markers at a steering blockage and 3 nm of M2 missing from the stream),0.0 (worst +3.1),0.0,0.5 (fast),,5 (router),8478.3,62.2,61319,r35_route_repair.rst
r35,cda_lane,5_5_repair (reroute of 98 nets within 1 um of the markers: 1944 to 37 violations in 8 iterations and 45 minutes; stopped),,,,,37 (router),8478.3,62.2,61319,r35_route_repair.rst
r35,cda_lane,5_5_repair (the 8 steering blockages taken off; the router's check finds no marker within 2 um of the ECO's markers; SIGNOFF PASS),0.0 (worst +2.9 sign-off),0.0,0.15 (sign-off),,0 (check),8478.3,62.2,61319,r35_route_repair.rst
r35,cda_conditioner,6_final (r34's database: the ECO and final stages gave the same files; stream written again from the same DEF with the changed stream script; SIGNOFF PASS on it),0.0 (worst +11.2),0.0,7.1 (sign-off),,2 (router; r33's detailed route),5171.7,60.6,32798,r35_route_repair.rst
r35,cda_top,"6_final (r34's database, whose floorplan and tree came out the same on the lane's unchanged views; stream merged again; SIGNOFF FAIL on levels alone: the conditioner's stream was written again after its run; DRC passes)",0.0 (worst +24.0),0.0,3.8 (sign-off),0,0 (router),1313.2,13.0,8575,r35_route_repair.rst
r36,cda_top,"6_final (routed again from its tree on the partitions' r35 views; same summary figures as r34 and r35; SIGNOFF PASS with both partitions' r35 runs, power 319.4 mW with the conditioner counted)",0.0 (worst +24.0),0.0,3.8 (sign-off),0,0 (router),1313.2,13.0,8575,r36_top_signoff.rst
r36,cda_conditioner,"release run (signoff run --release) on r35's database and stream: SIGNOFF PASS, 29 passed",0.0 (worst +11.2),0.0,7.1 (sign-off),,0 (sign-off routing),5171.7,60.6,32798,r36_top_signoff.rst
r36,cda_top,"release run (signoff run --release) on the r36 database: SIGNOFF PASS, 30 passed",0.0 (worst +24.0),0.0,3.8 (sign-off),0,0 (router),1313.2,13.0,8575,r36_top_signoff.rst
r37,cda_conditioner,"6_final (make signoff from a clean checkout of 67b0e70, first part: placement differs from r35's in 3 mirrored cells and all later stages with it; a sign-off run outside the make run: SIGNOFF PASS, 29 passed)",0.0 (worst +10.1),0.0,7.7 (sign-off),0,0 (router),5180.8,60.7,32832,r37_clean_build.rst
r37,cda_lane,"5_3_drt (make signoff from a clean checkout of 67b0e70, first part: every stage through detailed route gave r35's results, the route's DEF and SPEF the same; the ECO stopped unfinished with the part)",-20.9,-91.5,-5.4 (fast),0,11 (router),8477.8,62.2,61314,r37_clean_build.rst
r37,cda_lane,"6_final (make signoff from a clean checkout of 67b0e70, second part: ECO, repair and final gave r35's DEF, netlist, SPEF and views, and the same GDS geometry; SIGNOFF PASS, 28 passed, --record)",0.0 (worst +2.9 sign-off),0.0,0.15 (sign-off),0,0 (sign-off routing),8478.3,62.2,61319,r37_clean_build.rst
r37,cda_conditioner,"6_final (make signoff, second part: views one corner a session; SIGNOFF PASS, 28 passed, --record; clock slew 50.4 ps at TT)",0.0 (worst +10.1 sign-off),0.0,7.7 (sign-off),0,0 (sign-off routing),5180.8,60.7,32832,r37_clean_build.rst
r37,cda_top,"6_final (make signoff, second part: built on the partitions' r37 views; SIGNOFF PASS, 29 passed, levels passed, --record; every own check passes: floorplan, scan shift of all 12 chains, four-state reset, targets, trunk, flat timing, hand-off)",0.0 (worst +18.0 sign-off),0.0,4.2 (sign-off),0,0 (router),1282.6,12.7,8138,r37_clean_build.rst
r37,cda_conditioner,"release run (signoff run --release) on the r37 database: SIGNOFF PASS, 29 passed, record 18 of 18",0.0 (worst +10.1),0.0,7.7 (sign-off),0,0 (sign-off routing),5180.8,60.7,32832,r37_clean_build.rst
r37,cda_lane,"release run (signoff run --release) on the r37 database: SIGNOFF PASS, 29 passed, record 18 of 18",0.0 (worst +2.9),0.0,0.15 (sign-off),0,0 (sign-off routing),8478.3,62.2,61319,r37_clean_build.rst
r37,cda_top,"release run (signoff run --release) on the r37 database: SIGNOFF PASS, 30 passed, record 19 of 19",0.0 (worst +18.0),0.0,4.2 (sign-off),0,0 (router),1282.6,12.7,8138,r37_clean_build.rst
r38,cda_lane,"5_2_grt (fourth start: new RTL, outline at the die-area goal, M5 adjustment 0.06; after its repair)",-1.3,-2.1,-6.1 (fast),0,,8498.1,62.4,61428,r38_mended_rtl.rst
r38,cda_conditioner,"5_2_grt (fourth start: new RTL, outline at the die-area goal; after its repair)",0.0 (worst +16.7),0.0,13.4 (fast),0,,5183.2,60.7,32909,r38_mended_rtl.rst
r38,cda_conditioner,"6_final (drt 9,746 s at nice 5 beside the lane; ECO: 11 clock cells swapped for balance, 1 slower twin; SIGNOFF PASS, 28 passed, --record; targets: placed 53.38%, hold buffers 3.47%, 0 unknown names)",0.0 (worst +5.7 sign-off),0.0,4.3 (sign-off),0,1 (router; sign-off routing passes),5183.2,60.7,32909,r38_mended_rtl.rst
r38,cda_lane,"5_3_drt (fourth start, 12 threads beside the conditioner at nice 5; 18 violations after the router's iterations, 42 and 52 after the two reroute rounds, at bank[3].u_low's east edge and bank[1].u_high)",-38.2,-137.2,-14.4 (fast),0,52 (router),8498.1,62.4,61428,r38_mended_rtl.rst
r39,cda_lane,"4_place (RTL of fca8907: fit mend of review rows D2 and D3; synthesis 51,952 cells, 6,985.1 um2; outline at the die-area goal; ideal clocks)",-1.5,-1.7,6.5 (ideal),,,7626.5,56.0,52120,r39_fit_order.rst
r38,cda_lane,"5_4_eco (ECO of ed68046 from the saved detailed route: 29 clock cells for balance, 64 SLVT, 73 slower twins and 1 by trial for hold, 9 clock cells for hold, 18 new cells; 10,557 s; route 17 then 30 violations after its round; route repair failed with 9 markers near the ECO's, at bank[3].u_low's east edge; not taken further)",-2.3,-2.3,-2.2 (fast),0,30 (router),8499.6,62.4,61446,r38_mended_rtl.rst
r39,cda_lane,"5_2_grt (third start: the first two crashed OpenROAD in the router's pin access during the second slew repair; the lane's global route now leaves pin_access out; 2,733 s)",-21.6,-104.2,-0.6 (fast),0,,8862.4,65.0,64368,r39_fit_order.rst
r39,cda_conditioner,"5_4_eco (detailed route and ECO run again for their changed settings and script; both gave r38's databases byte for byte, so r38's final stage and sign-off stand)",0.0 (worst +5.7 sign-off),0.0,4.3 (sign-off),0,1 (router),5183.2,60.7,32909,r39_fit_order.rst
r39,cda_lane,"5_3_drt (12 threads, 30 iterations, no reroute round; 9,179 s; 15 markers, 14 of them at the north-east corner of bank[3].u_low and 4 at steering blockages)",-29.6,-181.1,-4.9 (fast),0,15 (router),8862.4,65.0,64368,r39_fit_order.rst
r39,cda_lane,"5_4_eco (138 cells to SLVT, 44 slower twins, 25 clock cells; 1 hold buffer, whose route stopped once on DRT-1231 and left 206 markers after 15 iterations; 3,904 s; route repair killed for memory; not closed)",-5.1,-5.1,-1.1 (fast),,206 (router),8862.5,65.0,64369,r39_fit_order.rst
r39,cda_lane,"5_2_grt (scratch build of the stages of 8f7d066 from r39's synthesis: soft placement blockages at the macro row's north-east corner; 2,303 s; not routed in detail)",-32.1,-657.0,2.6 (fast),0,,8803.5,64.6,63617,r39_fit_order.rst
r40,cda_lane,"4_place (outline 130.032 x 115.830 um from the placed area at 53%; synthesis 41,011 cells, 5,524.3 um2)",-0.3,-1.8,-9.0 (ideal clocks),,,6025.2,53.1,40886,r40_lane_outline.rst
r40,cda_conditioner,"4_place (outline 50.220 x 241.650 um, the widest that the die-area goal allows)",0.0 (worst +3.5),0.0,1.0 (ideal clocks),,,4555.2,53.4,28347,r40_lane_outline.rst
r40,cda_conditioner,"5_2_grt (868 s)",0.0 (worst +15.6),0.0,13.8 (fast),0,,5168.9,60.6,32617,r40_lane_outline.rst
r40,cda_lane,"5_2_grt (first start, 1,752 s; hold repair stopped at -6.9 ps on input-port paths)",-3.4,-3.7,-9.3 (fast),0,,7012.9,61.8,50661,r40_lane_outline.rst
r40,cda_lane,"5_2_grt (second hold repair after the second slew repair, 2,298 s)",-3.4,-3.7,-6.9 (fast),0,,7026.7,61.9,50850,r40_lane_outline.rst
r40,cda_conditioner,"6_final (detailed route 4,489 s, 0 markers; ECO 67 s)",0.0 (worst +16.3),0.0,4.1 (fast),0,0 (router),5168.9,60.6,32617,r40_lane_outline.rst
r40,cda_conditioner,"sign-off (signoff run --record on the final database: SIGNOFF PASS, 28 passed)",0.0 (worst +16.3 sign-off),0.0,4.1 (sign-off),0,0 (router),5168.9,60.6,32617,r40_lane_outline.rst
r40,cda_lane,"5_3_drt (12 threads, 30 iterations; 162 violations at iteration 19; stopped at iteration 20 after 3 h 28 min; not finished)",,,,0,162 (router; iteration 19),7026.7,61.9,50850,r40_lane_outline.rst
r40,cda_top,"5_2_grt (own build folder, on the conditioner's final views and lane views from the placed lane; grid stage first stopped on the supply-pin split pitch, mended; timing not judged)",,,,0,,1347.9,14.2,9005,r40_lane_outline.rst
r41,cda_lane,"5_2_grt (rebuild of r40's stages on a new machine: the same figures; 2,236 s)",-3.4,-3.7,-6.9 (fast),0,,7026.7,61.9,50850,r41_lane_density.rst
r41,cda_lane,"4_place (global placement at a target density of 0.60; trial)",0.0 (worst +2.5),0.0,4.2 (ideal clocks),,,6037.4,53.2,,r41_lane_density.rst
r41,cda_lane,"5_2_grt (target density 0.60; trial stopped in its repairs; figures after the first route)",-60.7,-2386.9,-7.1 (fast),0,,6483.4,57.2,,r41_lane_density.rst
r41,cda_lane,"4_place (global placement at a target density of 0.56)",0.0 (worst +2.8),0.0,3.2 (ideal clocks),,,6034.0,53.2,40964,r41_lane_density.rst
r41,cda_lane,"5_2_grt (global placement at a target density of 0.56; 2,271 s)",0.0 (worst +1.3),0.0,-1.6 (fast),0,,7131.1,62.9,51556,r41_lane_density.rst
r41,cda_lane,"5_3_drt (12 threads, 30 iterations, 9,940 s; 2 markers on one clock net at (101.7, 44.6) um)",-15.8,-15.8,-3.0 (fast),0,2 (router),7131.1,62.9,51556,r41_lane_density.rst
