run,date,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
001,2026-12-20,5c6df8f (DECODER_WIDTH 32),global placement,-0.186,-0.711,-0.785,n/a,n/a,1299556,first full netlist; 39067 logic cells; ideal clocks; hold not repaired
002,2026-12-20,fee3aac + DECODER_WIDTH 16,global placement,-0.115,-0.365,-0.784,n/a,n/a,1266015,37137 logic cells; ideal clocks; hold not repaired
003,2026-12-20,4c95da4,global placement,-0.302,-1.016,-0.786,n/a,n/a,see record,CI run from a fresh clone; 37183 logic cells after the restart rules; ideal clocks; hold not repaired
004,2026-12-20,c96448e,scan,-0.141,-0.349,-0.673,n/a,n/a,see record,CI run from a fresh clone; scan flops swapped before sizing; core 1681.0 x 1682.1 um; die 2421 um; 16 chains stitched; placement figures with ideal clocks
010,2026-12-20,311e71c + flow changes (uncommitted),scan,-0.525,-0.749,-0.675,n/a,n/a,1366174,scan flops swapped before core sizing; 16 chains 405-416 flops; 20 lockup latches; figures from placement (ideal clocks); first stitching gave -3.579 at SCD after the tree
011,2026-12-20,311e71c + flow changes (uncommitted),cts,-0.474,-3.388,-5.189,n/a,n/a,1422146,all corners in one session; worst hold is the forwarded-clock artefact; one corner alone: slow setup -0.22 (bist_fail); fast output hold -0.34; scan mode +0.118/+0.052
012,2026-12-20,311e71c + flow changes (uncommitted),global route,n/a,n/a,n/a,2399,n/a,n/a,GRT-0116 after 50 iterations; 2241 of 2399 in gcells of no capacity (later traced to nets crossing replay bank 3)
013,2026-12-20,311e71c + flow changes (uncommitted),global route,-0.606,-2.4,-1.013,1883,n/a,1438456,10 iterations with -allow_congestion (1673 in gcells without capacity; 210 with tracks); WNS -5.288 before repair; hold is the transmit-register artefact; antenna repair did not end in 20 min and was stopped
014,2026-12-20,311e71c + flow changes (uncommitted),detailed route (probe),n/a,n/a,n/a,1883,1528,n/a,route.tcl on a global route without repair; 471 SRAM pins off the track grid (DRT-0418); stopped after 6 iterations; floorplan now aligns the banks; overflow unchanged at 1878 (replay bank 3 crossing)
015,2026-12-20,311e71c + flow changes (uncommitted),scan (aligned SRAMs),-0.665,-1.258,-0.674,n/a,n/a,n/a,floorplan moves the banks 0.14-0.62 um so every SRAM pin has a track; placement and scan reran; floorplan check passed with 16 chains; later stages not rerun
020,2026-12-20,16f242e (placement probe),global placement,-0.069,-0.464,-0.681,n/a,n/a,1371439,receive bank 1 back to back with replay bank 3; stopped at scan stitching when a drop probe found the top row of the east part without a rail (PSM-0069)
021,2026-12-21,16f242e + final stage by hand,GDS,-3.274,-175.6,-0.979,87,0,1461513,first pass to GDS; overflow 87 at the upper replay channel's mouth; router 0 violations after 13 iterations; timing on extracted parasitics one corner a session (fast hold -0.849); sign-off figures in runs/signoff.csv
022,2026-12-21,5e54493 (pass 2 build),global route,-5.060,n/a,-2.630,1347,n/a,n/a,pin-register fences at 35% density; 1261 overflow without capacity over replay banks 2 and 3 and 86 on tracks; WNS and hold before repair; stopped in repair
023a,2026-12-21,4d7acab + flow changes (uncommitted),global route,-7.110,-1239.2,-1.761,1952,n/a,1451296,replay pin-register fences and the replay consumer fence; 1686 overflow without capacity and 266 on tracks; before repair; stopped
023b,2026-12-21,4d7acab + flow changes (uncommitted),global route,-4.522,-2958.5,-3.310,1928,n/a,1446133,replay consumer fence alone; 1771 overflow without capacity and 157 on tracks; before repair; stopped
024,2026-12-21,554dd33,global route,-2.309,-734.5,-1.998,1025,n/a,1437815,column flush with the west edge; 896 overflow without capacity (450 in the west pad ring) and 129 on tracks; before repair; stopped in the two-corner hold repair after 70 min
025,2026-12-21,1aac1ce (column 50.4 um from the west edge),GDS,-1.661,-263.5,-0.301,4,0,1452349,west corridor; overflow 4 on tracks and none without capacity; router 0 violations; extracted timing slow setup and hold shown; fast hold -0.217; no ECO round
026,2026-12-21,554dd33 eco_repair.tcl on run 021's route,ECO probe,n/a,n/a,n/a,n/a,1,n/a,one functional round at the fast corner; hold repair on reduced extracted parasitics added 1101 cells; full reroute 14478 to 1 violation; stopped at iteration 60
027,2026-12-21,1039bb7,global route,-1.850,-254.2,-1.100,436,n/a,n/a,via resistance of the technology LEF; 600 um net split; closer TopMetal1 straps; 333 overflow without capacity and 103 on tracks; figures after global-route repair (slow); stopped as routing began
027b,2026-12-21,1039bb7 with run 025's straps (uncommitted),global route,-1.383,-244.5,-2.140,170,n/a,n/a,35 overflow without capacity and 135 on tracks; before repair; hold slow -1.18 and fast -2.14; stopped
027c,2026-12-21,1039bb7 without the 600 um split (uncommitted),global route,-1.454,-509.9,-1.930,144,n/a,n/a,29 overflow without capacity and 115 on tracks; before repair; hold slow +0.02 and fast -1.93; after repair setup -1.261 at a lockup latch's scan path; stopped
028,2026-12-21,f076f2d + 4dde0d9 (RTL 0a55062),GDS and whole sign-off,-1.350,-165.3,-0.294,85,0,928909,new machine from a clean build; 9 overflow without capacity and 76 on tracks; router left 3 Metal5 shorts of one net over replay bank 3; extracted slow setup and hold shown; fast hold -0.191; sign-off setup -1.70 and recovery -1.79 ns; DRC clean; LVS one short and one open; no ECO round
029,2026-12-21,8e256cb (run 028's clock tree),GDS and sign-off without DRC,-0.581,-10.8,-0.131,85,1,936775,global route with hold one corner a session (10 overflow without capacity and 75 on tracks); router 0 violations; two ECO rounds (fast hold; slow design setup hold) then one full route ending at 1 Metal5 short over replay bank 3; extracted slow setup and hold shown; fast hold -0.116; sign-off setup -0.92 ns; recovery met; scan hold -0.66 ns; antennas 3 nets; LVS one short and one open
030,2026-12-21,ec6984e + 2a00c22 (run 028's scan database),GDS and whole sign-off,-1.126,-115.3,-0.286,88,0,936031,"Metal5 blocked over the SRAMs; core_clk trunk buffers; 431 voted-copy buffers; 10 overflow without capacity and 78 on tracks; router 0 violations and 0 after the ECO route; ECO rounds func fast hold, scan slow and fast hold, bist slow slew, then func slow and a full route; extracted (nominal) slow setup and fast hold shown; sign-off setup -1.66 ns, hold -0.24 ns, clock slew 185 ps at one pin; DRC, LVS, antennas, parasitics pass"
031,2026-12-21,c58f735 (run 030's routed database),GDS; sign-off of slack clocks and electrical only,-0.527,-12.0,0.051,n/a,n/a,n/a,"ECO rounds bist slow slew, func fast hold, scan fast hold, func slow slew setup hold; each extracted with the sign-off's RC scaling in its own session and routing only its changed nets (0 violations each); sign-off setup -0.5268 ns (91 endpoints) as the flow read it, hold met in every mode and corner (+0.051), clock slew 202 ps at one pin, BIST input slew 2.42 ns at receive bank 1; DRC and LVS not run"
032,2026-12-22,uncommitted precursor of b4104d7 with the threshold at 1200 um (run 030's routed database),ECO round 1 (stopped),n/a,n/a,n/a,n/a,n/a,n/a,detours step planned 300 repeaters on about 250 nets and moved one clock sink; the round's detailed route went from 11531 violations to 76 and then stayed between 123 and 194 Metal4 shorts; stopped in its 20th iteration after 40 minutes; the threshold became 2500 um
033,2026-12-22,b4104d7 (run 030's routed database),GDS; sign-off stopped during DRC,-0.259,-1.36,0.049,n/a,n/a,n/a,"four rounds: bist slow detours (14 repeaters on the 3 BIST nets to receive bank 1; one clock sink moved) and design, func and scan fast hold, func slow design setup hold with the extraction read again between passes; 0 violations after each ECO route; sign-off setup -0.259 ns (18 endpoints), hold met, clock slew met; slew at 5 SRAM data inputs up to 0.658 ns; A_DOUT[50] 67.95 fF; its sign-off was stopped after 33 minutes and not recorded"
034,2026-12-22,2b96928 (run 033's four round databases),GDS and whole sign-off,0.046,0,0.051,88,0,938054,"three more rounds: func slow sramnets (45 repeaters) skew (17 clock pins on 13 leaves) setup hold, func fast hold (12 buffers), scan fast hold (none); 0 violations after each ECO route; sign-off setup +0.046 ns, hold +0.051 ns, clocks met; one SRAM data input at 0.6275 ns of slew (0.5952 allowed); electromigration 1.265 on 4 Metal1 segments (own check)"
035,2026-12-22,271fba5 with ECO_ROUNDS plus func:slow:design+hold (run 034's seven round databases),GDS; no sign-off,0.046,0,0.051,n/a,n/a,n/a,"probe: an eighth round of electrical repair at the slow corner found 115 slew violations against the 20% margin and reported 114 nets repaired with 2 cells resized and 1 buffer; routed 0 violations; replay bank 3 A_DIN[28] still 0.63 ns (flow, slow); not adopted"
036,2026-12-22,bd6820d with ECO_ROUNDS plus func:slow:sizeup+hold (run 034's seven round databases),GDS; sign-off of slack clocks and electrical only,0.045,0,0.051,n/a,n/a,n/a,"probe: an eighth round with the sizeup step sized 18 drivers up one to three steps (wire8918 to sg13g2_buf_8) and routed 36 changed nets to 0 violations; sign-off setup +0.0449 ns, hold +0.0508 ns, clocks met, and no pin over its slew or capacitance limit (electrical failed only on its stale pending row); DRC, LVS and the other checks not run; not yet in the default rounds"
037,2026-12-22,eea9f8d (run 036's databases),whole sign-off (cut off),0.045,0,0.051,n/a,n/a,n/a,the machine was shut down while the whole sign-off of run 036's GDS ran its DRC; nothing recorded
038,2026-12-22,2762f60 (run 036's eight round databases),ECO round 11 (cut off),n/a,n/a,n/a,n/a,0,n/a,rounds 1 to 8 reused under keys rewritten for the new ECO inputs (the change adds a step that they do not use); round 9 rails moved 3 clock cells and routed 6 nets to 0 violations; round 10 func fast hold found none; cut off by the machine's shutdown in round 11
039,2026-12-22,2762f60 from a clean build on a new machine,GDS and whole sign-off,0.046,0,0.051,88,0,938308,"make gds NUM_THREADS=8: 37,049 logic cells; 10 overflow without capacity and 78 on tracks as run 030; 0 violations after the route and each of 11 ECO routes; rails round moved the same 3 cells as run 038 (5 section ends over 98.6 uA before, 0 after); sign-off OPEN only on the top-layer tool row and the scrub goal; setup +0.0464 ns, hold +0.0508 ns, electrical, DRC and LVS pass; electromigration 0.874 (own check)"
040,2026-12-22,239be4f from a clean build (flow inputs as 2762f60); sign-off at eb222bd,GDS and whole sign-off,0.046,0,0.051,88,0,938308,"make gds NUM_THREADS=8 from a clean build folder, 17:56 to 22:30: 37,049 logic cells; 10 overflow without capacity and 78 on tracks at the first global route; 0 violations after the route and each of 11 ECO routes; rails round moved the same 3 cells as run 039; flow slow setup +0.046, hold +0.055, fast hold +0.051. Workload run with the peak window (3 back-to-back replay bursts, both directions at full rate, scrubber running). Sign-off (-j 12 --record) OPEN on the top-layer tool row alone, 28 passed, goals 4 of 4 (scrub 5457 of 6000, die 5,856,400 um2); power 115.86 mW over the peak window, 116.29 mW over the throughput window; IR VSS 0.614%, VDD 0.590%; own checks all pass, electromigration 0.871"
041,2026-12-23,d421fb1 (release 1.0) from a clean clone and an empty build folder,GDS and whole sign-off (make signoff),0.046,0,0.051,88,0,938308,"release run: make signoff NUM_THREADS=8 from 00:49:09 to 06:35:06 (5 h 46 min), flow to GDS at 05:16; the final DEF and netlist byte for byte those of run 040; 10 overflow without capacity and 78 on tracks; 0 violations after the route and each of 11 ECO routes; flow slow setup +0.046, hold +0.055, fast hold +0.051; sign-off OPEN on the top-layer tool row alone, 29 passed, record 22 of 22 within 2% of run 040; power 115.86 mW (peak window), 116.29 mW (throughput window); IR VSS 0.614%, VDD 0.590%; electromigration 0.871; pinout 18 of 18; views 12 of 12 read back"
042,2026-12-23,adfab20 (branch: d421fb1 with placement at the slow corner alone),GDS,-0.137,-0.259,0.051,90,0,n/a,"make gds NUM_THREADS=8 from an empty build folder beside run 041 at nice 19, 01:02:55 to 05:52:51; place stage 10.1 minutes against 21.5; CI's early sign-off and floorplan check pass on its scanned placement; 9,088 buffers in placement against 9,093; 10 overflow without capacity and 80 on tracks; the ECO rounds as they stand leave slow setup at -0.137 ns on host granted[5] to [7]; area not measured and sign-off not run; not in 1.0"
043,2026-12-23,870b154 (global placement a stage of its own; CI through it),placement and CI,-0.123,-0.810,-0.683,n/a,n/a,n/a,"place stage timed on run 041's floorplan: repair_design 1177 s of 1354 s; gpl, place and scan rebuilt from run 041's floorplan at 8 threads: place and scan databases and reports byte for byte run 041's; .ci/run on a clean clone at 15 threads, empty HOME: 9 of 9 steps pass in 9:11 (551 s), sign-off lane 9:11, flow lane 5:44"
044,2026-12-23,870b154 (release 1.0.1) from a clean clone and an empty build folder,GDS and whole sign-off (make signoff),0.046,0,0.051,88,0,938308,"release run: make signoff NUM_THREADS=8 from 08:01:45 to 13:18:55 (5 h 17 min), GDS at 12:11; every stage database and the final DEF and netlist byte for byte those of run 041; sign-off OPEN on the top-layer tool row alone, 29 passed, record 22 of 22; own checks pass; scan_capture and netlist_capture (later commits) pass on its database; views 12 of 12 read back; pinout 18 of 18"
045,2026-12-23,040220c (release 1.0.1 flow) from an empty build folder,"detailed route, before ECO (route timing)",-1.015,-77.302,-0.281,88,0,n/a,"make route NUM_THREADS=8 20:59 to 21:51 on a new machine; place -0.123/-0.810 as run 041; clock tree +0.152; global route before repair -1.373, after -0.079, second route core_clk -0.47; routed and extracted, every mode: func and BIST slow setup -1.015, hold slow -0.127, fast -0.164, scan fast -0.281; rail estimate 82.5 uA at the tree, 119.6 uA routed (budget 98.6)"
046,2026-12-23,"040220c with estimates at the sign-off's scaling, no buf_1, full setup repair at placement, tree-stage rails and skew, no SRAM diodes",global route (stopped),-3.701,-556.759,-0.957,207,n/a,1510497,place +0.035 (run 045 -0.123); clock tree +0.155; channel between replay banks 2 and 3 filled to 56.5% (48.9%); first global route 53 without capacity and 154 on tracks; about 20 nets across replay banks 2 and 3; skew insertion on global-route parasitics did not end in 10 minutes and the run was stopped
047,2026-12-23,040220c with timing-driven global placement keeping its repair buffers (branch),"detailed route, before ECO (slow extraction, functional mode)",-0.122,-0.265,n/a,0,0,1448210,"on run 045's floorplan at 8 threads; place +0.514/0 against -0.123/-0.810, 6932 buffers against 9100; gpl 2:16 against 0:56; no abort in OpenSTA's required-time search in seven timing-driven placements; first global route overflow 0; gpl-scan, early sign-off and floorplan check pass; ECO, final, GDS and sign-off not run"
048,2026-12-23,"closure changes of runs 046 and the spare cells, Metal3 derating 0.3, routability-driven global placement","detailed route, before ECO (route timing)",-0.151,-0.529,-0.278,0,0,1519039,"make route NUM_THREADS=8 22:29 to 23:14 from run 045's floorplan; place +0.031; clock tree +0.155, 4 clock buffers moved for rail current; first global route overflow 0 (router's total); global route before repair -0.603, after -0.082; 0 detailed route violations, 0 antenna violations without SRAM diodes; routed hold slow -0.278, fast -0.184, scan fast -0.184; routed rail estimate 97.6 uA; ECO rounds by hand: see record"
051,2026-12-23,"1.0.1 flow with the replay channel's via stacks stopped at Metal4 under Metal4 bars (branch, 4 threads)",global route,n/a,n/a,n/a,0,n/a,n/a,"first global route 0 and 0 (10 and 78 on the unchanged flow at 4 threads), second 0 and 1; rail estimate unchanged (86.5 uA); Via4 at a bar end 0.572 against 0.271 in a drop estimate at the timer's default activity; not routed in detail; not in the flow"
053,2026-12-23,"040220c with the spare cells (branch), on run 045's floorplan",scan,-0.124,-0.795,-0.683,n/a,n/a,n/a,"gpl, place and scan at 8 threads; every other cell left global placement where run 045's put it; 371 spare cells in 53 clusters, 106 ties; all survive place and scan, 318 combinational outputs open; chains 408 to 420 (gpl_scan 409 to 420); floorplan check and early sign-off pass; the four netlist simulations pass on a netlist of the scan stage (scan, capture 52,028 bits, reset, BIST 2,571 cycles)"
052,2026-12-24,"81d7b35 (flow of release 1.1), .ci/run from a clean clone, empty HOME, 15 threads",CI,n/a,n/a,n/a,n/a,n/a,n/a,"9 of 9 steps pass in 6:11 (371 s) beside runs 049 and 050; sign-off lane 6:11, flow lane 5:55 (gpl-scan 4:26 with timing-driven global placement); earlier attempts in the same clone: on 7ca893a gpl-scan, early and floorplan-check failed (no free site for a spare cluster, fixed in 594702e), on 594702e 9 of 9 passed in 10:44"
049,2026-12-24,"flow of release 1.1 from a clean clone (last flow commit after 81d7b35), make signoff NUM_THREADS=8",GDS and whole sign-off,0.244,0,0.030,0,0,1477801,"started 23:31 and again three times after faults of the new flow in the same folder (spare site, synchronizer buffer, dont_touch at stitching) and the fast ECO round's change; last start 01:03, GDS 02:01; place +0.400; scan chains 407 to 421, 21 lockups, 53 spare flops; first and second global route overflow 0; 0 route and antenna violations; routed before ECO: setup +0.392, hold -0.243 slow and -0.106 fast; three ECO rounds; flow final setup +0.244, hold +0.071 slow and +0.030 fast; sign-off FAIL: 26 passed, failed clocks (152.9 ps at 3 host FIFO registers, typ), electrical (receive bank 1 A_BIST_ADDR[0] 1.535 ns), record (5 of 22 figures changed by the flow); DRC and LVS clean, slack 60 of 60 (+0.244/+0.030), power 110.85 mW, IR VSS 0.599% VDD 0.524%, electromigration 0.735"
050,2026-12-24,"flow of release 1.1, second placement: make final NUM_THREADS=4 GPL_DENSITY=0.62 in a clone of its own",final,0.367,0,0.070,0,0,1475651,"at 4 threads and density 0.60 the global placement and place stage were byte for byte run 049's; at 0.62 the placement differs: place +0.233; overflow 0 in both global routes; 0 route violations; routed before ECO setup -0.060, hold -0.173 slow, -0.102 fast; flow final setup +0.367, hold +0.185 slow and +0.070 fast; sign-off timing in its record"
054,2026-12-24,"d2db6a7's global-route, route and ECO scripts by hand on run 049's clock-tree and routed databases",final and sign-off timing,0.299,0,0.076,0,0,n/a,"part A, ECO rounds with antenna diodes off during electrical repair on run 049's routes: setup +0.396 (was +0.126, recovery), hold +0.068/+0.040, sign-off timing 7 of 8 (clock slew 153.63 ps typ at 3 pins); part B, global-route stage with 0.3 ns more hold at the SRAM clock pins and scan hold at 4 threads: 202/410/6 hold buffers, overflow 0/0, 0 route violations, routed before ECO setup +0.298 and hold +0.007 in every mode and corner; part C, the three rounds of d2db6a7 on part B's routes at 8 threads in 27 min: sign-off timing 8 of 8, setup +0.29857, hold +0.076214, clock slew 83.71 ps, worst fanout 8"
057,2026-12-24,"d2db6a7, .ci/run from a clean clone, empty HOME, 15 threads",CI,n/a,n/a,n/a,n/a,n/a,n/a,"9 of 9 steps pass in 8:58 (538 s) beside the release run 055 (routing, 8 threads) and run 056 (4 threads), load average up to 22 on 15 cores; sign-off lane 7:01 (ci-signoff), flow lane 8:55 (synth 0:54, gpl-scan 7:19 with timing-driven global placement, early 0:37, floorplan check 0:05)"
060,2026-12-24,"run 055's routed database before any ECO round, through final.tcl, in a scratch clone of 038c936",sign-off timing,0.298,0,0.007,0,n/a,n/a,"signoff run --only timing with its own --out: slack 60 of 60 (setup +0.2983 ns functional and BIST slow, hold +0.006945 ns, every mode and corner met); electrical fails on receive bank 1's A_BIST_ADDR[0] (0.9207 ns at the slow corner) and three more SRAM BIST pins, clocks on 7 host FIFO clock pins (171.53 ps at the typical corner): the classes that the first ECO round's sramnets and clockslew steps fix; corners, parasitics, sdc, constrained, exceptions pass"
055,2026-12-24,"d2db6a7 from a clean clone, make signoff NUM_THREADS=8",GDS and whole sign-off,0.299,0,0.076,0,0,926133,"04:08:45 to 06:16:14 (2 h 07 min); stages to the clock tree byte for byte run 049's; global route and route byte for byte run 054 part B; routed before ECO setup +0.298, hold +0.007; three ECO rounds, no RSZ-0064; sign-off FAIL, 28 passed, failed record (the five figures the flow moves), open routing (tool row): slack 60 of 60 (+0.298567/+0.076214), electrical and clocks pass (83.71 ps), power 110.95 mW, IR VSS 0.603% VDD 0.524%, DRC and LVS clean; own checks all pass, electromigration 0.772; figures then recorded with --record --only into runs/signoff.csv (commit 038c936)"
056,2026-12-24,"d2db6a7, second placement: make final NUM_THREADS=4 GPL_DENSITY=0.62 in a clone of its own",final and sign-off timing,0.446,0,-0.013,0,0,n/a,"placement differs from run 055's; place +0.233; overflow 0/0; 0 route violations; routed before ECO setup +0.142, hold -0.05 fast; scan round hold repair left u_core.rxbuf_data[6]/SCD at -0.060 with no buffer (RSZ-0064); sign-off timing fails hold -0.013151 ns there (fast, every mode), setup +0.446053, electrical and clocks pass; led to mend_hold (9ebc424)"
058,2026-12-24,"038c936 (release 1.1) from a clean clone, make signoff NUM_THREADS=8",GDS and whole sign-off (release run),0.299,0,0.076,0,0,926133,"06:12:58 to 08:11:27 (1 h 58 min), GDS 07:28; every stage database, the final DB, DEF and netlist byte for byte run 055's; mend_hold 0 delay cells in each round; SIGNOFF OPEN, 29 passed, open routing (tool row); record 22 of 22; slack 60 of 60 (+0.298567/+0.076214), routed before ECO +0.298/+0.007 (flow), electrical and clocks pass (83.71 ps), power 110.95 mW, IR VSS 0.603% VDD 0.524%, DRC and LVS clean; own checks all pass, electromigration 0.772; views 12 of 12, pinout-check 18 of 18"
059,2026-12-24,"038c936, second placement: make final NUM_THREADS=4 GPL_DENSITY=0.62 in a clone of its own",final and sign-off timing,0.450,0,0.027,0,0,n/a,"06:12:58 to 08:04 (1 h 51 min); global placement differs from run 058's (same as run 056's); place +0.233; overflow 0/0; 0 route violations; routed before ECO setup +0.142, hold -0.047 fast; mend_hold: two delay cells at u_core.rxbuf_data[6]/SCD in round 2; sign-off timing (--only timing, own --out) 8 of 8 pass: setup +0.45027, hold +0.026573 (scan fast; +0.070692 functional), clock slew 82.6 ps"
061,2026-12-24,"24772a3 from a clean clone, make signoff NUM_THREADS=8",route and ECO rounds 1-2 (stopped),-0.473,n/a,-0.129,0,0,n/a,"18:12 to 20:00; 37,169 logic cells (37,049 before the mends); place stage setup -0.385 ns on u_host.granted (the host credit path from the voted lanes, about 950 um of routed wire); overflow 0/0; 0 route violations; routed before ECO setup -0.473 (6 endpoints, u_host.granted[2..7]), hold -0.129 fast; ECO round 1 (skew 24 clock pins, setup repair) left -0.182 ns on the flow extraction; stopped in the scan round; its databases continued as run 063"
062,2026-12-24,"24772a3, second placement: make final NUM_THREADS=4 GPL_DENSITY=0.62 in a clone of its own",route (stopped in ECO round 1),-0.670,n/a,-0.055,0,0,n/a,"18:12 to 19:50; place stage -0.922 ns, routed before ECO setup -0.670 on u_host.granted[6], hold -0.055 fast; overflow 0/0; 0 route violations; the same path as run 061 at another density, so a placement change alone was not taken; stopped"
063,2026-12-24,"76a2f15 in run 061's clone, make signoff NUM_THREADS=8 (stages to the route and ECO round 1 kept)",GDS and whole sign-off,0.226,0,0.071,0,0,944203,"20:01 to 21:48; ECO round 2 (slow: skew 6 pins on the granted registers, setup) -0.136 to +0.165; round 3 139 hold buffers, round 4 17; no delay cell from mend_hold; sign-off (by hand with --record, 20:46 to 21:40) FAIL, 27 passed, failed goals (die 5,861,241 um2, a 2421 um die), open routing (tool row): slack 60 of 60 (+0.22616/+0.070964), clock slew 90.6 ps, power 112.24 mW, IR VSS 0.582% VDD 0.509%, DRC and LVS clean; own checks all pass, electromigration 0.654; its recorded figures not kept; led to 2697cdb"
064,2026-12-24,"76a2f15 from a clean clone, make signoff NUM_THREADS=8",global route (stopped),n/a,n/a,n/a,n/a,n/a,n/a,"20:04; ended at 20:45 in its global-route stage by a pkill meant for run 063's sign-off, resumed in the same clone, stopped at 21:45 in the route stage once run 063's die was seen (the same 2421 um die)"
066,2026-12-24,"2697cdb, second placement: make final NUM_THREADS=4 GPL_DENSITY=0.62 in a clone of its own",global placement (stopped),n/a,n/a,n/a,n/a,n/a,n/a,"21:45; stopped at 21:52 in global placement to leave the cores to run 065"
065,2026-12-24,"2697cdb from a clean clone, updated to a26bf55 before the final stage, make gds NUM_THREADS=8",ECO round 2 (stopped by RSZ-0074),-0.976,n/a,-0.413,0,n/a,n/a,"21:45 to 23:10; die 2420 um, L 2,506,202 um2 at 52.1%; floorplan check 11 of 11; place -0.916 on u_host.granted[7]; cts -0.616; overflow 0/0; routed before ECO setup -0.976 (6 granted endpoints), hold -0.413 fast (receive bank 1 BIST address); ECO round 1: skew 3 passes (6, 6, 3 pins), setup -0.334, 34 hold buffers; round 2 entered -0.330, no skew candidate, setup repair stopped with RSZ-0074 (net _06225_); no GDS or sign-off"
067,2026-12-25,"7b04ee1 + the host credit registers fixed by the floorplan (committed as e7a5aba), run 065's netlist, make place then make gds NUM_THREADS=8",ECO round 5 (stopped),-0.067,-0.125,-0.094,0,0,n/a,"00:04 to 01:28; a first floorplan with an inclusive region for the 13 registers stopped global placement (RSZ-2008); floorplan check 11 of 11; place +0.218 (run 065: -0.916); cts +0.244, hold -0.083 fast; overflow 0/0; 0 route violations; routed before ECO setup +0.300, hold -0.384 slow and -0.273 fast (host beat FIFO read-pointer synchronizer); after four ECO rounds setup -0.067 slow on host_rx_data[3] behind nine delay cells of the scan hold, hold -0.094 fast at the synchronizer (one chain a fast round); round 5 (slow setup) read +0.263 and was stopped for the synchold change"
068,2026-12-25,"fb63842 in run 067's clone (ECO rounds rerun on its routed database), make gds NUM_THREADS=8",GDS and whole sign-off,0.210,0,0.059,0,0,942251,"01:29 to 02:11; round 3 three synchronizer chains on two pins, 182 hold buffers; round 4 two more chains on one pin, 26 hold buffers; round 5 entered -0.114, three cells sized up, +0.215; sign-off (by hand with --record, 02:16 to 02:54) FAIL, 27 passed, failed clocks (port skew 0.519 ns > 0.5 at host_rx_clk slow, 1.632 > 1.5 in scan, at the synchronizer's first stage under five chains), open routing (tool row): slack 60 of 60 (+0.210425/+0.059206), power 111.89 mW, IR 0.566%, DRC and LVS clean, die 5,856,400 um2; own checks: electromigration 0.795, utilization 52.1%, lane spacing 68.0 um; led to 1b81ac5; its recorded figures not kept"
069,2026-12-25,"1b81ac5 in a copy of run 067's build folder (ECO rounds rerun on its routed database), make gds NUM_THREADS=8",GDS and whole sign-off,0.255,0,0.061,0,0,941940,"03:04 to 03:47; round 3 synchold moved stage1[2] and stage1[4] onto their second stages' leaf (no chain), 1 hold buffer; round 4 hold -0.424 on the first stages' data inputs in the scan mode, repaired to +0.066, one delay cell; round 5 entered -0.070, three cells sized up, +0.259; 0 route violations after each round; sign-off (by hand with --record, 03:47 to 04:30) FAIL, 26 passed, failed clocks (scan port skew 1.561 ns > 1.5 at the beat FIFO's memory[12][2], a chain's first register under the host receive tree's late branch) and electrical (that leaf drives 10 clock pins, at most 8; 9 items), open routing (tool row): slack 60 of 60 (+0.254564/+0.060854), clock slew 147.6 ps, power 111.85 mW, IR 0.566%, DRC and LVS clean, die 5,856,400 um2; own checks in runs/067-host-credit-placement.rst; its recorded figures not kept"
070,2026-12-25,"7ad7e08 in a clean clone, .ci/run with an empty HOME (15 threads)",CI,n/a,n/a,n/a,n/a,n/a,n/a,"04:37 to 04:43, 5:55, 9 of 9 steps passing (ci-signoff 5:55, gpl-scan 3:13, early 0:38, floorplan check 0:05), alone on the machine"
071,2026-12-25,"5dd48f3 in a copy of run 069's build folder (clock tree stage and later), make gds NUM_THREADS=8",GDS and whole sign-off,0.233,0,0.072,0,0,940356,"05:43 to 06:58; 16 receive lockup latches moved before the tree; host receive tree sink region (373, 1268)-(528, 1680) um, root and mux at (450, 1474) um, average sink wire 202 um (run 069: 1,376); cts +0.266; overflow 0/0; routed before ECO setup +0.117, hold -0.526 slow and -0.328 fast (receive bank 1 BIST pins, scrub capture), synchronizer +0.16 fast; rounds: 74, 3, 171, 8 hold buffers, synchold moved nothing; sign-off (by hand with --record, 07:01 to 07:44) FAIL, 27 passed, failed electrical (clkbuf_0_u_core.link_rx_clock/X fanout 16, at most 8; 9 items), open routing (tool row): clocks 33 of 33 (scan port skew 0.618 ns, clock slew 60.3 ps), slack 60 of 60 (+0.232611/+0.071575), power 111.46 mW, IR 0.601%, DRC and LVS clean; led to 79b1a68; its recorded figures not kept"
072,2026-12-25,"79b1a68, then 1334935, in a copy of run 071's build folder (clock tree stage and later), make gds NUM_THREADS=8",GDS (sign-off cut off),0.213,0,0.071,0,n/a,n/a,"07:22 to 08:40; link receive root split over two sg13g2_buf_16, no fanout item at the tree stage; cts +0.266, hold +0.050; overflow 0/0; first ECO round stopped with STA-2201 (output port alarm under the setup margin, two instances), mended by 1334935, rerun from the tree stage at 07:57 with the global route database byte for byte the same; routed before ECO setup +0.089 (alarm), hold -0.318 slow and -0.232 fast (receive bank 1 BIST pins, scrub capture); rounds: 49, 2, 14, 5 hold buffers, synchold moved nothing; final hold +0.203 slow; sign-off from 08:42 cut off by the machine's shutdown, build folder lost"
073,2026-12-25,"1334935 in a clean clone with an empty build folder, make gds NUM_THREADS=8",GDS and sign-off (cut off),0.213,0,0.071,0,n/a,n/a,"08:58 to 11:43; place +0.218; link receive root split over two sg13g2_buf_16, cts +0.265, hold +0.044; overflow 0/0; route 0 violations, 0 antenna; routed before ECO setup +0.089 (alarm), hold -0.318 slow and -0.232 fast, as run 072; rounds: 49, 2, 14, 5 hold buffers, synchold moved nothing; final hold +0.203 slow; sign-off from 11:44 (--record) cut off by the machine's shutdown at about 12:20 with DRC running: clocks 33 of 33, slack 60 of 60, LVS 24 of 24 passed, electrical failed 3 of 28 (replay bank 1 A_DIN[59] slew 0.6051 ns > 0.5952 at slow in func, scan and bist, behind sg13g2_buf_2 place15635); led to 44074a7; build folder lost"
074,2026-12-25,"44074a7 in a copy of run 073's build folder (fifth ECO round), make gds NUM_THREADS=8",GDS (sign-off not started),0.214,0,0.071,0,n/a,n/a,"12:01 to 12:10; rounds 1 to 4 kept; round 5 sized up wire20553, wire20554 and place15635 (sg13g2_buf_2 to buf_4); final setup +0.214, hold +0.203 slow and +0.071 fast; A_DIN[59] gone from the slow electrical report; machine shut down before its sign-off, build folder lost"
076,2026-12-25,"dc60385 in a clean clone, .ci/run with an empty HOME (15 threads)",CI,n/a,n/a,n/a,n/a,n/a,n/a,"12:50 to 12:56, 5:37, 9 of 9 steps passing (ci-signoff 5:37, gpl-scan 3:13, early 0:31, floorplan check 0:05), beside run 075's synthesis and floorplan at 8 threads"
075,2026-12-25,"44074a7 in a clean clone with an empty build folder, make gds NUM_THREADS=8",GDS and whole sign-off,0.214,0,0.071,0,0,940832,"12:50 to 14:29; place +0.218; overflow 0/0; route 0 violations, 0 antenna; cts +0.265, hold +0.044; routed before ECO setup +0.089 (alarm), hold -0.318 slow and -0.232 fast; rounds as runs 073 and 074 (round 5 sized up wire20553, wire20554, place15635); sign-off (--record, 14:29 to 15:16) OPEN, 28 passed, open routing (tool row), record not applicable: electrical 28 of 28, clocks 33 of 33 (port skew 0.179 ns, scan 0.649, clock slew 60.7 ps), slack 60 of 60 (+0.21425/+0.071079), DRC 0 without waiver, LVS 24 of 24, IR VSS 0.580% VDD 0.502%, power 111.44 mW, die 5,856,400 um2; recorded figures in runs/signoff.csv; own checks 10 of 10 (electromigration 0.757, utilization 52.1%, lane spacing 68.0 um)"
077,2026-12-25,"run 075's build folder, signoff run signoff/orizaba.toml -j 8 --out build/signoff/orizaba-compare",whole sign-off,0.214,0,0.071,0,0,940832,"15:17 to 16:04; OPEN, 29 passed, open routing (tool row); record 22 of 22 against the figures run 075 recorded; every other check as in run 075"
078,2026-12-25,"84a33bf in a clean clone, .ci/run with an empty HOME (15 threads)",CI,n/a,n/a,n/a,n/a,n/a,n/a,"16:04 to 16:11, 7:13, 9 of 9 steps passing (ci-signoff 7:13, gpl-scan 4:18, early 0:51, floorplan check 0:07), alone on the machine"
079,2026-12-26,"df22c0b in a clean clone with an empty build folder, make gds NUM_THREADS=8; antenna_strict on its GDS",GDS and strict antenna check,0.214,0,0.071,0,0,940832,"10:06 to 12:09 (global-route stage started again at 10:32 after its make was stopped); run 075's layout: routed before ECO setup +0.089, hold -0.318 slow and -0.232 fast; final +0.214/+0.071; antenna_strict (12:09 to 12:31) FAIL: 8 gates inside the SRAMs over the limit, worst 261.6 against 200 on Metal4 in receive bank 1, then 212.5 (receive bank 0), 207.6 (replay bank 1) and 201.4 (receive bank 1)"
080,2026-12-26,"26d89d7 in a clean clone with run 079's stages up to the clock tree, make gds NUM_THREADS=8; sign-off and make own-checks",GDS and whole sign-off,0.285,0,0.070,0,0,953050,"10:32 to 12:16 from the global-route stage; 1,692 diodes at SRAM inputs and 384 at gates that SRAM outputs drive; overflow 0/0; route 0 violations, antenna repair 20 then 1 then 0 nets; routed before ECO setup +0.06, hold -0.50 slow and -0.29 fast; ECO rounds placed 69, 8, 8, 8 and 8 more SRAM diodes (8 replay bank 2 inputs with diodes over 50 um away); final +0.285/+0.070; sign-off (12:17 to 12:57) FAIL only on record against run 075's figures (excepted endpoints 4,186 against 4,184) beside the tool row: electrical 28 of 28, clocks 33 of 33 (port skew 0.176 ns, scan 0.578, clock slew 62.5 ps), slack 60 of 60 (+0.285289/+0.070233), DRC 0 without waiver, LVS 24 of 24, IR VSS 0.596% VDD 0.503%, power 111.52 mW; antenna_strict (12:43 to 13:05, after a first try that wrote no report) FAIL: one standard-cell net, 200.4 against 200 on Metal3 (_45894_), no SRAM gate over; own checks (12:58 to 13:29) 10 of 11, electromigration 0.832"
081,2026-12-26,"run 080's build folder, signoff run signoff/orizaba.toml -j 8 --record --out build/signoff/orizaba-record",whole sign-off,0.285,0,0.070,0,0,953050,"12:58 to 13:40; OPEN, 28 passed, open routing (tool row), record not applicable; figures as run 080's, written to runs/signoff.csv"
082,2026-12-26,"run 080's build folder, signoff run signoff/orizaba.toml -j 8 --out build/signoff/orizaba-compare",whole sign-off,0.285,0,0.070,0,0,953050,"13:40 to 14:20; OPEN, 29 passed, open routing (tool row); record 22 of 22 against the figures run 081 recorded; every other check as in run 081"
083,2026-12-26,"ca4e89d in a clean clone, .ci/run with an empty HOME (15 threads)",CI,n/a,n/a,n/a,n/a,n/a,n/a,"14:20 to 14:27, 6:42, 9 of 9 steps passing (ci-signoff 6:42, gpl-scan 3:58, early 0:39, floorplan check 0:05), alone on the machine"
