run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lsu_top_first_pass_a,lsu_top,3_top_place,0.5,0.0,,,,63047,d82709c+changes,tile views of the placed tile (no tree); area is the design area with the tiles
lsu_top_first_pass_b,lsu_top,3_top_place,-0.4,-0.6,,,,63064,d82709c+changes,tile views of the tile's clock-tree database; func at SS; area with the tiles
lsu_top_first_pass_b,lsu_top,4_top_cts,-72.8,-11212.6,7.4,,,63296,d82709c+changes,both trees and tile balance; bank response inputs into the response skids fail setup
lsu_top_first_pass_b,lsu_top,5_1_top_global_route (stopped),,,,90652,,,d82709c+changes,overflow from a scratch run with no congestion iterations; M3 71037 M5 14093 M7 3911
lsu_tile_first_pass_a,lsu_tile,5_1_global_route (stopped),-58.0,,8.9,0,,4510,89c29b5+changes,scan_en timed for setup in the flow SDC; SE pins worst at global route; repair stopped on GRT-0229 in the incremental route; wns/hold at 4_cts were +4.6/+8.9
lsu_tile_first_pass_b,lsu_tile,4_cts,4.1,0.0,8.8,,,4518,89c29b5+changes,scan_en false path in the flow SDC; 3789 hold buffers (SI paths at FF)
lsu_tile_first_pass_b,lsu_tile,5_1_global_route,10.0,0.0,7.0,0,,4519,89c29b5+changes,after repair and a full second route; before repair -54.4/-6657.4
lsu_tile_first_pass_b,lsu_tile,5_2_detailed_route,,,,0,0,4519,89c29b5+changes,router violations 9660 after the first pass and 0 at the end; 62 min
lsu_tile_first_pass_b,lsu_tile,6_final signoff,13.0,0.0,4.9,0,0,4493,89c29b5+changes,signoff FAIL: sdc (no [[timing.port]]) and record (no runs/signoff.csv row); 26 checks pass; utilization 62.3%
lsu_tile_first_pass_c,lsu_tile,6_final signoff --record,13.0,0.0,4.9,0,0,4493,50ce7d5+changes,[[timing.port]] from the tile budgets; figures written to runs/signoff.csv; SIGNOFF PASS with record N/A
lsu_tile_first_pass_d,lsu_tile,6_final signoff,13.0,0.0,4.9,0,0,4493,50ce7d5+changes,"final stage reads SPEF per corner (its own report now +13.0 setup); SIGNOFF PASS, 28 checks pass"
lsu_top_real_views,lsu_top,3_top_place,-42.5,-2931.5,,,,,6e0be72,routed tile's views from build/lsu_tile/abstract (6_final); 23949 cells; 1.5% SLVT
lsu_top_real_views,lsu_top,4_top_cts,-101.4,-13138.5,10.2,,,,6e0be72,all worst paths bank_rsp_valid into the response skids' data enables
lsu_top_real_views,lsu_top,5_1 trial (5 congestion iterations),,,,49448,,,6e0be72,scratch global route with M7 unadjusted; M3 37881 M5 6525 M7 937; vertical overflow over the tile column between y 140 and 340
lsu_top_reset_chain_ends,lsu_top,3_top_place,-42.5,,,,,,20af4a6,chains end on a register with a synchronous reset; otherwise as lsu_top_real_views
lsu_top_reset_chain_ends,lsu_top,4_top_cts,-105.4,,,,,,20af4a6,worst paths bank_rsp_valid into the response skids' data enables
lsu_top_skid_load_free,lsu_top,3_top_place,9.8,0.0,,,,,2ee1451,response and bank skids load a free entry every cycle; 23916 cells; 0.1% SLVT
lsu_top_skid_load_free,lsu_top,4_top_cts,19.9,0.0,6.4,,,,2ee1451,setup met at SS after both trees; hold at FF +6.4 ps in the flow's report
lsu_top_channel_rows,lsu_top,5_1 probe (3 congestion iterations),,,,517,,,c6672c0,26 um strip and no channel rows west of the tiles' north pins; overflow only at the strip's middle (from 61795 with the 20 um strip and open channels)
lsu_top_strip_34,lsu_top,3_top_place,91.5,0.0,,,,,c314a3f+changes,34 um strip; M7 adjustment 0.1; old tile views (122.04 x 61.02 um)
lsu_top_strip_34,lsu_top,4_top_cts,15.6,0.0,9.9,,,,c314a3f+changes,
lsu_top_strip_34,lsu_top,5_1_top_global_route,25.2,0.0,1.6,0,,,c314a3f+changes,no overflow after 1 min of global routing; before repair -17.4/-470.7
lsu_top_strip_34,lsu_top,5_2_top_detailed_route (stopped),,,,,,,c314a3f+changes,DRT-0073 no access point for u_tile_0/cfg_load: the core grid's M5 straps ended against the tiles' north pins
lsu_tile_outline_118,lsu_tile,3_place,11.6,0.0,,,,3930,b5f43c2,allowance 1.18: die 126.36 x 63.18 um; 50.5% after placement
lsu_tile_outline_118,lsu_tile,4_cts,10.7,0.0,9.9,,,,b5f43c2,4293 hold buffers
lsu_tile_outline_118,lsu_tile,5_1_global_route,1.0,0.0,11.5,0,,,b5f43c2,hold margin 15 ps; before repair -54.2/-4821.1
lsu_tile_outline_118,lsu_tile,6_final,15.7,0.0,9.3,0,0,4660,b5f43c2,detailed route 47 min on 8 threads with 0 violations; 31145 cells; utilization 59.9% against 58%
lsu_top_pin_access,lsu_top,5_2_top_detailed_route (stopped),,,,0,,,2a74e88+changes,core grid and rows 1 um clear of the tiles and M5 windows at the pins: still DRT-0073 on u_tile_0/cfg_load
lsu_top_pin_access_probe,lsu_top,pin_access probe,,,,,,,2f76bfd+changes,tile master swapped on the global-route database: windows of 2 pitches on the pin layer and 3 on the layer above give access to every tile pin
lsu_tile_outline_123,lsu_tile,5_2_detailed_route (stopped),,,,0,9,,2a74e88,allowance 1.23: die 129.06 x 64.53 um; 9 Rect Only markers on M5 at stat_merged[29] rst_n core_clk; repair of those nets stopped on DRT-1231 then DRT-0206; outline not kept
lsu_tile_outline_118,lsu_tile,6_final signoff --record,15.7,0.0,9.3,0,0,4630,1c471de,SIGNOFF PASS 27 checks; IR 0.19% VDD and 0.20% VSS; mutants and coverage pass; utilization 59.9% (own figure)
lsu_top_final,lsu_top,4_top_cts,13.2,0.0,10.3,,,,1c471de,tiles balanced on the new views: registers -9.0 to +23.8 ps off the top's mean at SS and +20.9 to +41.1 ps at FF
lsu_top_final,lsu_top,5_1_top_global_route,2.7,0.0,3.4,0,,,1c471de,no overflow; before repair -16.2/-175.4 and hold -24.6
lsu_top_final,lsu_top,5_2_top_detailed_route (stopped),,,,0,about 4100,,1c471de,every tile pin has an access point; violations 18499 after iteration 0 and 4092 to 4784 from the 10th to the 20th; stopped after 50 min
lsu_top_final_flat_dev,lsu_top,flat timing (development),5.1,0.0,9.3,,,,d92f1e5,global-route database with parasitics estimated from placement; every mode passes at SS and FF; tiles -2.4 to +29.8 ps off the top's mean at SS
lsu_top_band_trial,lsu_top,5_2_top_detailed_route,,,,0,0,,a1b5e7a+changes,global-route database of lsu_top_final with a tile LEF edited to stand for the banded tile (layer above the pins emptied in the bands); violations 12556 1443 1189 26 5 3 3 0; 36 min on 6 threads; database not kept
lsu_tile_bands_a,lsu_tile,5_1_global_route,5.5,0.0,11.6,0,,,a1b5e7a,M5 and M6 closed over the whole margin of the pinned edges; pins 0.032 um wide; before repair -48.5/-4066.5
lsu_tile_bands_a,lsu_tile,5_2_detailed_route (stopped),,,,0,33,,a1b5e7a,violations 10342 1758 1278 58 39 33 and 33 up to iteration 16; stopped after about an hour
lsu_tile_bands_b,lsu_tile,5_2_detailed_route (stopped),,,,0,35,,d4458fa,pins as wide as their layer's wire; same global route; violations 9236 1287 968 63 35 35; stopped; 46 east and west M6 pins face an M6 strap and need M5 in the margin
lsu_tile_bands_c,lsu_tile,4_cts,10.7,0.0,9.9,,,,ac0e201,M5 closed only to 0.348 um from the east and west edges; 4293 hold buffers
lsu_tile_bands_c,lsu_tile,5_1_global_route,1.8,0.0,11.5,0,,,ac0e201,before repair -54.2/-4841.8
lsu_tile_bands_c,lsu_tile,6_final,12.5,0.0,9.3,0,0,4661,ac0e201,detailed route 44 min on 8 threads: 9452 1253 1049 21 2 2 0; 31155 cells; utilization 59.9% against 58%
lsu_top_bands_a,lsu_top,5_1_top_global_route,9.8,0.0,-8.3,0,,,a6f8af3,before repair +21.6/0.0 and hold +3.4; hold misses from west input ports into tile 7 at FF
lsu_top_bands_a,lsu_top,5_2_top_detailed_route (failed),,,,0,5,,a6f8af3,9483 then 1462 down to 5 Lef58EolKeepOut at the east band's inner edge (line ends cut by the abstract) from iteration 19 to 64; repair rounds found no net (escaped names)
lsu_top_bands_b,lsu_top,4_top_cts,14.5,0.0,9.0,,,,44a0915,tiles +0.3 to +23.6 ps off the top's mean at SS and +23.7 to +41.6 ps at FF
lsu_top_bands_b,lsu_top,5_1_top_global_route,15.9,0.0,0.6,0,,,44a0915,before repair -5.2/-61.5 and hold -11.2
lsu_top_bands_b,lsu_top,5_2_top_detailed_route,,,,0,0,,44a0915,violations 9717 1691 1253 29 0; 18.5 min on 10 threads; first clean route of the top
lsu_top_bands_b,lsu_top,5_3_top_eco (crashed),,,,,,,44a0915,18 buffers and 14 hold buffers inserted; reroute reported checkConnectivity breaks and OpenROAD ended with a segmentation fault; no database
lsu_top_bands_b_final,lsu_top,6_top_final (outside make),8.5,0.0,-0.6,,,3916,44a0915+changes,final stage by its own command on the detailed route without the ECO; fillers of every Vt; 29057 cells; no GDS
lsu_tile_restitch_b,lsu_tile,5_1_global_route,8.6,0.0,14.1,0,,,e05b80c,chains stitched again along the clock leaves after the tree; 732 hold buffers after the tree; 123.66 x 61.83 um
lsu_tile_restitch_b,lsu_tile,5_2_detailed_route,,,,,0,,e05b80c,violations 10316 1486 1012 26 1 1 0; 48.6 min on 8 threads
lsu_tile_restitch_b,lsu_tile,5_3_eco,18.5,0.0,13.8,,,,e05b80c,one register (free_data[50] SDFHx4) swapped to LVT for a net 4.4 ps over the 320 ps slew limit at SS
lsu_tile_restitch_b,lsu_tile,6_final,18.5,0.0,13.8,,,4309,e05b80c,"26402 cells; 57.9%; 69 SLVT; signoff lsu_tile SIGNOFF PASS (setup +20.7 ps SS, hold +13.8 ps FF, IR 0.37/0.39%)"
lsu_top_restitch_d,lsu_top,6_top_final,14.5,0.0,6.1,0,0,,4a53ea9,far-sink buffers below their leaf; 28379 cells; signoff lsu_top SIGNOFF FAIL on port skew (97.0 ps at SS); setup +5.6 ps hold +1.2 ps
lsu_top_restitch_e,lsu_top,5_1_top_global_route,9.0,0.0,10.1,0,,,cb495af,far-sink buffers driven from their leaf buffer's input net
lsu_top_restitch_e,lsu_top,5_2_top_detailed_route,,,,,0,,cb495af,violations 10067 1454 898 26 3 3 0; 25.7 min on 8 threads
lsu_top_restitch_e,lsu_top,6_top_final,10.2,0.0,6.5,,,3796,cb495af,27367 cells; signoff lsu_top SIGNOFF OPEN on port skew (77.2 ps at SS); setup +2.6 ps hold +6.5 ps; flat func SS -18.4 ps
lsu_top_restitch_f,lsu_top,5_3_top_eco,11.5,,6.0,0,,,446af1f,far sink groups moved onto the nearest leaf; after route at SS isolation registers -14 to +21 ps from the mean; 5_4_top_eco_vt stopped on scan_out[32] slew 332.3 ps against 320 ps
lsu_top_restitch_g,lsu_top,5_1_top_global_route,,,,135,,,8112321,320 ps slew limit in the flow constraints read by global placement; 207 cells crowded into the east end of the channel between tiles 1 and 2; global route stopped with 135 overflows (GRT-0116)
lsu_top_restitch_h,lsu_top,5_1_top_global_route,2.9,0.0,6.6,0,,,3de218a,limit set from placement repair on; scan_out[32] to [34] at 403 ps at SS on global-route parasitics (their port buffers 245 to 360 um from the ports); stopped by hand
lsu_top_restitch_i,lsu_top,5_1_top_global_route,7.9,0.0,9.6,0,,,97a88e2,four scan_out port buffers moved to their ports at placement; no pin or port over 320 ps at SS
lsu_top_restitch_i,lsu_top,5_2_top_detailed_route,,,,,0,,97a88e2,violations 10244 1542 968 44 6 ... 1 0; 31.0 min on 8 threads
lsu_top_restitch_i,lsu_top,6_top_final,21.9,0.0,6.9,,,3804,97a88e2,27433 cells; ECO margins met in round 2; signoff lsu_top setup +13.6 ps hold +6.9 ps port skew 23.8 ps at SS; flat func SS -5.0 ps and tiles_off SS -1.5 ps
lsu_top_closure_a,lsu_top,3_top_place,42.9,0.0,,,,,ce3c845,mended tile views; clamp-enable trees built at placement (16 leaves each)
lsu_top_closure_a,lsu_top,4_top_cts,10.6,0.0,10.8,,,,ce3c845,5 of 8 isolation registers one stage up the tree (-32.0 to -43.9 ps from the mean)
lsu_top_closure_a,lsu_top,5_3_top_eco,-18.5,,5.2,,0,,ce3c845,margins not met after 3 rounds; 50 scan-enable pins near the slew limit
lsu_top_closure_a,lsu_top,5_4_top_eco_vt,-11.6,,5.2,,,,ce3c845,FLOW FAIL: 50 pins over the slew limit (scan_en tree at the north end)
lsu_top_closure_b,lsu_top,3_top_place,42.7,0.0,,,,,6323730,scan_en tree built at placement (256 leaves of at most 16 loads)
lsu_top_closure_b,lsu_top,5_3_top_eco,3.4,0.0,5.8,,0,,6323730,margins met after one round (round 0: -16.0 / +3.9 with 80 pins over a limit)
lsu_top_closure_b,lsu_top,6_top_final,3.4,0.0,5.8,,,,6323730,27933 cells; flat timing passes every mode and corner; top sign-off fails clock slew at TT on 5 isolation registers (110.2 ps against 60)
lsu_top_closure_c,lsu_top,4_top_cts,20.0,0.0,9.9,,,,d7343a0,isolation registers on their own leaves
lsu_top_closure_c,lsu_top,5_3_top_eco,6.1,0.0,7.2,,0,,d7343a0,margins met in round 3 (rounds: -11.9/+3.0; +5.2/-0.8; -0.4/+6.9; +6.1/+7.2)
lsu_top_closure_c,lsu_top,6_top_final,6.1,0.0,7.2,,,,d7343a0,27998 cells; flat timing passes every mode and corner (hold at FF +0.9 ps inside the top)
lsu_top_closure_d,lsu_top,4_top_cts,31.8,0.0,10.2,,,,69b41bb,constraints read on the estimated tree; tiles balanced on their measured insertion (289.0 ps at SS)
lsu_top_closure_d,lsu_top,5_3_top_eco,8.1,0.0,4.9,,0,,69b41bb,margins met in round 2 (rounds: -15.6/+0.3 with 82 pins over a limit; +2.8/+5.2; +8.1/+4.9)
lsu_top_closure_d,lsu_top,6_top_final,8.1,0.0,5.3,,,,69b41bb,28278 cells; top sign-off PASS (+8.1 / +5.6 ps); flat timing passes every mode and corner; tiles -22.3 to +20.1 ps from the top's mean at SS
lsu_top_closure_f,lsu_top,5_3_top_eco,20.3,0.0,4.8,,0,,84b4109,development build on the release run's tile at 6 threads; tree as in the release run; rounds -1.0/+2.9 with 84 pins over a limit; +15.1/-5.5; +20.3/+4.8 with 6 pins near a limit; stopped in round 3 to free cores
release_84b4109,lsu_top,4_top_cts,31.8,0.0,10.2,,,,84b4109,release run at 8 threads; tiles +1.1 to +19.8 ps from the top's mean at SS on the placement's estimate
release_84b4109,lsu_top,5_2_top_detailed_route,22.3,0.0,10.0,,0,,84b4109,after the stage's two repair rounds on the new routes (-49.2 / +5.9 before them)
release_84b4109,lsu_top,5_3_top_eco,12.1,0.0,5.6,,0,,84b4109,margins met in round 3 (rounds: -1.4/-2.0 with 49 pins over a limit; +13.8/+5.2; +16.5/+5.6 with 1 pin over; +12.1/+5.6)
release_84b4109,lsu_top,5_4_top_eco_vt,-6.7,,5.6,,,,84b4109,stage failed: constraints read before the parasitics; with them after (0dbccc7) the same database reads +14.2 / +5.6
release_0dbccc7,lsu_top,4_top_cts,31.8,0.0,10.2,,,,0dbccc7,release run of Release 1.0 at 12 threads; tree as in the two runs at 84b4109
release_0dbccc7,lsu_top,5_3_top_eco,19.9,0.0,6.4,,0,,0dbccc7,margins met in round 2 (rounds: -5.6/+3.6 with 68 pins over a limit; +17.1/-3.2; +19.9/+6.4)
release_0dbccc7,lsu_top,6_top_final,19.9,0.0,6.6,,,,0dbccc7,28137 cells; threshold ECO +19.9 / +6.6 with no swap
lsu_tile_insertion,lsu_tile,abstract,,,,,,,5a0e9bd,abstract of the release build's tile with the insertion table (SS 271.5 to 291.2 ps over 20.9 to 97.8 ps of pin slew); views byte for byte as released; the top's count of each tile within 0.24 ps of flat timing at SS (7.1 to 7.6 ps with 289.0 ps)
lsu_tile_rule_all,lsu_tile,5_2_detailed_route,-1.1,,8.7,,0,,87ddc24,clock rule on all 902 clock nets and constraints after parasitics; threshold ECO stopped on negative slack (path into a clock gate)
lsu_tile_rule_trunks,lsu_tile,6_final,22.9,0.0,2.3,,0,,ad2d14b,clock rule on 251 trunk nets; 26311 cells; signoff run SIGNOFF PASS (28 passed) with hold +2.2 ps at SS on scan_in[2]
lsu_top_repeat_c3,lsu_top,6_top_final,8.6,0.0,6.0,,0,,d0c04ae,first of two builds of 8516272 equal through the detailed route (428141.1 um); clock stage (87ee7fa) and ECO in two rounds; 28220 cells; flat clock report -11.4 to +2.3 ps at SS on the final top; flat timing passed every mode; Release 1.0 tile
lsu_top_repeat_c4,lsu_top,5_2_top_detailed_route,,,,,0,,8516272,second build; every stage equal to the first through the detailed route; stopped in the clock stage for memory
release_1_1_a_tile,lsu_tile,6_final,22.9,0.0,2.2,,0,,3be9028,first release run of Release 1.1; tile equal in every stage's DEF to lsu_tile_rule_trunks; signoff run SIGNOFF PASS (27 passed) and --release SIGNOFF PASS; hold worst at SS on scan_in[2]
release_1_1_a_top,lsu_top,4_top_cts,23.0,0.0,12.0,16,,,3be9028,first release run of Release 1.1; global route stopped with 16 gcells one track over at the mouth of the channel between tiles 1 and 2 (layer adjustment 0.3)
release_1_1_b_top,lsu_top,5_3_top_clock,11.1,,0.4,0,0,,2b356bf/bf4fcc0,second release run of Release 1.1 (clone moved to bf4fcc0 before the clock stage); equal to the second build through the clock stage; routed ECO under way at landing
lsu_top_1_1_second,lsu_top,5_3_top_clock,11.1,,0.4,0,0,,2b356bf/bf4fcc0,second top build beside the release run from a copy of its tile views; clock stage put tiles -9.7 to +3.1 ps at SS in make clock-report; routed ECO under way at landing
release_1_1_c_tile,lsu_tile,6_final,22.9,0.0,2.2,,0,,be3ebf3,third release run of Release 1.1 on the replaced machine; tile equal in every stage's DEF to the tiles of ad2d14b and 3be9028; signoff run SIGNOFF PASS and --release SIGNOFF PASS (27 passed)
release_1_1_c_top,lsu_top,5_3_top_clock,11.1,0.0,0.4,0,0,,be3ebf3,third release run of Release 1.1; equal to both top builds of 2b356bf/bf4fcc0 in every stage's DEF through the clock stage; detailed route 1 h 39 min; clock stage 1 h 48 min; routed ECO under way at landing
lsu_top_1_1_second_c,lsu_top,5_1_top_global_route,17.2,0.0,6.9,0,,,be3ebf3,second top build beside the third release run; stopped in its detailed route to leave the release run the cores
lsu_top_probe_near_43,lsu_top,5_2_top_detailed_route,,,,,,,be3ebf3+probe,clock stage step 1 on the release run's detailed route taking up the 43 nets near the stopping pin on tile 0 alone: iteration 0 22.3 min (85 violations) against 20.8 min with 344 nets; stopped after it
lsu_top_probe_no_rule,lsu_top,5_2_top_detailed_route,,,,,,,be3ebf3+probe,as lsu_top_probe_near_43 with the clock rule taken off the 12 changed clock nets: the same slow batches; stopped in iteration 0
lsu_top_probe_no_change,lsu_top,5_2_top_detailed_route,,,,,,,be3ebf3+probe,the router on the release run's detailed route with no net taken up: stopped at once on u_tile_0/rsp_data[10] (DRT-1231); taking up the one stopping net each time it stopped next on rsp_data[12] and out_data[61]; stopped
lsu_top_probe_no_access,lsu_top,5_2_top_detailed_route,,,,,,,be3ebf3+probe,clock stage step 1 on the release run's detailed route with the router told to reuse the access points in the database (detailed_route -no_pin_access): the router aborted on an assertion in its pin-access table (signal 6) before routing
lsu_top_fetch_sample_a,lsu_top,5_1_top_global_route,,,,29,,,6ad8587+c34d226,first top of the two-sample counter fetch; global route stopped with GRT-0116 at tile 7's north-east corner (29 gcells over on M2 to M6); north margin 8 um
lsu_top_fetch_sample_b,lsu_top,6_top_final,8.8,0.0,5.8,0,0,89845,a75db60,north margin 10 um; 12 threads; detailed route 64 min; clock stage 58 min; routed ECO 53 min with one route; signoff FAIL on drc (M4.S.2 2 markers) with 28 checks passed; flat timing pass; tiles -9.8 to +4.9 ps at SS; make signoff 13 passed 5 failed (drc and the reset-X and power-down simulations on the stations' unreset samples)
lsu_top_sample_reset_a,lsu_top,5_1_top_global_route,,,,97,,,96e47ed,first top of the stations' sample reset (a65489f) on the abstract with patches; global route stopped with GRT-0116 at the east end of the channel between tiles 2 and 3 (97 overflows in 34 gcells; 80 strip cells in that channel east of x 120 um)
lsu_top_sample_reset_b,lsu_top,5_3_top_eco,3.7,0.0,3.9,0,416,,f57f0d3,ECO failed after 3 h 9 min and three repair rounds; channel rows cut at the east ends from global placement on; global route no overflow (+10.5/+9.6 after repair); detailed route 63 min 0 violations; clock stage no buffer (tiles -6.3 to +24.7 ps at SS); routed ECO round 0 stuck at 416 violations from its second iteration to its 64th (shorts of the 27 new slew buffers' nets in the strip); no GDS
lsu_top_sample_reset_c,lsu_top,6_top_final,8.3,0.0,9.0,0,0,89845,0d24b98,"nets of at most 120 um from placement on (274 + 27 + 118 buffers at placement, tree and global route); global route no overflow; detailed route 58 min 0 violations; clock stage one buffer at tile 0; routed ECO round 0 with 5 pins over the slew limit (at most 19.9 ps) and 2 buffers, its route clean in two iterations, round 1 margins met; signoff run --record SIGNOFF PASS lsu_top with 29 passed (setup +8.1 ps SS, hold +8.9 ps FF); make signoff at 07dddf0 18 passed 0 failed (flat timing pass; tiles -8.4 to +3.8 ps at SS)"
