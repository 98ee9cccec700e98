run,record,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,cells,cell area um2,SLVT %,result
synth-1,synthesis-first.rst,synthesis,,,,,,43151,5498,,first complete RTL at LANES = 2
floorplan-1,floorplan-size.rst,floorplan,,,,,,,6040,,core 111.186 x 177.930 um sized with scan twins
ci-1,ci-place-checks.rst,global placement,,,,,,,,,check_place failed in both modes (supplies and reset inputs in func and 4717 endpoints in shift)
place-1,,detailed placement with repair,+31.1,0,-0.01,,,41702,5942,16.2,first placement with SDF* barred
place-2,scan-flop-sizing.rst,detailed placement with repair,+37.0,0,+0.17,,,41462,5911,15.8,current RTL with SDF* barred
place-3,scan-flop-sizing.rst,detailed placement with repair,+12.6,0,+0.08,,,41421,5909,15.8,SDFL* barred so repair sizes SDFH (33 resized)
place-4,scan-flop-sizing.rst,detailed placement with repair,+12.6,0,+0.08,,,41441,5909,15.5,same settings again and reverted afterwards
place-5,placement.rst,detailed placement with repair,+32.5,0,+0.02,,,41453,5908,15.5,SDF* barred again and all placement checks pass
cts-1,clock-tree.rst,clock tree (figures before repair),-158.2,-995.0,-44.2,,,,,,hold repair stopped after 6375 buffers at -25.7 ps; gated branches 30 ps early
cts-2,clock-tree.rst,clock tree with repair,+8.9,0,+9.0,,,47647,6537,17.6,gated branches balanced (35 buffers); clock checks pass at SS and FF
route-1,routing-macro-pins.rst,global routing; detailed routing stopped,+0.7,0,+10.0,0,,47780,6547,17.6,DRT-0255 on pins of u_density and u_shot0 half an M4 track off
route-2,routing-macro-pins.rst,detailed routing (stopped by hand),+0.1,0,+10.0,0,1294,47792,6543,17.4,macros on M4 tracks; no DRT-0255; 1294 markers after the second iteration
full-1,signoff-full.rst,GDS and sign-off,+10.7,0,+1.6,0,0,48024,6560,17.2,SIGNOFF FAIL: ir 3.62%; clock pin slew 62.2 ps at TT; 28 pins over 320 ps slew on one net; no record row
full-1-record,signoff-full.rst,sign-off with --record,+10.7,0,+1.6,0,0,48024,6560,17.2,SIGNOFF OPEN: ir clocks electrical open in signoff/pending; runs/signoff.csv written
full-2,signoff-full.rst,GDS and sign-off,+6.2,0,+1.3,0,0,48045,6563,17.2,SIGNOFF OPEN: ir 3.62%; clock pin slew 60.8 ps at TT; 12 pins at 330 ps slew at FF; views without derates
clones-1,clock-gate-clones.rst,detailed routing; sign-off clocks electrical slack only,+24.8,0,+2.8,0,0,,,,clock pin slew 17.8 ps at TT; signal slew 218.6 ps at FF; clock gate clones and max fanout 32
full-3,signoff-full.rst,ECO and GDS; sign-off run started,+24.6,0,+6.9,0,0,,,,make signoff from a clean checkout of 80beef0 stopped at the ECO (output-port path); ECO rerun at 022d217: 3 swaps; detailed route 0 violations
full-4,signoff-full.rst,GDS and sign-off with --record,+24.6,0,+4.5,0,0,46001,6439,18.9,SIGNOFF PASS with --record at 60c9f21; own checks 7 of 7; IR 1.76%; clock pin slew 19.6 ps at TT; boundary within 2.6 ps
eco1-dev,eco1-hold.rst,ECO detailed routing (stopped),+24.6,0,+8.5,0,,,,,ECO on full-4's database; one merged mode; all guides kept; 6 swaps and 2 buffers; detailed routing at the pace of a full route; stopped by hand
eco1-a,eco1-hold.rst,ECO detailed routing (DRT-1231),+24.6,0,+7.0,0,,,,,ECO at d2c0bfe on full-4's database; both modes; 3 swaps and 20 buffers; 813 nets guided; 1173 markers in the first iteration; DRT-1231 on u_lookup/last_key[44]/SE
eco1-b,eco1-hold.rst,ECO detailed routing (DRT-1231),+24.6,0,+7.0,0,,,,,ECO at 4a8e9fc; 369 short nets guided; 1175 markers in the first iteration; DRT-1231 on the same pin of the changed scan_en net
eco1-x,eco1-hold.rst,ECO detailed routing (DRT-1231),+24.6,0,+7.0,0,,,,,as eco1-b with the changed nets' wires kept; 1175 markers in the first iteration; DRT-1231 on the same pin
eco1-y,eco1-hold.rst,ECO detailed routing (DRT-1231),+24.6,0,+7.0,0,,,,,as eco1-b with fillers and decaps out for routing; 1175 markers in the first iteration; DRT-1231 on the same pin
eco1-z,eco1-hold.rst,detailed routing of 1.0's database (DRT-1231),,,,,,,,,full-4's database unchanged; fillers out; one untouched net guided; 1158 markers in the first iteration; DRT-1231 on the same pin
eco1-p,eco1-hold.rst,ECO detailed routing (stopped),+24.6,0,+7.4,0,,,,,ECO at 934aaa6; 3 swaps and 2 buffers on the port nets of scan_en and scan_in[5]; 131 nets guided; 1158 markers at 80% of the first iteration; stopped by hand
eco1-full,eco1-hold.rst,ECO to GDS and views,+24.2,0,+7.3,0,0,46003,6439,18.9,ECO at 9ce8251; 3 swaps and 2 port-net buffers; every signal wire routed again from guides; 0 markers; stopped in do-6_final.sdc on the missing 5_route.sdc; the rest of the recipe run by hand at d4bd8dd; figures from sign-off at 3f93163 (SIGNOFF PASS with --record)
release-11,eco1-hold.rst,sign-off of 1.0 and the ECO (make signoff; no stage rebuilt),+24.2,0,+7.3,0,0,46003,6439,18.9,make signoff at dc63841 from a clean clone on the built stages; 1.0 SIGNOFF PASS 30 passed and own checks 8 of 8; ECO SIGNOFF PASS 31 passed and own checks 8 of 8 (flat hold +6.6 ps inside a copy at FF); 69 min
eco1-make,rebuild.rst,ECO rebuilt by make to GDS; views and sign-off,+24.2,0,+7.3,0,0,46003,6439,18.9,make signoff at 4a9454f from a clean clone holding only 1.0's built stages; the ECO's whole recipe under make; 6_final.odb the same bytes as eco1-full's; 1.0 SIGNOFF PASS 29 passed and ECO SIGNOFF PASS 30 passed (lock N/A; record passing); own checks 8 of 8 each; 3 h 18 min; exit 0
fresh-1,rebuild.rst,1.0 and the ECO from nothing to GDS and sign-off,+24.2,0,+7.3,0,0,46003,6439,18.9,make signoff at 4a9454f from an empty build folder; 1.0 to GDS in 2 h 38 min; 6_final.odb the same bytes as the one signed off in release-11; SIGNOFF PASS 29 passed (lock N/A; record passing); own checks 8 of 8; the ECO's 6_final.odb the same bytes as eco1-full's; ECO SIGNOFF PASS 30 passed (record and goals passing) 5 h 46 min after the start; the ECO's own checks had not ended when recorded
compact-trial-a,compact-floorplan.rst,compact floorplan A to global route,-0.1,-0.1,+13.8,0,,,,,tag pair on the centre line above u_density and ref_* west of it; tag loop +78.8 ps at SS; usage 23.6%; chosen
compact-trial-b,compact-floorplan.rst,compact floorplan B to global route,+2.5,0,+8.7,0,,,,,tag pair a quarter up and east of u_density's channel and ref_* east of it; tag loop +23.5 ps at SS; usage 23.8%
compact-1,compact-full.rst,compact part from a clean clone to views; sign-off and own checks,+21.6,0,+9.9,0,0,46936,6498.7,18.1,make signoff-compact at b4136e6; 1 h 54 min; SIGNOFF PASS 29 passed with --record from a clone beside main (lock passing); own checks 7 of 8: chain registers 35.5 ps apart at SS and east chain +31.0 ps from the clk mean (limits 30); flat hold +10.4 ps at SS and +9.9 ps at FF inside a copy
compact-2,compact-full.rst,compact part from a clean clone to views; sign-off and own checks,+19.5,0,+8.2,0,0,47033,6505.9,18.2,make signoff-compact at 511a3d2 (east chain branch); 1 h 46 min; SIGNOFF PASS 29 passed with --record from a clone beside main (lock passing); own checks 7 of 8: chain registers 23.6 ps apart but the west chain +33.8 ps from the clk mean at SS (limit 30); flat hold +6.7 ps at SS and +8.7 ps at FF inside a copy
compact-3,compact-full.rst,compact part from a clean clone to views; sign-off and own checks,+6.1,0,+11.2,0,0,46974,6501.6,18.1,make signoff-compact at 0c35667 (chain sides aimed at the clk mean); 1 h 58 min; SIGNOFF PASS 29 passed with --record from a clone beside main (lock passing); own checks 8 of 8: chain registers 25.0 ps apart and the west chain +20.1 ps from the clk mean at SS; flat hold +11.2 ps at SS and FF inside a copy
rebuild-3,rebuild.rst,make signoff from an empty build folder: releases 1.0 and 1.1 with views; sign-off and own checks of both,+24.2,0,+7.3,0,0,46003,6439.2,18.9,at 012f7cb; 3 h 24 min; exit 0; both databases the same bytes as release-11 signed off (1.0 4cd1ad6cb0e0; 1.1 dc0068b31b42); SIGNOFF PASS 29 (1.0) and 30 (1.1) with record passing; own checks 8 of 8 each
fast-trial-1,fast-trials.rst,speed grade at global route,-3.4,-13.7,+13.6,0,,47418,6555.8,18.4,release 1.1's floorplan at 833 ps with the compact clock hook; synthesis at 833 ps gave release 1.0's netlist; the tree stage's database read -40.1 ps and -33.8 ps hold in a new session where its own session had reported +1.4 ps; ports -2.4 ps (ref_tvalid) and lane multiply -3.4 ps
fast-trial-2,fast-trials.rst,speed grade at global route,+0.7,0,+14.0,0,,47872,6603.0,18.2,trial 1 with repair on the built tree in a session of its own (flow/fast/cts_repair.tcl); every family met; the last fix's probe on trial 1's global route kept hold at FF at +12.6 ps through 108 swaps
fast-1,fast-full.rst,speed grade from a clean clone to views; sign-off and own checks,+3.3,0,+8.9,0,0,47872,6603.0,18.3,make signoff-fast at 92e4713 (brought to 60704af before the last fix); 2 h 5 min; sign-off failed on power until the workload ran at 833 ps; then SIGNOFF PASS 28 passed with --record; own checks 8 of 8; drop-in and floorplan checks passed; IR 1.887% (goal 1.9%)
