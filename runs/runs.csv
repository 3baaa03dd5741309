run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_note
bank-01,lsf_bank,placed,0.026,0.000,-0.008,0,,3346.3,20641,first full-size placement; ideal clocks; drc not run
bank-02,lsf_bank,placed,0.052,0.000,-0.008,0,,3380.4,20780,RTL update and channel fix; ideal clocks; drc not run
top-00,larawago_sf,placed,-4.681,-30769.468,-0.010,,,9208.8,52274,first full-size top on placed-bank views; scan_en free in the flow SDC; check_setup stop and timing-driven placement bypassed; drc not run
top-01,larawago_sf,placed,-1.229,-1386.819,-0.010,511453,,8930.5,51375,func-mode flow SDC and reset registers kept apart; same bypasses; overflow after 2 global-route iterations; drc not run
top-02,larawago_sf,placed,-0.472,-562.453,-0.010,445810,,8572.1,52157,timing-driven global placement in func mode; check_setup stop bypassed; overflow after 2 global-route iterations; drc not run
size-12,lsf_bank,placed,0.041,0.000,-0.008,,,3476.1,21799,sizing study RECALL_ENTRIES=12 at aefb00f; chosen
size-16,lsf_bank,placed,0.046,0.000,-0.008,,,3574.8,22530,sizing study RECALL_ENTRIES=16 at aefb00f
size-20,lsf_bank,placed,0.033,0.000,-0.008,,,3654.1,22572,sizing study RECALL_ENTRIES=20 at aefb00f
size-24,lsf_bank,placed,0.002,0.000,-0.008,,,3844.1,23696,sizing study RECALL_ENTRIES=24 at aefb00f
top-03,larawago_sf,placed,-0.194,-26.075,-0.010,474062,,9246.2,56775,restructured RTL b442166 and spine fix; committed flow with timing-driven global placement and repair_timing; no placement regions; overflow after 2 global-route iterations; drc not run
bank-03,lsf_bank,placed,0.041,0.000,-0.008,0,,3476.1,21799,12 recall entries at 026516f; timing-driven placement and repair_timing in the flow; ideal clocks; drc not run
top-04,larawago_sf,placed,-0.070,-8.471,-0.009,501027,,8086.2,49497,head registers in the response merge and snoop fan-out; bank views from the bank placed at 8955954; overflow after 2 global-route iterations; drc not run
top-05,larawago_sf,placed,-0.038,-0.295,-0.009,508767,,7947.4,48568,c55b631 link head registers and local pops; meets -0.047; overflow after 2 global-route iterations; drc not run
bank-04,lsf_bank,groute,-0.009,-0.013,0.007,0,,,24345,uncommitted flow on 1d73476 with scan stitched and gates split; detailed route stopped with DRT-0255 on the pins of ways 1 and 5; hold at FF
bank-05,lsf_bank,groute,0.005,0.000,0.007,0,,3740.7,24442,ways 1 2 5 6 moved one site onto M3 tracks; detailed route stopped with DRT-0255 again
bank-06,lsf_bank,groute,-0.001,-0.001,0.008,0,,3739.6,24382,ways 1 2 5 6 moved five sites so only M3 tracks cross their pins; hold at FF
bank-06,lsf_bank,routed,,,,0,97,3739.6,24382,detailed route cut at 10 passes by a wrapper; markers stayed near 90 from pass 17 on in the full run
bank-06,lsf_bank,final,0.021,0.000,-0.003,0,97,3739.6,24382,fill and extraction; SS setup and FF hold in the flow
bank-06,lsf_bank,signoff,0.021,0.000,-0.001,0,153,3739.6,24382,signoff FAIL; 109 open nets at way pins; drc clean; IR 0.41%
top-06,larawago_sf,placed,-0.131,-9.324,-0.010,58744,,,50559,placement density 0.35 on ad1d7c8; overflow after 2 global-route iterations with M8 at zero capacity; not kept
top-07,larawago_sf,gplace,-0.238,,,,,,,spine held to 35% density by a partial blockage; detailed placement failed with DPL-0036; not kept
top-08,larawago_sf,clock,-0.224,,,,,,49668,routed bank views at 655db67; stitched WNS; stock tree before repair: insertion 508 to 798 ps and skew 290 ps at SS
top-08,larawago_sf,placed,,,,152418,,,48568,global route of the top-08 placement with 8 threads and 2 rip-up iterations; congestion by gcell in larawago_sf_congestion.rst
top-09,larawago_sf,gplace,-0.253,-233.199,,,,,49567,spine fences for the spine registers; detailed placement failed (DPL-0036) on 1124 cells; WNS before legalization; not kept
top-10,larawago_sf,clock,,,,,,,,planned trunk on the top-08 stitched database with no tree under the top root (CTS-0105); insertion 381 to 1457 ps and skew 1076 ps at SS before repair; hold repair stopped at 12847 buffers (RSZ-0060)
top-11,larawago_sf,gplace,-0.184,-56.474,,,,,,fences with every other cell placed around them first; detailed placement failed (DPL-0036) on 938 cells mostly repair buffers; WNS before legalization; not kept
top-12,larawago_sf,clock,,,,,,,,trunk with AO21x2 SLVT mux and 149 um steps and a BUFx24 root for the top's tree; bank pins at 565 ps; insertion 586.6 to 941.3 ps and skew 354.8 ps at SS before repair; repair not run
top-13,larawago_sf,placed,-0.014,-0.114,-0.009,132445,,7641.7,46045,signal wire estimate on M7 (one net buffered by repair instead of 502); overflow after 2 global-route iterations; stages run by hand from the scan database; drc not run
top-14,larawago_sf,gplace,-0.009,-54.920,,,,,,fences of top-11 with the M7 wire estimate; gplace -0.055 ns; WNS before legalization; detailed placement failed on 506 then 107 cells with a 60 um window; not kept
bank-07,lsf_bank,groute,-0.006,-0.009,0.015,0,,3960.9,27367,ways mirrored in y onto M4 tracks; fakeram LEF copies with obstructions set back; enable trees rebuilt by place; hold margin 18 ps; hold at FF
bank-07,lsf_bank,routed,,,,0,0,3960.9,27367,detailed route clean at the flow's 64-pass setting; markers by pass 6953 761 518 2 0
bank-07,lsf_bank,final,0.000,0.000,0.014,0,0,3960.9,27367,fill and extraction with SPEF read per corner; SS setup +0.4 ps and FF hold in the flow
bank-07,lsf_bank,signoff,0.000,0.000,0.014,0,0,3960.9,27367,signoff FAIL; electrical 66 pins over 0.32 ns on one 129-load net; routing lvs parasitics structure gatesim mutants pass; IR 0.33%
bank-08,lsf_bank,groute,-0.002,-0.005,0.015,0,,3976.1,27559,bank-07 with a fanout limit of 32 for repair at the clock stage; hold at FF
bank-08,lsf_bank,routed,,,,0,0,3976.1,27559,detailed route clean; markers by pass 6938 834 462 11 0
bank-08,lsf_bank,final,-0.007,-0.029,0.013,0,0,3976.1,27559,fill and extraction with SPEF read per corner; SS setup and FF hold in the flow
bank-08,lsf_bank,signoff,-0.007,-0.029,0.013,0,0,3976.1,27559,signoff FAIL; setup -6.95 ps at SS on 10 endpoints; electrical 34 pins over 0.32 ns at SS; IR 0.33%
bank-09,lsf_bank,groute,-0.006,-0.006,0.015,0,,3966.5,27391,stitched database of bank-08; no fanout limit; slew repaired 20% under the limits on global-route parasitics; setup margin 10 ps
bank-09,lsf_bank,routed,,,,0,0,3966.5,27391,detailed route clean; markers by pass 6924 903 507 12 0
bank-09,lsf_bank,final,0.024,0.000,0.011,0,0,3966.5,27391,fill and extraction as stage filled; final stage swaps 16 cells one threshold faster on the paths under 5 ps (SS -1.4 ps before; a first version swapped 13)
bank-09,lsf_bank,signoff,0.024,0.000,0.011,0,0,3966.5,27391,SIGNOFF PASS with --record after the 16-swap ECO of 2e5af51 (first pass with 13 swaps also PASS); setup SS +23.9 ps; hold FF +10.8 ps; IR 0.32%; 26.7 mW
top-15,larawago_sf,placed,-0.021,-0.091,-0.007,48055,,7686.2,46822,flow of e50b4c7 by hand; spine registers fixed at their bank pins and the spine blocked for global placement; overflow after 2 iterations (49679 after 20)
top-16,larawago_sf,placed,-0.030,-0.200,-0.009,54258,,,,top-15 with placement density 0.40; higher demand; not kept
top-17,larawago_sf,gplace,-22.273,-92149.181,,,,,,top-15 with the edge columns beside the banks also blocked; global placement did not converge (GPL-1010); not kept
top-15,larawago_sf,clock,-0.153,-38.460,-0.143,,,9582.6,68338,one tree per bank row and north channel; gate copies within 40 um; insertion 419.5 to 748.1 ps at SS before repair; hold repair stopped at 3444 buffers
top-18,larawago_sf,placed,-0.000,-0.000,-0.010,56659,,7651.2,46390,top-15 with placement density 0.70; timing met at placement but more overflow; the east edge column beside row 1 still holds 3864 cells; not kept
top-19,larawago_sf,placed,-0.021,-0.057,-0.008,48466,,7095.9,43021,make top-place at 7c83c54 with the bank-09 views; four response credits a bank; overflow after 2 iterations unchanged; east column beside row 1 holds 4170 cells
top-20,larawago_sf,placed,-0.012,-0.031,,52378,,7063.7,42806,probe: bank abstract copy with its signal pins gathered near its two east corners; make top-place at 003696c in a scratch checkout; overflow did not fall; not kept
top-21,larawago_sf,placed,0.004,0.000,-0.004,52352,,,43694,banks at the die's west and east edges (die 286.308 um wide); bank-09 views; GRT probe with M6 open over the banks on the same placement gave 873; by hand at 7dddf04 plus the floorplan change
bank-10,lsf_bank,signed off,0.018,0.000,0.011,0,0,4000.2,27490,signals on M2 to M5 and M6 open in the abstract; gate copies within 30 um; by hand from the stitched database of bank-08 at 5df57ea; SIGNOFF PASS recorded
top-22,larawago_sf,placed,0.007,0.000,,768,,,43698,make top-place at 8285b7f with the first bank-10 views (M6 open); overflow after 2 iterations
top-23,larawago_sf,clock,-0.161,-0.493,0.008,,,7922.9,50146,clock trees per channel half on the top-22 placement (bank-10 views); the only failing path was rst_n to the reset synchronizer (constraint fault); groute started by hand and stopped for top-24
top-24,larawago_sf,groute,-0.984,-441.357,,0,,,50149,make top-route at 0654a26; clock stage setup +0.002 ns hold +0.008 ns; global route 0 overflow after 19 iterations; GRT parasitics -984 ps (M7 estimate at placement); repair stopped on GRT-0228 in the incremental route
top-25,larawago_sf,clock,-0.136,-7.781,-0.043,,,,53659,make top-groute at 2949b71 with the M5 estimate; placed -0.062 ns with 44864 cells; clock stage insertion 384.9 to 669.1 ps at SS (banks' mean 626.5 ps against 543.5 in top-24; two H nets buffered by the clock-net repair); stopped during its global route
top-26,larawago_sf,clock,-0.120,-11.359,-0.049,,,,53505,make top-groute at 367cd23: top-25 with the clock-net repair limited to 300 um; no wire buffered; insertion 391.9 to 680.0 ps at SS and banks' mean arrival 635.8 ps (limit reverted in 96bcd4a); global route stopped after 100 minutes without a result (top-24: zero overflow in 24 minutes)
top-27,larawago_sf,groute,-0.534,-111.363,-0.072,0,,8150.3,51470,by hand from the top-24 clock database (flow of fc68c8b); resistance-aware global route 0 overflow in 35 min and -54 ps; repair to -21 ps setup and +10 ps hold; the incremental routes after legalization ran without the option and left -534 ps (stage fixed); route stage stopped
top-27b,larawago_sf,groute,-0.016,-0.283,0.007,0,,8150.3,51470,by hand: the repaired database of top-27 routed globally afresh with -resistance_aware (84 min with other runs beside it); clock insertion 348.4 to 622.7 ps at SS; detailed route started
top-28,larawago_sf,groute,-0.017,-0.098,-0.001,0,,,51448,by hand: the mended global route stage of 925a3aa on the top-24 clock database; zero overflow in 37 min; repair to -18.6 ps then -17 ps after legalization; 216 hold buffers; clock insertion 360.0 to 641.0 ps at SS
top-27b,larawago_sf,route (stopped),,,,0,4900,,51470,by hand: detailed route of the top-27b global route; 26281 router markers after iteration 0 and 4900 after iteration 1 (29 min each at 8 threads); stopped at the session end in iteration 2; no routed database saved
bank-11,lsf_bank,signoff,0.021,0.000,0.012,0,0,4019.6,27555,make bank-gds bank-views at ce1b5b4 from synthesis at NUM_CORES=4 in 45 min; SIGNOFF PASS not recorded (the top still uses bank-10); IR 0.51%; sign-off skew 50.3 ps
top-28,larawago_sf,routed,,,,0,0,,51448,by hand from the top-28 global route (flow of c937b03); detailed route 85 min at 8 threads in 44 passes; 24863 markers after the first pass
top-28,larawago_sf,filled,-0.204,-22.622,-0.027,0,0,,51448,fill and extraction; extracted setup 187 ps worse than the global route's estimate (long M6 and M7 nets up to 1.8 times the kit's capacitance)
top-28,larawago_sf,eco (failed),,,,,,,51777,329 hold buffers to +5 ps; detailed route of the ECO stopped in its third pass with DRT-1231; nothing saved
top-28,larawago_sf,final,-0.096,-1.597,-0.027,0,0,8147.2,51448,final on the filled database; 1164 threshold swaps; GDS; the first GDS drew the east banks over the west ones (stream fixed in 9c19225)
top-28,larawago_sf,signoff,-0.096,-1.534,-0.027,0,45963,8147.2,51448,SIGNOFF FAIL recorded: rtl; ir (VDD 3.90% VSS 4.55%); drc (V6 grid vias); slack; clocks (port skew 77.8 ps); electrical (SE slew); LVS clean with the fixed GDS
bank-12,lsf_bank,signoff,0.014,0.000,0.012,0,0,,27219,make bank-gds bank-views at 0c4f68d (synth -nordff); SIGNOFF FAIL on electrical only (7 pins at SS up to 0.3226 ns against 0.32; 40 at FF); not recorded
t29,larawago_sf,groute (stopped),,,,,,,51628,make top-groute at d88bca5 with the layer RC from top-28 and the bank-11 views; placed -0.040 ns; clock stage -0.067 ns and insertion 375.1 to 659.2 ps at SS; global route stopped after 47 of 50 rip-up iterations in 155 min without zero overflow
bank-13,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make bank-gds bank-views at 61e172c (slew margin 35% and eco slew repair); SIGNOFF PASS recorded at ddb4480 (27 passed); eco changed nothing
bank-14,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make bank-gds bank-views at cc97cb6 after the stage changes since 61e172c; final netlist and views byte for byte those of bank-13; SIGNOFF PASS (29 passed) on a run without --record
t30,larawago_sf,clock (stopped),,,,,,,,make top-groute at 2c89cd8 with bank-10 views; clock stage left channels 3 and 4 late by 19 to 27 ps behind one group buffer for five roots; stopped
t31,larawago_sf,groute (stopped),-0.037,,,,,,,make top-groute at ac54f04 with bank-10 views; new grid and trunk; clock stage balanced every group; global route with a region adjustment at the spine crawled (18 iterations in 33 min) and was stopped
t32,larawago_sf,groute (stopped),,,,,,,,make top-groute at 88f8a03 with bank-13 views; as t31; 20 iterations in 54 min; stopped
t33,larawago_sf,groute (stopped),,,,,,,,make top-groute at 2e0f406 with bank-13 views; trunk rule given only before detailed routing; 31 iterations in 75 min with the region adjustment; stopped
t34,larawago_sf,groute (failed),,,,5669,,,,groute by hand at 9694c0f on t33's clock database; 25 iterations; the region adjustment had underflowed zero-capacity edges (GRT-0113) and M2 to M6 showed a hundred times their resources
t35,larawago_sf,groute (stopped),-0.124,-3.761,-0.049,0,,,,groute by hand on t33's clock database (bank-13 views) at 7e66426 then d84381e; zero overflow after 23 iterations in about 38 min each time; before repair SS -124 ps and FF hold -49 ps; stopped first on dummy load buffers; then with signal 8 at the balance's first insertion; at e79bde1 hung in that insertion and was stopped; a fourth attempt at 39c4e75 balanced every group (SS -131 ps; FF hold -42 ps after the balance) and then stopped in repair with EST-0104
t36,larawago_sf,groute (stopped),-0.847,-469.632,-0.234,4,,,,make top-final at fa9392b with bank-13 views and the leaf balance in the clock stage (111 delay buffers; top registers 505 to 552 ps on the placement estimate); global route 4 overflow after 25 iterations; banks 646 ps and groups 607 to 905 ps on its parasitics; stopped in the balance
t36b,larawago_sf,groute (stopped),-0.743,-230.791,-0.131,3,,,,make top-final at 05eaf32 (leaf balance out again) with bank-13 views; clock stage as t36 without the leaf balance; global route 3 overflow after 25 iterations and 1452491 um of wire; banks 718.8 ps and groups 662 to 805 ps on its parasitics; stopped in the balance
t37,larawago_sf,eco (stopped in its second route attempt),-0.221,-103.868,-0.008,0,0,,,by hand from t33's clock database (bank-13 views) through the current flow's stages at b277654 (eco at 266682a); global route as t35; balance to 591.9 ps; SS -130 ps and FF hold -8 ps after the global route's repair; detailed route 46 min and 0 markers; extracted at eco start SS -221 ps (TNS -103.9 ns) and FF hold -8 ps; 409 slew misses to 152; eco reroute stopped on DRT-1231 with a retry that found no instance (escaped name); eco started again with the fix; the retry then took up 431 nets near the pin
t38,larawago_sf,groute (stopped in the balance),-0.125,-3.388,-0.061,0,,,,make top-final at d46f532 (global route stop 50) with bank-14 views; global route 0 overflow after 22 iterations in 38 min (1329515 um); before repair SS -125 ps and FF hold -61 ps; banks 551.5 ps and channel groups up to 586.6 ps; stopped in the balance (banks delayed to 609.1 ps)
t37,larawago_sf,eco,-0.221,-103.868,-0.008,0,168,,,eco stage again from filled.odb at 266682a (61 min); slew 409 to 152 misses (the rest on the constant nets of scan_en and test_mode); DRT-1231 on the same pin and 431 nets near it taken up; the second route stopped improving at 168 markers from its sixth pass to its 64th
t37,larawago_sf,final,-0.133,-7.113,0.002,0,168,8413.5,53990,1586 threshold swaps in 12 passes (-213.6 to -133.1 ps after three) and SLVT 16.5%; worst path bank 6 scan_out[1] to the south pin scan_out[25]; FF hold +2 ps; GDS streamed with the bank-13 GDS
t39,larawago_sf,clock,0.001,0.000,0.008,,,,51362,make top-views top-gds at 865177a with bank-14 views: scan pins of rows 1 to 3 on the west edge; 113 leaf delay buffers and the group balance within 16 ps of the banks; the scan_en and test_mode nets repaired with their case analysis lifted (259 buffers in 115 nets on the placement estimate); SDC read on the placement estimate once the tree stands
t39,larawago_sf,groute,-0.070,-0.485,0.009,0,,,52157,0 overflow after 28 iterations (1318486 um; 52 min); before repair SS -94 ps and FF hold -6 ps (t38 -125 and -61 ps); banks delayed once and every group within 16 ps of 602.8 ps; setup repair to -40.6 ps and 2 hold buffers; stage 2 h
t39,larawago_sf,routed,,,,0,0,,,detailed route 45 min at 8 threads (peak 27 GB) in 30 passes with no marker; 23959 markers after the first pass; 1179063 um of wire
t39,larawago_sf,filled,-0.034,-0.200,-0.006,0,0,,,430080 fill cells and extraction; extracted SS -34 ps (TNS -0.20 ns) and FF hold -6.2 ps at the start of the eco stage (t37: -221 ps and -8.3 ps); 239 slew and capacitance misses (59 after repair)
t39,larawago_sf,eco,-0.034,-0.200,-0.006,0,253,,,eco stage of 865177a (55 min): slew 239 to 59 misses and hold repair; DRT-1231 at an SE pin of a response queue register and 164 nets near it taken up; the second route stopped improving at 253 markers (148 of them V6 cut spacing) from its ninth pass to its 64th; the marker reroute of 5d7e796 is not in this run
t39,larawago_sf,final,0.000,0.000,0.004,0,253,8299.9,52318,111 threshold swaps in 3 passes (-36.0 ps to +0.1 ps) and SLVT 15.5%; SS setup met with no negative slack and FF hold +4 ps; GDS streamed by hand with the bank-14 GDS after make top-gds was stopped (it had begun to rebuild the bank)
t39,larawago_sf,signoff,-0.001,-0.001,0.001,0,0,8299.9,52318,SIGNOFF FAIL not recorded (configuration and bench of fd88ba0): 23 passed; setup -0.8 ps at one endpoint; port skew 25.9 ps; 105 slew misses on the test control nets; 26 spacing markers beside the trunk; 56 compare points on random simulation; levels failed on the bank-14 GDS and passed with the bank-13 GDS (242.2 mW and IR 1.753%)
bank-15,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make bank-gds bank-views at bb39947 (NUM_CORES=4) after the eco stage's slew and setup steps; netlist and views byte for byte those of bank-14; SIGNOFF PASS recorded (28 passed) at 0b52a05 with the bench of 0b52a05
t40,larawago_sf,clock,-0.012,,0.009,,,,,make top-views top-groute at 0b52a05 with bank-15 views (third start); control trees bounded at 80 um (62 buffers in 33 nets) after the lifted-case repair (273 buffers in 111 nets)
t40,larawago_sf,groute (stopped),-0.041,,-0.022,0,,,,0 overflow after 28 iterations (1325408 um; 48 min); balance left channel3_west and channel4_east 46 and 50 ps and spine3 20 ps after the banks; before repair SS -118 ps and FF hold -22 ps; setup repair to -40.6 ps on 50 endpoints; hold repair of 2111 endpoints stopped after 25 min at landing; no database saved
bank-16,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make bank-gds bank-views at d744b23 (NUM_CORES=4) after the stage library's eco refactor; netlist and layout byte for byte those of bank-15 and its views the same but for max_transition 100 ps on the 124 data input pins; SIGNOFF PASS recorded (28 passed) at d744b23 with figures equal to bank-15's
t41,larawago_sf,clock,-0.009,-0.151,0.008,,,,,make top-views top-gds at d744b23 with bank-16 views; balance reads every group before editing (0843c60): 4 steps of 19 to 21 ps a buffer; 57 control-tree buffers; SS insertion up to 590.0 ps on the placement estimate
t41,larawago_sf,groute,-0.041,-0.803,0.002,0,,,,0 overflow (1325238 um; 63 min); balance 1 step and every group within 11 ps of the banks; before repair SS -77 ps and FF hold -13 ps; slew repair 514 buffers in 292 nets (about 60 min); setup repair -85.4 to -34.9 ps on 16 endpoints; hold repair of 858 endpoints kept 2 buffers in about 2 h (FF +6.9 ps against an 18 ps margin); utilization 91.6%
t41,larawago_sf,route (stopped),,,,,4394,,,detailed route from the global route stage of t41; 23978 violations after the first pass and 4394 after the second; stopped at 09:10 in the third pass for the landing; no database saved
bank-17,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make bank-gds bank-views from a clean build folder (NUM_CORES=4) with the bank inputs of 74c3008; the groute stage's process ended with an error after saving its database since the stage library was edited under it and the later stages ran with the earlier library whose bank path is unchanged; SIGNOFF PASS recorded (28 passed) at 74c3008 with figures equal to bank-16's
t42,larawago_sf,placed,-0.226,,,,,,56154,make top-views top-final at 6a89acf with bank-17 views (third start; the starts at 74c3008 and f0bc659 were stopped in their clock stage for the snoop tracker's paths of -192 and -134 ps on their stitched databases); global placement -0.056 ns; stitched -0.158 ns; utilization 91.9%
t42,larawago_sf,clock,-0.004,-0.030,0.009,,,,64523,setup repair -226.6 to +5.8 ps on 277 endpoints; 3665 hold buffers for FF -83.7 ps on 5523 endpoints; balance 3 steps of 21 to 23 ps on the four spine groups; SS insertion 314.7 to 583.7 ps on the placement estimate; utilization 92.4%
t42,larawago_sf,groute (failed),,,,349,,,,global route at 6a89acf stopped the stage after 50 rip-up iterations (3 h 53 min) with 349 overflowing edges over the 200 accepted (M6 193); 1698026 um of wire against t39's 1318486; most overflow at the banks' pin strips beside the spine
t43,larawago_sf,clock,-0.007,,0.008,,,,63606,make top-views top-final at 9c02657 with bank-17 views on 8 threads; synthesized 51912 cells; global placement -0.029 ns; placed -0.054 ns; stitched -0.073 ns; 3122 hold buffers; utilization 92.4%
t43,larawago_sf,groute (stopped),,,,,,,,global route from 23:58 had not converged after 38 rip-up iterations and was stopped at 02:02; a 3-iteration probe read 771 overflowing edges and 1420899 um against 425 and 1257458 um on t41r
t41r,larawago_sf,clock,-0.009,,0.008,,,,51810,probe run: make top-views top-clock at d744b23 on 6 threads in its own build folder; 40540 cells synthesized; 2155 hold buffers; a 3-iteration global route read 425 overflowing edges
tA,larawago_sf,clock,0.001,,0.007,,,,59831,probe run and first part of t44: make TOP_CORES=4 top-views top-clock at dc6bb1c in its own build folder; 47602 cells synthesized; global placement -0.193 ns; placed +0.009 ns; stitched -0.038 ns; 2745 hold buffers; utilization 92.2%; a 3-iteration global route read 326 overflowing edges
t44,larawago_sf,groute,0.004,,-0.006,0,,,60169,make TOP_CORES=4 top-views top-final at 1db3913 from tA's clock database; 0 overflow after 25 rip-up iterations (1444250 um; about an hour); banks delayed one buffer for ten late channel groups; slew repair 297 buffers in 193 nets (about 70 min); legalization moved cells up to 65.6 um; setup repair -180 ps to +5.3 ps on 622 endpoints; FF hold -5.7 ps left to the eco stage; utilization 92.2%; saved at 04:50
t44,larawago_sf,routed,,,,0,0,,,detailed route from t44's global route on 4 threads: 27263 markers after the first pass and none after the 32nd (2 h 07 min; peak 25.2 GB); 1309127 um of wire
t44,larawago_sf,filled,-0.124,,-0.014,,0,,,391392 filler cells and extraction; SS -124 ps and FF hold -13.6 ps and 340 slew and capacitance misses at the start of the eco stage
t44,larawago_sf,eco (stopped),0.010,,,,4329,,,slew repair 261 buffers (9 misses left); setup repair to +10.5 ps; 304 hold buffers; 665 cells new or resized and 1364 nets rerouted; DRT-1231 on a snoop-response queue SE pin; the second route stalled at 4329 markers (M7 shorts 1748 and M6 782); stopped at the landing with no eco database
t45a,larawago_sf,clock,-0.002,,0.008,,,,60721,make top-views top-final at f0c9671 on 8 threads (second start); placed -639 ps and stitched -408 ps on the tracker's east-edge path; stopped in its global route since the RTL moved on
t45,larawago_sf,clock,-0.005,,0.008,,,,60906,make top-views top-final at c85404d on 8 threads (third start); 49519 cells synthesized; placed -14 ps; stitched -36 ps; 2231 hold buffers; utilization 92.1%
t45,larawago_sf,groute (stopped),,,,,,,,global route from 08:15 had not converged after 34 rip-up iterations and was stopped at 10:33; a 3-iteration probe read 697 overflow (1417376 um) against 326 on tA and 771 on t43
t46,larawago_sf,clock,-0.002,-0.007,-0.001,,,,62071,make TOP_CORES=8 top-views top-final at 911e50b (candidate count to 15); 50441 cells synthesized; global placement +34 ps; placed +22 ps; stitched -38 ps; 179 hold buffers (FF -1.5 ps against the 10 ps margin); utilization 92.2%; a 3-iteration probe read 685 overflow (530 with M6 and M7 adjusted 0.10)
t46,larawago_sf,groute (failed),,,,644,,,,global route from 15:58 stopped the stage after 50 rip-up iterations (3 h 17 min) with 644 overflow over the 200 accepted (M6 275 and M4 167 and M2 133); 1569493 um; no database saved
t44p,larawago_sf,eco (probe),0.010,,,,5424,,,probe on t44's filled database at d138609 with 10 threads: same repairs; one incremental pass left 5424 markers; all 62587 signal and clock nets rerouted on the eco guides: 33597 after the first pass and 5424 to 5635 from the fourth to the 64th; stopped; fallback reverted in ec19f55
t46p,larawago_sf,groute (probe),,,,396,,,,probe on t46's clock database with the M6 and M7 global route adjustment at 0.10 on 3 threads: 396 overflow after 50 rip-up iterations (M6 190 and M4 112 and M2 84); 1600970 um; 4 h 6 min; not accepted by the stage
bank-18,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make NUM_CORES=4 bank-gds bank-views from an empty build folder at 18e9eca (40 min); SIGNOFF PASS recorded (28 passed) at 18e9eca with the timing and routing figures of bank-17 and 27.12 mW
t47P,larawago_sf,placed (probe),0.021,,,864,,,,probe at 18e9eca on the bank-18 clock-stage abstract with 8 threads; 50441 cells synthesized; gplace +44 ps with 5497 placer buffers kept; 3-iteration global route 1076 on gplace and 864 on placed (M6 409 and M4 197); 660 placer buffers in the spine beside row 1
t47Q,larawago_sf,placed (probe),0.005,,,1004,,,,as t47P with the bank's request and response pins at the north end of its edge and its snoop pins at the south end (bank laid out in its own folder to its eco stage); 979 on gplace and 1004 on placed; pins put back
t47P2,larawago_sf,placed (probe),-0.099,,,5953,,,,as t47P with -keep_resize_below_overflow 0; gplace -3.373 ns; the place stage inserted 5656 buffers in 2766 nets for 2765 slew misses (695 in the spine beside row 1); 844 on gplace and 5953 on placed (M6 4579); dropped
t47P3,larawago_sf,place (failed),,,,,,,,as t47P with the spine beside the rows blocked and its registers fixed through the place stage's repair and legalization; 1993 cells failed the default window; the 70 um window moved cells up to 73.9 um (HPWL +8%) and left 264 overlaps; stage failed DPL-0033; no route probe
bank-19,lsf_bank,final,0.012,0.000,0.011,0,0,3998.6,27266,make NUM_CORES=4 bank-gds bank-views from an empty build folder at 8ef3c13 on a new machine (40 min); figures of bank-18
t48base,larawago_sf,placed (probe),0.021,,,572,,,,probe at 8ef3c13 on bank-19's clock-stage abstract with 8 threads; gplace diverged after its second repair at overflow 0.19 and went back to 0.217; 2668 cells over the banks at the end of gplace; 3-iteration global route 572 on placed (M6 210 and M4 119)
t48G1,larawago_sf,placed (probe),-0.058,,,382,,,,as t48base with the second timing-driven repair at overflow 0.40 on 3 threads; gplace -0.401 ns reached 0.10; 458 cells over the banks; place stage 665 buffers; 382 on placed (M6 144); kept in eac03b4
t48G3,larawago_sf,placed (probe),-0.033,,,742,,,,as t48base with one timing-driven repair only at 0.64 on 3 threads; gplace -0.462 ns reached 0.10; place stage 1861 buffers; 742 on placed (M6 326); dropped
t48G1a,larawago_sf,placed (probe),-0.058,,,181,,,,t48G1's placed database routed with the M6 and M7 adjustment at 0.10 on 8 threads; 181 (M4 65 and M6 54 and M7 0); kept in df58273
bank-20,lsf_bank,final,0.012,0.000,0.011,0,0,3998.6,27266,make NUM_CORES=4 bank-gds bank-views at df58273 (rerun from its floorplan stage since flow/lib changed); views byte for byte those of bank-19
bank-21,lsf_bank,signoff,0.012,0.000,0.011,0,0,3998.6,27266,make NUM_CORES=4 bank-gds bank-views from an empty build folder at 8a6ab8b on a new machine (40 min); SIGNOFF PASS recorded at 8a2a0bb (28 passed) with the recorded figures unchanged (27.123 mW)
t49base,larawago_sf,placed (probe),-0.058,,,175,,,,t48G1's placement rebuilt at 8a6ab8b on bank-21's clock-stage abstract with 8 threads; 3-iteration global route 175 (M6 88 and M4 34) in the columns of the M7 strap pairs
t49split,larawago_sf,placed (probe),-0.058,,,63,,,,t49base's placement with every M7 strap pair 0.6 um apart; 63 (M6 43 and M4 17); solved drop 11.60 mV against 10.30 mV (VDD at 1.25 times virus power)
t49ties,larawago_sf,placed (probe),-0.058,,,70,,,,t49base's placement with each rail tied at alternate straps; 70; solved drop 18.30 mV (VDD) at rail ends; dropped
t49split2,larawago_sf,placed (probe),-0.058,,,90,,,,t49base's placement with the centre-line pairs at 0.072 um and the rest 0.6 um apart (kept in 4c24244); 90 (M4 50 and M6 37); grid solve 10.00 mV as before
t49,larawago_sf,clock,-0.010,-0.055,0.003,189,,,63834,make TOP_CORES=8 BANK_VIEWS_DIR=... top-views top-final at 4c24244 with bank-21 views; gplace -0.458 ns; placed -0.099 ns; utilization 92.5%; 3-iteration probes 146 on placed and 189 on clock (t48: 331 and 438)
t49,larawago_sf,groute,,,,0,,,,0 overflow after 21 rip-up iterations (43 min; 1545413 um); before repair SS -94 ps (TNS -16.9 ns) and FF hold -7 ps; banks delayed one buffer for channel1_east
t49,larawago_sf,groute,-0.031,-0.048,-0.008,0,,,64165,stage saved after about 1 h 50 min; balance delayed the banks at the clock stage and again here (mean 622.0 ps against the 595 ps cap); slew repair 289 buffers in 194 nets; setup -126 to -31 ps on 1075 endpoints; FF hold -8.1 ps left to the eco stage
t50,larawago_sf,clock,-0.002,,0.003,,,,63977,t49's stitched database through make TOP_CORES=8 top-final at b5fe33f (balance within the insertion cap); banks not delayed for channel1_east
t49,larawago_sf,routed,,,,0,0,,,detailed route on 8 threads: 30858 markers after the first pass and none after the 13th (58 min; peak 29.2 GB); 1413173 um of wire
t49,larawago_sf,filled,-0.176,,-0.009,,0,,,375661 filler cells and extraction; SS -176 ps and FF hold -8.7 ps and 908 slew and capacitance misses at the start of the eco stage
t50,larawago_sf,groute,-0.026,-0.409,-0.013,0,,,64421,0 overflow (51 min; 1544019 um); banks at 551.7 ps and not delayed; nine groups up to 41.5 ps late with no delay buffer left; slew repair 403 buffers in 287 nets; stopped before its detailed route
t49,larawago_sf,eco,,,,,0,,,eco stage: slew repair 601 buffers in 661 nets; setup repair to -50.1 ps; 42 hold buffers; 938 cells new or resized; incremental global route of 1964 nets ended with congestion (GRT-0115); their route 32031 markers after the first pass and none after 30 min; two gap rounds beside the trunk (110 nets); saved at 12:48
t49,larawago_sf,final,-0.854,-372.732,0.000,,0,,64809,threshold swaps from -1205.9 ps to -854.0 ps (860 swaps; SLVT 14.1%); FF setup -562 ps; clock at SS 477.7 to 598.5 ps with 120.8 ps skew; worst path through a 160 fF repair buffer net after the eco route
t49,larawago_sf,signoff (partial),-0.854,-372.3,-0.002,,,,,signoff run --only power and ir and then slack and electrical and routing and drc and lvs at 5c3dd9e and 4f4da0a (not recorded): power 248.49 mW; IR VDD 1.94% against 1.8% and VSS 1.66%; setup SS -854 ps on 1152 endpoints; 699 slew misses; DRC and LVS clean; routing clean but for a stale pending row; check-ir-scaled VDD 2.425% and VSS 2.079%; check-clock-figures 611.2 ps against 595 ps
