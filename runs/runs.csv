run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
xtc_tile_place_0,xtc_tile,e0ffbc3,place,-23.9,-97.5,,,,,placed timing at SS; worst path control/valid[29] through a fanout-36 select into the update adds; 1042 loadless cells removed at floorplan
xtc_tile_cts_0,xtc_tile,e0ffbc3,cts,5.2,0.0,10.0,,,7011,5576 hold buffers (+5.8% area) for 2657 endpoints; BUFx24 tree at 51 ohm/um
xtc_tile_cts_1,xtc_tile,5e0e0a9,cts,1.1,0.0,6.0,,,6897,1410 hold buffers (+1.5%) for 564 endpoints; M5 clock RC; BUFx12; chains stitched by clock gate
xtc_tile_grt_1,xtc_tile,5e0e0a9,grt,3.0,0.0,6.1,0,,7003,M2 46% and M3 40% used; 13 setup and 30 hold buffers added
xtc_tile_synth_0,xtc_tile,e969268,synth,,,,,,6765,first synthesis: 52608 cells with 35% SLVT; SLVT kept out of ABC from then on
xtc_top_synth_1,xtc_top,05778b4,synth,,,,,,120506,35543 cells with the 16 tiles and 6 SRAMs; 33771 logic cells; 13804 flops behind 117 gates; 24% SLVT
xtc_top_place_1,xtc_top,05778b4,place,23.1,0.0,-16.3,,,,tile views from the placed tile; RTL from the working tree of that time; hold not yet repaired
xtc_top_place_2,xtc_top,9e90f57,place,-94.6,-678.1,-40.7,,,,tile views from the tile's clock-tree database; 16 failures on scan ports of the row-3 tiles against the top's ideal clock
xtc_top_cts_1,xtc_top,9e90f57,cts,-660,,,,,,"tree balanced to the tiles with 193 delay buffers, latency 624 to 1630 ps; repair stopped with RSZ-0060 after 14014 hold buffers; no database"
xtc_tile_place_1,xtc_tile,380c632,place,-7.3,-9.6,,,,6698,flow's detailed-placement report at both corners; select registered in each multiplier; 76 loadless cells removed at floorplan and no flop
xtc_tile_route_1,xtc_tile,5e0e0a9,final,14.6,0.0,-8.2,0,0,7003,flow's final report from extracted SPEF; detailed route converged in 4 passes (39 min); two root-register hold misses
xtc_tile_signoff_1,xtc_tile,5e0e0a9,signoff,14.6,0.0,-5.3,0,0,6955,22 checks pass; fail: hold and port skew of the root registers; scan_out without buffers; rtl registers (16); record
xtc_tile_cts_2,xtc_tile,eeb515b,cts,0.7,0.0,6.0,,,6897,1355 hold buffers (+1.4%) for 514 endpoints; root-register delay chain trimmed by two buffers; scan_out buffered
xtc_tile_grt_2,xtc_tile,eeb515b,grt,0.8,0.0,6.1,0,,6999,31 hold buffers; not yet routed in detail
xtc_tile_signoff_2,xtc_tile,eeb515b,signoff,10.5,0.0,-6.6,0,0,6951,"22 checks pass; port skew and scan_out buffers now pass; open: 4 root-register hold misses at FF, rtl registers (16), record"
xtc_tile_synth_1,xtc_tile,2dac9cb,synth,,,,,,6256,49571 cells; carry-save pair bits above the product's width no longer registered; 5145 flops as before
xtc_tile_cts_3,xtc_tile,2dac9cb,cts,14.9,0.0,6.0,,,6781,1560 hold buffers (+1.7%) for 581 endpoints; root-register chain trimmed by two buffers
xtc_tile_grt_3,xtc_tile,2dac9cb,grt,2.2,0.0,6.1,0,,6895,11 hold buffers and one setup buffer
xtc_tile_route_2,xtc_tile,2dac9cb,final,5.9,0.0,-3.5,0,0,6895,converged in 5 passes (77 min on 3 threads); hold from a SPEF read for each corner (the flow's report read -12.5 ps from one read)
xtc_tile_eco_1,xtc_tile,6fbc0aa,eco,11.1,0.0,4.2,0,17193,6900,55 hold buffers; all signal nets routed again from their guides (51 min); written after extraction so the router's patches were lost: 17193 sign-off routing markers and 2 GDS wire misses
xtc_tile_signoff_3,xtc_tile,8be1411,signoff,5.9,0.0,-3.0,0,0,6847,24 checks pass with rtl now among them; fail: clocks (76.8 ps slew at TT on result_residual[2]); open: hold at FF on 2 root-register paths and record; run on the flow's database
xtc_top_cts_1,xtc_top,190bb73,cts,,,,,,,tree trials on the placed top without repair; stock tree padded the ungated flops by 19 delay buffers behind the clock gates' macro tree; gates split and tiles given their own tree
xtc_top_cts_2,xtc_top,86159e2,cts,-136.0,-43702.6,10.0,,,,"14382 hold buffers; setup misses on core_rst_n to the output buffers' control, the one read select to m_st_tdata and s_st_tvalid to the issue's gates led to d36d72a"
xtc_top_cts_3,xtc_top,d36d72a,cts,-185.2,-4123.0,10.0,,,,"frozen-RTL candidate through the tree in its own folder; 15985 hold buffers; RTL misses left: ready port to the read selects' gates and the last slice's select to tlast, changed in 305086b"
xtc_top_cts_4,xtc_top,305086b,cts,-189.7,,-3.3,,,,selects on the ungated clock moved the ready-port miss from their gates to their D inputs (-173.0 ps); tlast and tuser clear
xtc_top_grt_1,xtc_top,1492773,grt,,,,19,,,"M6 and M7 at full capacity; 19 overflows after 30 rounds (GRT-0116), from 10155 after ten rounds with the stock derating; not routed in detail"
xtc_tile_eco_2,xtc_tile,e055d72,eco,6.7,0.0,6.5,0,0,6900,59 hold buffers; result_residual[2] moved to the nearest leaf of its gate (86.5 to 5.7 um); database written before extraction; all signal nets routed again from their guides in 8 passes (56 min); a partial route over the old wires reached 483997 markers and was stopped
xtc_tile_signoff_4,xtc_tile,2fe6a60,signoff,6.7,0.0,6.5,0,0,6900,on the ECO database: hold at FF +6.5 ps and clock slew at TT 43.8 ps pass; frozen fails on the one moved clock sink (now excepted) and slack and clocks on their cleared pending rows (now removed); stopped at 1008 s before gatesim drc and mutants
xtc_tile_signoff_5,xtc_tile,66795eb,signoff,6.7,0.0,6.5,0,0,6851,27 checks pass; only the record is open (run --record not yet made)
xtc_tile_signoff_6,xtc_tile,0cba0f3,signoff,6.7,0.0,6.5,0,0,6851,SIGNOFF PASS with --record: 27 checks pass; runs/signoff.csv written; the first --record run failed only on the stale pending row
xtc_top_cts_5,xtc_top,5cbd48c,cts,-123.3,-2691.1,6.6,,,,register trees balanced from the port (960.6 to 1010.0 ps against 861 to 1073); ready-port misses from -190 to -25 ps; long south-edge wires and the issue's gate enables left
xtc_top_place_3,xtc_top,131a13a,place,-25.5,,,,,,trial: tiles' scan ports on the side edges; scan through-paths from -43.5/-126.5 to +155.3/+45.3 ps at placement; reset free on the south edge
xtc_top_grt_2,xtc_top,5cbd48c,grt,,,,11,,,"balanced tree; 11 gcells short after 30 rounds (GRT-0116), horizontal over tile row 3 on the result buses"
xtc_top_cts_6,xtc_top,131a13a,cts,-80.6,-2299.3,-8.3,,,201991,first top with the side-edge scan pins; registers 1018 to 1072 ps after balancing; 18020 hold buffers; misses core_rst_n to the skids' blocking registers and m_st_tready to its read selects; slacks read again with the sign-off SDC on placement parasitics
xtc_top_grt_3,xtc_top,131a13a,grt,,,,50,,,three trials: M8 signals gave no overflow but break the layer requirement (withdrawn); 10% off M2-M5 gave 23 then 58 gcells short at rounds 15 and 20 (stopped); 15 rounds kept with -allow_congestion left 50 units in 23 gcells but the flow's repair and later incremental routes could not run on it
xtc_top_grt_4,xtc_top,b599924,grt,-162.4,-5654.3,-75.3,152,,,own global-route step (10 rounds kept with overflow); no repair on routed wires; hold misses from clock nets slower than the tree's M5 estimate (85 groups)
xtc_top_route_1,xtc_top,b599924,route,,,,152,3429,,detailed route of xtc_top_grt_4 stopped in iteration 3 (29113 then 5035 then 3429 violations); no database written
xtc_tile_signoff_7,xtc_tile,72e14fc,signoff,6.5,0.0,7.2,0,0,6851,"rebuilt from synthesis on 12 threads into an empty build folder; ECO 48 hold buffers; SIGNOFF PASS with --record, 27 checks in 1959 s"
xtc_top_cts_7,xtc_top,72e14fc,cts,-70.8,-7262.5,10.0,,,,"rebuilt from synthesis on 12 threads; registers 854.9 to 896.0 ps after balancing, 160 ps below cts_6; 13327 hold buffers; misses m_st_tready to the read selects and core_rst_n to port_blocked"
xtc_top_grt_5,xtc_top,aed2f96,grt,-66.9,-2006.4,-17.7,130,,,own route with 130 overflow units kept; repair on its parasitics with no extra rounds for incremental routes: 928 slew buffers 48 setup buffers 1660 hold buffers in 31 min; misses port paths (ready pins at y=42) and one issue gate enable
xtc_top_place_4,xtc_top,aed2f96,cts,-59.9,,,,,,trials: ready pins to mid-east edge gave m_st_tready -72.0 to -59.9 but core_rst_n -42.7 to -118.8 (port_blocked followed the ready); port_blocked fixed beside the reset pin gave -552.5 on the reset (not traced); neither kept
xtc_top_route_2,xtc_top,aed2f96,route,,,,130,9,,detailed route of xtc_top_grt_5 on 12 threads: 52554 then 12544 9295 973 ... 67 after iteration 7 and 9 after iteration 21; stopped for landing; no database
xtc_top_route_3,xtc_top,ff4d1f3,route,,,,130,9,,detailed route of xtc_top_grt_5 capped at 22 iterations on 12 threads: same counts as route_2 (52554 ... 9); 3 h 08 min at 33.7 GB; database kept with 9 M2 spacing markers at tile east edges; final report stopped on SPEF names (STA-1670) until names.tcl
xtc_top_eco_1,xtc_top,b879d21,eco,-80.4,-3021.5,-95.5,,,,ECO on the routed top in the flow's mode: 143 slew buffers for 514 nets; 96 cells resized for setup; 2224 hold buffers (stopped at -84.7 ps on u_status/frames[23]/SI); 9920 nets unrouted; route ended by the kernel for memory at 20% of its first pass; no database
xtc_top_signoff_1,xtc_top,b879d21,signoff,-74.1,,-66.6,130,9,10134,first whole signoff run of the top (flow's routed top without ECO) in func and shift at -j 10 in 52 min: SIGNOFF FAIL with 25 passed; DRC LVS IR (1.17%) equiv rtl gatesim pass; routing (9 markers) slack clocks (port skew 129.5 ps) electrical (796 slew pins) record fail; flat timing worse into tiles by 90 ps setup and 39 ps hold
xtc_top_eco_2,xtc_top,17f270c,eco,-80.4,-3021.5,-95.5,,,,ECO repeat of eco_1 with the machine to itself: same repairs (2224 hold buffers); detailed route stopped by DRT-1231 on u_window_fifo/entries[0][122]/SE at 50% of its first pass; no database
xtc_top_eco_3,xtc_top,49a4df8,eco,-26.9,-372.8,-11.9,,,,ECO with the clock re-balance on extracted wires (registers 873-1064 to 951-991 ps at SS; 1013 pads); figures before route on estimates for new nets; 1207 hold buffers; 416 slew pins left (352 tile outputs into u_collect); route stopped three times by DRT-1231 on scan pins (11352-15629 violations after two passes); no database; tile-output buffering added after this run
xtc_top_eco_4,xtc_top,4d55a3c,eco,-52.9,-2328.5,,,4,,ECO with every signal net routed again from its global routes (ECO_REROUTE=all) at 14 threads: 65153 to 4 violations in 2 h 26 min (flow's route 52554 to 9 in 3 h 4 min); 983 tile outputs buffered; 1379 hold buffers; setup and tns from the flow's final report; 129 clock pad nets of the re-balance left open (no guide); final report's sdc copy failed until top.mk copies 5_route.sdc
xtc_top_signoff_2,xtc_top,4d55a3c,signoff,-51.8,,-65.1,,4,10476,second whole signoff run of the top (ECO database of xtc_top_eco_4) in func and shift at -j 14 in 51 min: SIGNOFF FAIL with 23 passed; DRC IR (1.15%) equiv rtl gatesim pass; routing (4 markers and 129 opens) lvs (129 opens) parasitics slack clocks (port skew 61.3 ps) electrical (80 slew pins) record fail; output setup passes
xtc_top_eco_5,xtc_top,cd8a159,eco,-42.6,-1280.9,-27.5,,6,,ECO with the incremental global route ahead of the clock re-balance and the re-balance's pads at their pins (eco_4 put them at the cell origin: 41 um runs to the tiles' clock pins and 86 to 101 um to two SRAMs'); full route 65567 to 6 violations in 2 h 37 min at 14 threads; no open net; figures from the flow's final report
xtc_top_signoff_3,xtc_top,cd8a159,signoff,-35.4,,-27.5,,6,10476,third whole signoff run of the top (ECO database of xtc_top_eco_5) in func and shift at -j 11 in 52 min: SIGNOFF FAIL with 23 passed; no open net (lvs and parasitics failed only on their stale pending rows); hold at FF -65.1 to -25.3 ps; setup -35.4 ps; output setup -0.063 ps on 1 port; port skew 68.2 ps; 81 slew pins; 6 M2 markers
xtc_top_eco_6,xtc_top,fbc3abb,eco,-31.6,,,,1115,,"second ECO round on the routed top of xtc_top_eco_5 (make top-eco2): clock trim on the routed wires (registers 841.1-985.3 to 875.1-961.4 ps, tiles' pins 558.1-601.6 to 531.7-556.1 ps, 53 clock nets), 3959 hold buffers, setup -31.6 ps before route (core_rst_n to u_state_skid/port_blocked); incremental route stopped on DRT-1231, full route 78747 to 1115 violations in seven iterations at 14 threads, stopped, no database; 1116 of 1221 violations in the column channel east of g_tile[12] crowded by hold buffers"
xtc_top_eco_7,xtc_top,290e676,eco,,,,,12260,,"make top-eco2 with tiles aimed 15 ps after the mean and delay cells for the hold repair: 1554 hold buffers, 1731 changed cells; full route 72459 then 12260 violations in two iterations at 12 threads, stopped for the session end, no database"
xtc_top_eco_8,xtc_top,69ed437,eco,-112.1,-1148.9,-10.1,,5,,"second ECO round (make top-eco2) routed to the end from the first round's routed top: trim 841.1-985.3 to 875.1-961.4 ps, 1554 hold cells, setup -31.6 ps before route; full route 72459 to 5 violations in 2 h 43 min at 12 threads, 27.4 GB; no open net; 107 HB4 delay cells drive 50 to 83 um runs (slew to 524 ps); figures from the flow's final report"
xtc_top_signoff_4,xtc_top,69ed437,signoff,-112.1,,-9.5,,5,10654,"fourth whole signoff run of the top (second ECO round, xtc_top_eco_8) in func and shift at -j 10 in 61 min: SIGNOFF FAIL with 25 passed; DRC LVS parasitics IR (1.15%) equiv rtl gatesim pass; hold met at SS and TT, -9.5 ps on 2 at FF; setup -112.1 ps on 40; port skew 60.3 ps; 152 slew pins; 5 M2 markers; slack failed on three stale pending rows, removed"
xtc_top_eco_9,xtc_top,92727d8,eco,-72.4,-805.8,-12.3,,15,,"second ECO round (make top-final) with new delay cells moved beside their loads (265) and M2 strips along the tiles' edges: 1554 hold cells; full route 74361 to 15 violations in 2 h 33 min at 12 threads, 32.9 GB; no open net; no M2 marker, 15 M4 wire ends outside tile edges beside M4 pins; figures from the flow's final report"
xtc_top_signoff_5,xtc_top,92727d8,signoff,-67.0,-603.6,-11.8,,15,10654,"fifth whole signoff run of the top (xtc_top_eco_9) in func and shift at -j 10 in 48 min: SIGNOFF FAIL with 25 passed; DRC LVS parasitics IR (1.15%) equiv rtl gatesim pass; setup -67.0 ps on 31 (m_cmp_tready into u_compensated_skid, reset path -38.8); hold -11.8 ps on 4 at FF; port skew 50.4 ps SS, 55.0 FF; 9 slew pins at SS; routing failed on 15 M4 markers and the stale M2 pending row (replaced); a first attempt beside flat timing was stopped by the kernel for want of memory"
xtc_top_eco_10,xtc_top,20620d5,eco,,,,,,,"second ECO round (make top-final) with ECO_CLOCK_SOLE_PAD_REACH=20, ECO_CLOCK_FINE=1 and M4 edge strips: 84 pads out, tile pins within 2.7 ps of target, 1606 hold cells; full route 86900 then 33999 violations after two passes (xtc_top_eco_9: 64677, 12145), 21714 M4 metal spacing, 8195 markers naming a strip; stopped, no database; the strips' gaps were one minimum spacing wide against the router's 72 nm from a blockage"
xtc_top_eco_11,xtc_top,290a0c9,eco,,,,,,,"closing ECO (make top-eco3) on xtc_top_eco_9's routed top, changed nets only among kept wires: 39 cells resized or added, 3 hold buffers, resizer setup -66.4 to -38.2 ps and hold -11.8 to -2.7 ps on wire-load models; route stopped on DRT-1231 at untouched scan pins in all three attempts (third after passes of 9095 and 6265 violations, 1883 M1 spacing markers kept, most on clock wires with tree non-default rules); no database"
xtc_top_eco_12,xtc_top,1db3765,eco,-39.7,-336.9,-0.5,,1573,,"closing ECO (make top-eco3) on xtc_top_eco_9's routed top with the tree builder's non-default rules taken off 784 kept nets: DRT-1231 stops in attempts 1 and 2 at the same scan pins as xtc_top_eco_11; attempt 3 routed all 23 passes (4555, 1694, then 1573 standing), no M1 spacing marker, 1282 shorts mostly on the ECO's new nets; no open net; figures from the flow's final report (xtc_top_eco_9: -72.4, -805.8, -12.3, 9 slew pins; here 1); not signed off"
xtc_top_eco_13,xtc_top,6485ae4,eco,-33.7,-160.4,-1.0,,936,,"closing ECO (make top-eco3) with the routed nets' guides lifted off the tiles' blocked layers to M6/M7 and widened by 4 gcells (29 runs of 26 nets lifted, 378 other runs widened): same repair as xtc_top_eco_12, DRT-1231 stops in attempts 1 and 2 at the same scan pins; attempt 3 routed 23 passes (2649, 1065, then 936 standing; xtc_top_eco_12: 4822, 1694, 1573); 369 M6 shorts, each between a rerouted net and a kept one along the same track; no open net; figures from the flow's final report, 0 slew pins; not signed off"
xtc_top_eco_14,xtc_top,909bb0d,eco,-30.5,-134.8,-0.9,,2,,"marker ECO (make top-eco4) on xtc_top_eco_13's routed top, no repair: 205 nets at its markers unrouted, kept and rerouted alike, guides lifted (71 runs of 36 nets) and widened (822 runs); one route attempt, no DRT-1231 stop; 4618, 566, 347, 38, then 2 violations; the 2 are one M4 wire end of net25348 7 nm outside g_tile[5]'s west edge (Metal Spacing and Lef58SpacingEndOfLine); no open net; figures from the flow's final report, 6 slew pins; top-final builds this stage"
xtc_top_signoff_6,xtc_top,b2822d4,signoff,-25.0,-55.4,-3.8,,2,10659,"sixth whole signoff run of the top (xtc_top_eco_14: marker ECO on the closing ECO xtc_top_eco_13 on xtc_top_eco_9) in func and shift at -j 10 in 52 min: SIGNOFF OPEN with 25 passed, no check failed; DRC LVS parasitics IR (1.18%) equiv rtl gatesim pass; setup -25.0 ps on 4 (core_rst_n into the skids' port_blocked, then m_cmp_tready -8.2); hold FF -3.8 ps on 1 (scan_in[32] into u_status/frames[23]/SI); port skew 50.7 SS / 55.2 FF; 6 slew pins at SS; 1 M4 wire end beside g_tile[5] (2 markers); record open"
xtc_top_eco_15,xtc_top,386b0ba,eco,-30.5,-134.8,-0.9,,6,,"slew and marker ECO (make top-eco5, not in top-final) on xtc_top_eco_14: repair_design only (2 buffers in 2 nets), routing blockage outside g_tile[5]'s west edge at the marker; one route attempt, 168, 12, 5, 4, then 6 violations: 4 against the blockage (taken out after the route) and one M4 wire end of net25486 beside g_tile[5]'s west edge 0.3 um from the old place (the blockage overlapped that kept net beside its pin); no open net; flow's final report 0 slew pins; signoff --only electrical,slack: no slew pin, setup -25.0 and hold -3.8 as before"
xtc_tile_signoff_8,xtc_tile,9226cf3,signoff,12.2,,6.9,,,6853,"tile rebuilt from synthesis (make tile-views NUM_CORES=12, files of 24d7c72) with scan_en free in shift and five cycles in the flow; 81 hold buffers in the ECO; whole signoff SIGNOFF FAIL on record only (exceptions 1 for 2, timed endpoints 26508 for 21282)"
xtc_tile_signoff_9,xtc_tile,9226cf3,signoff,12.2,,6.9,,,6853,"signoff run --record -j 4 on the same database: SIGNOFF PASS, 27 checks; runs/signoff.csv holds its figures"
xtc_top_grt_6,xtc_top,c76e88c,grt,-169.9,,-19.3,135,,,"top of the framing RTL (9226cf3) and new constraints rebuilt from synthesis to the repair on global route on 12 threads in 100 min: 16151 hold buffers at the tree, 860 slew and 3702 hold buffers at global route; worst core_rst_n into the skids' port_blocked (-171.0 ps at SS, about 675 um from the pin), then m_st_tready to the read selects (-86.8)"
xtc_top_place_5,xtc_top,ddf91ea,place,27.7,0.0,-68.7,,,,reset port registers fixed in the south strip (85% of the way east) and output handshakes at mid-east edge; placed worst from -138.8 (3) to +27.7 (0); halfway trial -31.2 on TVALID
xtc_top_grt_7,xtc_top,ddf91ea,grt,-62.9,-962.1,-72.0,146,,,"placement of xtc_top_place_5 to the repair on global route on 12 threads in 74 min: 8046 hold buffers at the tree (setup met there), 869 slew and about 3100 hold buffers at global route; reset paths +9.0; worst u_issue/freeze into the issue's clock gates -63.7, m_st_tready to the read selects -47.8; hold -72.0 at u_reset_pipe/south_first (late leaf)"
xtc_top_route_4,xtc_top,22fd0a5,route,,,,146,36,,"detailed route of xtc_top_grt_7 on 12 threads: 59531 15502 11090 3845 2603 1978 1328 1128 606 467 175 58 38 36 36 after iterations 0 to 14 (24 M2, 11 M3, 1 M4 spacing); stopped in iteration 15 after 3 h 25 min for the landing; no database"
xtc_top_grt_8,xtc_top,678e562,grt,-58.4,-632.2,-1.5,159,,,"top of the start-pair fix (RTL 678e562) from synthesis to the repair on global route on 12 threads in 2 h 4 min: placed +29.0 ps; 10802 hold buffers at the tree (setup met there), 841 slew and 1561 hold buffers at global route; 25 failing setup endpoints: u_issue/port_user into the issue's clock gates -58.4, u_regs settings into u_sample_in limits -49.2, core_rst_n into the skids' port_blocked -32.3 (clock 31.9 ps earlier than grt_7), s_smp inputs -23.7; hold -1.5 at u_reset_pipe/south_first"
xtc_top_route_5,xtc_top,1740228,route,,,,159,673,,"detailed route of xtc_top_grt_8 on 12 threads, capped at iteration 4 since the first ECO round routes every net again: 55765 10749 8018 1405 673 after iterations 0 to 4 in 2 h 47 min, 28.9 GB peak; 5_route.odb written with fill cells; no final report"
xtc_top_eco_16,xtc_top,f852c76,eco,-44.5,-5100.8,-35.5,,603,,"first ECO round (make top-final's first stage) on xtc_top_route_5 at 12 threads in 3 h 6 min: re-balance 969 pads (tile pins 655.8 to 674.6 ps, target 663.6), 166 slew buffers, 164 resized, 171 hold buffers; full route 69075 10693 7934 1614 603 after iterations 0 to 4 in 2 h 40 min, 27.8 GB; no open net; a first attempt at 84d903d stopped on the pads' 20 um reach (3 pads beside u_window_fifo at 20.0 to 22.4 um); setup from the flow's final report, hold -35.5 at FF and slew 100 pins at SS from signoff --only parasitics,electrical,slack,clocks (hold -82.0 at SS on the reset into u_compensated_skid/port_blocked)"
xtc_tile_signoff_10,xtc_tile,ba9cfcd,signoff,6.0,,7.1,,,6851,"tile rebuilt from an empty build folder (make tile-views NUM_CORES=12, 76 min; 51 hold buffers in the ECO) and signed off with make tile-signoff NUM_CORES=3 in 32 min: SIGNOFF PASS, 28 checks, the record check passing against xtc_tile_signoff_9's figures"
xtc_top_grt_9,xtc_top,ba9cfcd,grt,-48.1,-737.8,-33.9,248,,,"top rebuilt from an empty build folder with the views of xtc_tile_signoff_10, synthesis to the repair on global route on 12 threads in 1 h 47 min: placed +35.1 ps; 10254 hold buffers at the tree (setup -18.8 ps there), 878 slew and 174 hold buffers at global route; setup -48.1 ps (core_rst_n into the skids' port_blocked, 73 endpoints), hold -33.9 ps at FF on scan inputs into u_collect (7 endpoints)"
xtc_top_route_6,xtc_top,afed7c1,route,,,,248,14997,,"detailed route of xtc_top_grt_9 on 12 threads, now capped at iteration 1 since the first ECO round routes every net again: 63323 14997 after iterations 0 and 1 in 1 h 38 min, 29.1 GB peak; 1 h 42 min with fill; eco_open.tcl: no signal net open"
