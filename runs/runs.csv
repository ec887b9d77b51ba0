run,state,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,std cell area um2,note
001,370ba19,detailed placement,0.0148,0.0,,0 (trial global route),,9812,first full-size placement; ideal clocks; SS
002,working tree on 52cf55e,scan stitching,0.0081,0.0,,,,10184,16 chains of 817-818 flops; lockup latch on chain 15; ideal clocks; SS
003,working tree on 52cf55e,clock tree (trials),,,,,,,stock tree 605 ps insertion and 176 ps skew; gates at the leaves 344.5 ps and 60.6 ps (placement estimate)
004,working tree on 52cf55e,clock tree and repair,-0.1247,-0.1247,-0.0055,,,10807,4551 hold buffers at 5 ps margin (13146 at 15 ps); only failing setup path is rst_core_n to out_tvalid
005,working tree on 52cf55e,global route,-0.0898,-0.0898,0.0096,0,,11029,no overflow (20% usage); 3019 more hold buffers at 10 ps margin; reset path open
006,working tree on 52cf55e,detailed route,,,,0,0,11029,0 router markers after 7 passes; 107 min; 30 GB peak; timing superseded by the reset SDC change
007,ac4fc48 (run 006 database),trial sign-off,-0.0016,-0.0016,-0.2164,0,0,10880,sign-off logic/layout/decks/timing on stale database; layout and deck checks clean; reset hold and clock-gate enable slew open; netlist naming fault blocks netlist checks
008,efb2a4f,sign-off (GDS),0.0061,0.0,0.0009,0,0,10878,complete sign-off both modes SS/TT/FF: FAIL on rtl; ir 6.85% and slew 376 ps open; ECO by 29 threshold swaps
009,f2a7474,sign-off (GDS),0.0116,0.0,-0.0121,0,0,10863,one make signoff from a clean checkout at 12 threads; FAIL on slack (hold -12.1 ps scan_in[1]; -10.0 ps rst_core_n at FF) clocks (slew 61.7 ps TT) electrical (slew 321.5 ps); ir 2.30% and rtl pass; ECO routing round stopped on DRT-1231; own clock skew 91.9 ps
010,working tree on 28ed1c8 (tree stage of 7ff6685 before the per-pin macro clones),clock tree,0.0135,0.0,-0.0002,,,,tree trial on run 009's scan database: skew with macros 41.7 ps at the estimate (95.1 before); flop clock slew at TT 45.7 ps; 886 leaf pads; estimates SS
011,flow/eco_route.tcl as in 71d033e (ECO round only),ECO routing round (stopped),,,,,,,run 009's routed database with the scan enable nets rerouted (573 nets): first pass through with no DRT-1231 (run 009 stopped at 60-70%); second pass at 50% when stopped to free memory
012,26c02c1 (tree at 003371d; front end at 28ed1c8 with the SDC and outline of 7ff6685),sign-off (GDS),0.00555,0.0,-0.014633,0,0,11031,make signoff at 12 threads; FAIL only on slack (hold -1.1 ps scan_in[1] func SS; -14.6 ps rst_cfg_n shift FF); clocks and electrical pass (clock slew 52.7 ps TT; data slew met); own clock skew 88.6 ps (wclk pins unbalanced; flops 38.0 ps); no ECO routing round needed
013,3245984,sign-off (GDS),0.008671,0.0,0.001289,0,0,10982.5,one make signoff from a clean checkout at 12 threads: SIGNOFF PASS (28 passed) and every own check passes; clock skew with macros 43.7 ps SS; hold +1.3 ps FF at a macro input; release 1.0
014,84d6095 (build inputs of 3245984),sign-off (GDS),0.008671,0.0,0.001289,0,0,10983,make final at 12 threads on a new machine: every stage equal to run 013; signoff qe_engine PASS (30 passed; faults 6 of 6; record against run 013); own checks pass
014 ECO,e1bfbd5 (eco/ before the second attempt),ECO final timing (own),0.00845,0.0,0.00129,0,0,,hold ECO attempt 1: 249 delay cells; routing round 2 clean (round 1 DRT-1231 on an SE pin); hold +14.96 SS +14.13 TT +1.29 FF (one SRAM pin left; next +7.09); own check failed; no sign-off
014 ECO 2,d7b49ab,ECO placement (stopped),,,,,,,hold ECO attempt 2: leftover check found no endpoint in the resizer's timing; same 249 cells as attempt 1; stopped before routing
014 ECO 3,c1c50be,ECO placement (stopped),,,,,,,hold ECO attempt 3: SPEF read again before the leftover check; delay cells at wd_in[100] and 3 more; 253 cells and 504 nets; stopped before routing at the end of the session
015,3f4e56e (build inputs of 3245984),sign-off (GDS),0.008671,0.0,0.001289,0,0,10982.5,make final at 12 threads on a new machine: every stage equal to run 013 (detailed route 34 min); signoff qe_engine PASS (29 passed; faults 6 of 6; figures equal to run 013's); own checks pass
015 ECO,3f4e56e (eco/ attempt 3),sign-off (GDS),0.008327,0.0,0.007403,0,0,11000.9,hold ECO attempt 3: 253 delay cells; routing round 2 clean (round 1 DRT-1231 on the same SE pin as run 014); hold +15.0 SS +13.3 TT +7.4 FF; signoff qe_engine_hold PASS (29 passed) after the frozen except entry was removed; frozen 253 added 0 moved 579 nets rerouted; own checks pass; release 1.1
016,5841ed1 (build inputs of 3245984),sign-off (GDS),0.008671,0.0,0.001289,0,0,10982.5,release run: one make signoff from a clean checkout at 12 threads; 1.0 rebuilt with every stage equal to runs 013 and 015; signoff qe_engine PASS (30 passed; faults 6 of 6; record 19 of 19); own checks pass; --release PASS
016 ECO,5841ed1 (eco/ attempt 3),sign-off (GDS),0.008327,0.0,0.007403,0,0,11000.9,release run of 1.1 in the same make signoff: ECO equal to run 015 (253 delay cells; round 1 DRT-1231; round 2 clean); signoff qe_engine_hold PASS (30 passed; frozen 253 added 0 moved 579 nets rerouted; record 19 of 19); own checks pass; --release PASS; release 1.1
017,4baaff6 (build inputs of 3245984),final database,0.0087,0.0,0.0013,0,0,10982.5,release 1.0 rebuilt on a slower machine at 12 threads for the wire fit: every stage equal to run 016 (global route 45 min; detailed route 66 min at 32.5 GB); fit of flow/wire_rc.tcl; global route against routed SPEF: at the 20 endpoints worst once routed hold lost 7 to 10 ps on average with the kit values and 6 to 8 ps with the fit (within 0.4 ps at the endpoints worst on the estimate); 1.1 LEF and outline DEF for 1.2
018,working tree of 17cccde,global route (stopped),,,,,,,first 1.2 build: synthesis to scan byte-equal to 1.0; 58 spare groups (986 cells; 1.08%); tree with spares +17.6/+1.6 ps; global route at 4 threads with the kit wire values: func hold repair 3916 buffers; stopped reading shift.sdc (mean-arrival record kept across sta::clear_sta; fixed in 2827b3a)
019,1206dcc,post-route stage,-0.01405 (routed before repair),-0.0698,0.00192 (routed before repair),0,0 (route stage),,first 1.2 layout: stages to the tree equal run 018; global route on the fitted wires +20.17/+8.04 ps after 4038+47 hold buffers (68 min); detailed route 81 min 33.7 GB; routed func SS setup -14.05 ps and FF hold +1.92 ps; post-route repair 134 cells and 6 swaps; all three routing rounds stopped on DRT-1231 at unchanged SDFHx1 pins (SE SE and SI); stage failed; no final database
020,d767f4b (build folder of the run; routed database from 5515590),sign-off,0.004609,0.0,0.007722,0,0,11180.9,1.2 rebuilt equal to run 019 through the first post-route repair; DRT-1231 traced to wires touching the M2 shapes of SDFHx1 D/SE/SI pins away from their access points at routing-window edges; pin access session unroutes 61 such nets and the round runs once clean; first sign-off failed on slew (92 pins on three nets) and clock slew at TT (61.85 ps at one ICGx4 clone); post-route slew repair and clock-driver upsizing; SIGNOFF PASS qe_engine 30 passed with hold 7.72 ps and every own check; mean clk_core arrival 1.8 to 2.1 ps later than 1.1; no release run yet
021,a2fc9af,sign-off,0.004609,0.0,0.007722,0,0,11180.9,release run of 1.2: one make signoff from a clean checkout at 12 threads with the three flow guards in; every stage equal to run 020; the tree skipped the register port's 18 clk_cfg gates for the ungated macros; ladder check passed; SIGNOFF PASS qe_engine 30 passed and every own check; --release 31 passed (lock and record among them); make signoff 367 min on a slower machine
