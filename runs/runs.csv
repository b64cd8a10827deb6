run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth1,l1_bank,synthesis,2,0,,,,5348.8,"PQ_DEPTH 16, 16,066 cells, 4,528 flops; slack by the synthesis estimate; cell area 2,539.8 um2 plus 2,809.0 um2 of SRAM"
synth2-pq24,l1_bank,synthesis,-16,,,,,5575.1,"PQ_DEPTH 24 with a 100 ps synthesis margin, 17,612 cells, 4,860 flops; slack against the tightened clock (+84 ps at 909 ps)"
place1,l1_bank,global placement,42.3,0,,,,10286.0,"PQ_DEPTH 16 in the first outline 200.88 x 51.84 um; 17,621 cells, utilization 56.9%, SLVT 12.6%"
place2,l1_bank,global placement,54.2,0,,,,10726.2,"PQ_DEPTH 24, outline 209.088 x 51.84 um; 18,957 cells, utilization 56.8%, SLVT 11.5%; core area in area_um2"
synth1,espoo_tex,synthesis,-117,,,,,2978.1,"13,975 cells, 5,575 flops, banks as black boxes; slack against the tightened clock (about -17 ps at 909 ps), ret_ready to the ROB count"
place1,espoo_tex,global placement,19.2,0,,,,54648.0,"on the placed bank's views; 23,216 cells, utilization 52.2% with the banks by content, SLVT 8.9%; worst path scan_en to the bank pins"
cts1,l1_bank,clock tree,12.8,0,10.0,,,3492.4,"SS setup and FF hold after repair at both corners, placement parasitics; skew 15.1 ps at SS, port registers within 8.5 ps of the mean, SRAMs within 7 ps; SLVT 3.3%; cell area with taps"
grt1,l1_bank,global route,26.9,0,10.2,0,,3553.1,"route draw 5 with the strips above the SRAMs closed; the default draw ended one track over in the corridor below SRAM 1; cell area with taps"
route1,l1_bank,detailed route,34.2,0,9.8,0,0,3553.1,"extracted, read for each corner; skew 16.1 ps at SS, port registers within 7.7 ps of the mean; utilization 59.3%, SLVT 2.9%; cell area with taps"
route1,l1_bank,sign-off,38.0,0,9.1,0,0,3512.6,"SIGNOFF FAIL on mutants (76.7%) and the missing recorded figures, all else passes; IR drop 0.20%, clock slew 32.8 ps at TT, port skew 8.2 ps; cell area without taps"
signoff2,l1_bank,sign-off,38.0,0,9.1,0,0,3512.6,"SIGNOFF PASS; mutants 29 of 30 and 19 of 20 after the new bench cases; layout of route1"
place2,espoo_tex,global placement,98.3,0,,,,4026.8,"on the routed bank's views, spine held at 30 % during global placement; 20,045 cells, west block 56.9 %, spine 15.6 %, SLVT 8.5 %; ideal clocks; top cells and SRAMs in area_um2"
cts1,espoo_tex,clock tree,8.9,0,12.4,,,4287.1,"trunk to four bank and four region taps, gated trees first, 16 delay buffers; SS setup and FF hold, placement parasitics; skew 37.2 ps at SS, port registers within 12.2 ps of the mean; SLVT 7.6 %; cell area with taps"
grt1,espoo_tex,global route,7.3,0,-5.1,0,,4512.7,"taps balanced again on a first route (8 more delay buffers); reserve 5 % a layer, full route after repair, seed 8 of 8 clean; skew 73.2 ps at SS, port registers within 13.0 ps; cell area with taps"
route1,espoo_tex,detailed route,22.5,0,1.6,0,0,4512.7,"extracted, read for each corner; M6 supply pairs moved off the banks' pin edge (91 markers before); skew 45.9 ps at SS, port registers within 14.7 ps; 44.1 % outside the banks, SLVT 10.4 %; cell area with taps"
signoff0,espoo_tex,sign-off,,,-1.9,0,,,"layout before the grid and pin-edge changes, stopped during the deck; IR 7.26 % VDD and 9.56 % VSS, hold at FF on two scan paths, scan_out[3] without a buffer"
signoff1,espoo_tex,sign-off,24.5,0,2.0,0,0,4449.0,"SIGNOFF FAIL on gatesim, structure and record, all pending; IR 1.95 % VDD, 2.38 % VSS at 170.3 mW with four banks at 34.52 mW; port skew 18.4 ps; no marker beyond the stock rules"
signoff2,espoo_tex,sign-off,24.5,0,2.0,0,0,4449.0,"29 of 30 checks pass after the assertion and [[allow]] fixes (gatesim 24 of 24, structure); record failed only on its stale pending row; figures recorded with --record"
signoff3,espoo_tex,sign-off,24.5,0,2.0,0,0,4449.0,"SIGNOFF PASS, 30 checks; layout of route1 on the bank of route1"
place3,l1_bank,global placement,42.9,0,,,,10726.2,"10 um SRAM channels and soft blockages below the inner SRAMs; 19,004 cells, utilization 56.7%, SLVT 11.4%; core area in area_um2"
cts2,l1_bank,clock tree,29.3,0,10.0,,,3499.9,"SRAM clock buffers fed from a leaf in the channel that each SRAM faces; SRAMs +7.4 to +8.6 ps from the mean at SS; skew 16.5 ps at SS"
grt2,l1_bank,global route,22.0,0,10.1,0,,3553.1,"router's default draw; draws 3 and 7 also ended with zero overflow (+22.9 and +23.2 ps)"
route2,l1_bank,detailed route,29.5,0,10.1,0,0,3553.1,"extracted, read for each corner; skew 13.7 ps at SS, port registers within 8.5 ps, SRAMs +1.1 to +4.2 ps at SS and +5.4 to +7.2 ps at FF"
route2,l1_bank,sign-off,35.8,0,9.3,0,0,3510.3,"--only layout,timing,logic,decks,goals: 22 checks pass; IR 0.50% on VSS at SRAM 2's clock buffer (limit 0.5%), 34.60 mW, port skew 8.4 ps; die 10,839 um2"
place3,espoo_tex,global placement,-305.4,-1887.9,,,,3800.8,"station fences at 35% with 1.08 um free above and below; 18,649 cells; far station hops of 210 um not yet repaired on ideal clocks; top cells and SRAMs in area_um2"
cts2,espoo_tex,clock tree,20.9,0,10.0,,,3547.8,"delay cells HB1xp67 to HB4xp67 free for hold repair, 10 ps hold margin; skew 24.4 ps at SS and 16.7 ps at FF, port registers within 9.7 ps; 20,290 cells"
grt2-m6m7,espoo_tex,global route,-119.5,-401.7,4.8,6,,3785.5,"2,091 spine nets held to M6 and M7: mean clock arrival +90 ps, skew 59.4 ps at SS; not kept"
grt2-m4m7,espoo_tex,global route,30.7,0,0.6,4,,,"149 nets over 100 um held to M4 to M7 (judging run): skew 56.8 ps; not kept"
grt2,espoo_tex,global route,15.5,0,10.1,0,,3763.6,"default draw, one full route; no edge over the tracks, 6 one track into the 5% reserve; draws 3 and 7: 2 and 5 (+25.0 and -3.7 ps); skew 29.1 ps at SS"
route2,espoo_tex,detailed route,29.6,0,9.4,0,0,3763.6,"extracted, read for each corner; 22,906 cells with 3,474 hold buffers (7,195 at route1); skew 44.2 ps at SS and 32.4 ps at FF, port registers within 23.9 ps; flat timing +41.6 ps setup at SS, +3.2 ps hold at FF"
mutants2,l1_bank,mutants,,,,,,,"sign-off mutants check, default draw, bench f3e94f5: 29 of 30 all, 20 of 20 control (19 before); survivor 25 proved unreachable by model reset_and_invalidate"
mutants2,espoo_tex,mutants,,,,,,,"sign-off mutants check, default draw, bench f3e94f5: 29 of 30 all, 18 of 20 control; 91 and 97 proved unreachable by models, 26 (lock count 32) open"
latency1,espoo_tex,bench,,,,,,,"L1 hit 10 cycles in every bank (farthest u_bank3), L0 hit 3; RTL in Verilator and the simulator, and the routed netlists of route1 (snap_route1) without timing; bench f3e94f5"
signoff3,l1_bank,sign-off,35.8,0,9.3,0,0,3510.3,"SIGNOFF PASS, 28 checks, 13.5 minutes; layout of route2; IR 0.50% on VSS (limit 0.5%), 34.60 mW, port skew 8.4 ps; mutants 29 of 30 and 20 of 20"
signoff4,espoo_tex,sign-off,30.7,0,8.6,0,0,3699.9,"SIGNOFF PASS, 29 checks, 31.7 minutes; layout of route2 on the bank of signoff3; IR 2.32% VSS and 1.94% VDD at 169.0 mW; port skew 26.9 ps; mutants 29 of 30 and 18 of 20"
latency2,espoo_tex,bench,,,,,,,"make bench-netlist-latency on the routed netlists of route2 (both levels, no timing): L1 hit 10 cycles in every bank (farthest u_bank3), L0 hit 3; BENCH PASS"
signoff_clean1,both,sign-off,30.7,0,8.6,0,0,,"make signoff from a clean checkout of f7c7f0b with build/ empty: both levels rebuilt, SIGNOFF PASS at both with their record checks, project checks pass; 70 minutes"
route3,espoo_tex,detailed route,29.6,0,9.4,0,0,3764.1,"hook after detailed routing delays every trunk branch towards the latest on the extracted routes (8 buffers): skew 33.3/15.6 ps, port registers within 11.0 ps; fill bus of u_bank0 over its top-side budget by 13.9 ps; not kept"
route4,espoo_tex,detailed route,33.9,0,11.8,1,0,3807.8,"fences at 30%, east spine region towards the latest, hold repaired to 10 ps in the hook (1,400 buffers): budgets met but the return bus's top-side hold margin -8.7 ps, port registers 25.4 ps off the mean; 1 edge in the route reserve; not kept"
route5,espoo_tex,detailed route,16.0,0,11.8,1,0,3768.3,"fences at 30%, every branch but the west spine region towards the latest, 720 hold buffers in the hook; port registers 28.1 ps off the mean; not kept"
route6,espoo_tex,detailed route,29.6,0,7.4,6,0,3763.7,"fences at 35%, east spine region towards the latest (2 buffers): budgets met but the return bus's top-side hold margin -6.5 ps; not kept"
route7,espoo_tex,detailed route,29.6,0,9.4,6,0,3763.6,"fences at 35%, east spine region one buffer towards the mean on the extracted routes; every bank port budget met (return 534.6, fill 535.7 of 545 ps); skew 41.3/30.8 ps, port registers within 21.3/16.1 ps at SS/FF; 6 edges in the route reserve"
grt7-vias,espoo_tex,global route,-13.2,-13.2,6.0,6,,,"rail via stacks of the M5 straps kept at every third pair inside the spine: the edges stay at x 297 um; not kept"
grt7-east,espoo_tex,global route,-27.9,-27.9,6.2,10,,,"request and return stations of the east pair beside its control pins: edges move to the new station ends; not kept"
latency3,espoo_tex,bench,,,,,,,"make bench-netlist-latency on the routed netlists of route7 (both levels, no timing): L1 hit 10 cycles in every bank (farthest u_bank3), L0 hit 3; BENCH PASS"
release1,l1_bank,sign-off,35.8,0,9.3,0,0,3510.3,"make signoff from a clean checkout of 6e33610 (56 min for both levels): SIGNOFF PASS, 29 checks; then signoff run --release: SIGNOFF PASS (5 min); IR 0.50% VSS, 34.60 mW, port skew 8.4 ps; mutants 29 of 30 and 20 of 20"
release1,espoo_tex,sign-off,34.8,0,8.6,0,0,3700.0,"make signoff from a clean checkout of 6e33610: SIGNOFF PASS, 30 checks, project checks pass; then signoff run --release: SIGNOFF PASS (14 min); layout of route7; IR 2.32% VSS and 1.94% VDD at 169.0 mW; port skew 25.2 ps; mutants 29 of 30 and 18 of 20; 6 edges in the route reserve"
eco1-1,espoo_tex_eco1,eco,29.6,0,9.4,,,,"first ECO run on route7's final top: 198 cells, 471 nets touched, routes on M2-M7; frozen check: new nets named like their cells stopped its netlist reader, then M6 changed on 5 nets and M7 on 1 (475 nets rerouted); not kept"
eco1-2,espoo_tex_eco1,eco,29.6,0,9.4,,,,"new routes held to M2-M5: M6 and M7 still changed on three tapped nets that had wire there (476 rerouted); not kept"
eco1-3,espoo_tex_eco1,eco,29.6,0,9.4,,,,"reset tap at a tree net with no wire above M5 (199 cells), two event nets keep their M6 wires: M6 changed by one via (474 rerouted); not kept"
eco1-4,espoo_tex_eco1,eco,29.6,0,9.4,,,,"cells that read kept nets placed beside their flops: M6-M9 unchanged; 199 cells added, 474 nets rerouted, none moved or removed; count flops setup +128.3 -> +87.5 ps, hold +42.9 -> +58.9 ps (flow timing); kept as release 1.1"
eco1-signoff,espoo_tex_eco1,sign-off,35.4,0,8.6,0,0,3718.6,"signoff run --record on eco1-4 (commit e948a52 sources): 29 checks pass, levels failed on a bank report left from a run before the ECO's limits were copied; IR 2.32% VSS, 169.0 mW, mutants 29/30 and 19/20, port skew 25.2 ps"
eco1-drc,espoo_tex_eco1,drc,,,,,0,,"drc check with seeds default, 1, 2, 5 (complete, PASS): 218 of 588 windows, 10 of the 11 windows that the ECO changed; window (4, 11) drawn by none of 17 samples (seeds 3, 4, 6-16 stopped once their windows were known)"
release1.1,espoo_tex_eco1,sign-off,35.4,0,8.6,0,0,3718.6,"make signoff from a clean checkout of 50a2436 (85 min for bank, top and ECO): SIGNOFF PASS at all three, 29/30/31 checks, project checks pass on both tops; then signoff run --release on the ECO: SIGNOFF PASS (30 min); frozen 199 cells added, 474 nets rerouted, 0 moved or removed; IR 2.32% VSS, 169.0 mW; mutants 29/30 and 18/20"
bank-s5,l1_bank,placement,42.1,0,,,,3322.6,"26 spare clusters (364 spares, 52 tie cells, 46.6 um2) after global placement; utilization 57.2% with spares, 56.7% without; bank-s1 to s4 in runs/spares1.rst"
ir1,l1_bank,sign-off,,,,,,,"signoff --only ir,power on the first bank with the SRAM clock buffers over strap pairs: VSS 0.2077% at g_ram[1] (35.09, 30.34), VDD 0.2061%, was 0.4963% at sram_clock_buffer_2; 34.58 mW"
route8,l1_bank,route,29.6,0,7.6,0,0,3599.8,"final flow figures of release 1.2's bank (spares bank-s5, SRAM clock buffers on strap pairs); DEF sha256 b9db93a3..."
signoff-r12,l1_bank,sign-off,35.7,0,7.9,0,0,3545.3,"whole sign-off of route8 in the working folder: SIGNOFF PASS, 29 checks; IR 0.2077% VSS, 0.2063% VDD; 34.32 mW; port skew 15.6 ps; mutants 29/30, 20/20"
top-s1,espoo_tex,global route,-76.2,,,,,,"spares with a line along the spine: two clusters in the repeater rows below the request and miss fences; stopped at the gate"
top-s2,espoo_tex,global route,-40.9,-171.8,,0,,,"spine clusters inside the long fences: return and fill buses lost their slack; stopped"
top-s3,espoo_tex,route,18.4,0,11.6,0,96,4129.3,"no spine clusters, 16 clusters: global route +8.6 ps, routed, but 96 V6 cut-spacing markers on VSS at x 259.68 and port registers 37.2 ps off the mean; not kept"
trial-A,espoo_tex,global route,-57.4,-142.1,,0,,,"no spare at all: return bus from the east station to the merge; stopped"
trial-B,espoo_tex,global route,-21.4,-40.8,,0,,,"lattice clusters only; stopped"
trial-C,espoo_tex,global route,-29.1,-33.6,,0,,,"release 1.0's outline (nearest width step); return bus with 66 ps of hold buffers at the merge; stopped"
trial-D,espoo_tex,global route,-67.0,-123.4,,0,,,"bank with its bands kept free: L0 lookup registers launched 100 ps late by their gated tree; stopped"
trial-E,espoo_tex,global route,-38.8,-38.8,,0,,,"release 1.1's bank views; stopped"
trial-F,espoo_tex,route,15.4,0,12.4,0,0,3884.7,"release 1.0's counters RTL (control): routed clean, port registers 14.4 ps; not a release candidate"
trial-D2,espoo_tex,global route,-13.6,-16.9,,0,,,"second balance round at global route; stopped"
trial-D3,espoo_tex,route,-13.5,-13.5,10.4,0,96,4040.3,"trial-D2 routed past the gate at -20 ps: 96 V6 markers beside u_bank2; not kept"
trial-G,espoo_tex,route,37.4,0,12.1,0,0,4117.9,"nearest width step and two balance rounds, 14 clusters: global route -8.0 ps, 20 edges in the reserve; sign-off all pass but the record (+46.3 / +11.4 ps); too few spares"
trial-H,espoo_tex,global route,-39.3,-76.0,,0,,,"balance rounds judged on full global routes: skew 100 ps; not kept"
trial-I,espoo_tex,route,21.2,0,12.2,0,0,4107.8,"20 clusters: global route +4.5 ps, port registers 48.5 ps off the mean after routing; not kept"
route8,espoo_tex,route,23.7,0,12.2,0,0,4105.0,"trial-I with the west spine region aimed 20 ps before the mean after routing: port registers within 23.7 ps; 11 edges in the reserve; DEF sha256 1b931053..."
signoff-r12,espoo_tex,sign-off,16.4,0,11.8,0,0,4041.4,"whole sign-off of route8: every check passes but record (figures not yet recorded); IR 2.33% VSS, 1.93% VDD; 168.6 mW; port skew 24.9 ps; mutants 29/30, 19/20"
drc-seeds,l1_bank,drc,,,,,0,,"signoff --only drc with seeds 1 to 25 on route8's bank: all PASS; with the default draw 102 of 126 windows checked (flow/drc_windows.py)"
drc-seeds,espoo_tex,drc,,,,,0,,"signoff --only drc with seeds 1 to 10 on route8's top: all PASS; with the default draw 302 of 588 windows checked"
release1.2,l1_bank,sign-off,35.7,0,7.9,0,0,3545.3,"make signoff from a clean checkout of 5348c77 (43 min for both levels and the project checks): SIGNOFF PASS, 29 checks; then signoff run --release: SIGNOFF PASS (10 min); IR 0.21% VSS, 34.32 mW, port skew 15.6 ps; mutants 29/30, 20/20; 364 spares"
release1.2,espoo_tex,sign-off,16.4,0,11.8,0,0,4041.4,"same checkout: SIGNOFF PASS, 30 checks, project checks pass; then signoff run --release: SIGNOFF PASS (17 min); IR 2.33% VSS, 1.93% VDD at 168.6 mW; port skew 24.9 ps; mutants 29/30, 19/20; 280 spares; 11 edges in the route reserve"
clock-S1,espoo_tex,global route,-33.3,-87.6,0.8,0,,3864.9,"clock plan trial: release 1.2 flow with the scan chains stitched by clock gate; 580 + 1,196 hold buffers at the tree and global route; stopped at the gate before detailed routing; 27 edges in the route reserve"
clock-S3,espoo_tex,global route,-17.8,-134.1,10.9,0,,3836.4,"clock plan trial: S1 without the balance rounds on the first global route; stopped at the gate; 19 edges in the route reserve"
clock-B1,espoo_tex,global route,-51.1,-465.7,6.1,0,,3865.3,"clock plan trial: S1 with the branches evened out on the full route; fill bus into the west pair 51 ps short; 17 edges in the route reserve"
clock-B2,espoo_tex,global route,-34.0,-355.9,11.1,0,,3818.4,"clock plan trial: fixed pins, west spine offset in every round, late gates moved; scan_en into hclk flops short in the flow constraints; 10 edges in the route reserve"
clock-B3,espoo_tex,route,47.0,0.0,10.2,0,,3816.0,"clock plan trial: B2 with scan_en bounded by the hclk period; 2,025 hold buffers; 6 edges in the route reserve"
clock-B4r,espoo_tex,global route,-33.1,-33.1,8.5,0,,3779.4,"clock plan trial: B4 (= B3) with the placer seed 2; east return bus short at global route; 10 edges in the route reserve"
clock-B4d,espoo_tex,global route,-89.1,-901.9,-25.3,0,,3863.9,"clock plan trial: B4 with density 0.603; east return bus short at global route; 54 edges in the route reserve"
clock-B6,espoo_tex,route,62.0,0.0,9.1,0,,3841.8,"clock plan trial: gate steps on the full route and setup repaired after the balance; 165 edges in the reserve; 165 edges in the route reserve"
clock-B6r,espoo_tex,route,47.7,0.0,10.6,0,,3806.4,"clock plan trial: B6 with the placer seed 2; 6 edges in the route reserve"
clock-B6d,espoo_tex,route,15.6,0.0,9.2,0,,4008.7,"clock plan trial: B6 with density 0.603; the gate steps ran away (393 delay buffers); 17 edges in the route reserve"
clock-B8,espoo_tex,route,55.4,0.0,8.1,0,,3849.8,"clock plan trial: gates of 16 registers or more, regions measured again after the moves; 5 edges in the route reserve"
clock-B8r,espoo_tex,route,25.0,0.0,5.6,0,,3818.3,"clock plan trial: B8 with the placer seed 2; ret_ready into the ROB count limits; 8 edges in the route reserve"
clock-B8d,espoo_tex,route,50.2,0.0,8.7,0,,3900.3,"clock plan trial: B8 with density 0.603; 27 edges in the route reserve"
clock-B9,espoo_tex,route,57.9,0.0,9.2,0,,3850.3,"clock plan trial: B8 with a second full route after the repair; 3 edges in the route reserve"
clock-B9r,espoo_tex,route,23.7,0.0,11.2,0,,3824.9,"clock plan trial: B9 with the placer seed 2; 6 edges in the route reserve"
clock-B9d,espoo_tex,route,34.7,0.0,7.4,0,,3900.7,"clock plan trial: B9 with density 0.603; 27 edges in the route reserve"
clock-C1,espoo_tex,route,56.7,0.0,10.3,0,,3840.0,"clock plan trial: B8 with setup repaired up to 40 ps; port registers 36.3 ps off the mean; 6 edges in the route reserve"
clock-C1r,espoo_tex,route,59.7,0.0,8.3,0,,3810.4,"clock plan trial: C1 with the placer seed 2; 4 edges in the route reserve"
clock-C1d,espoo_tex,route,52.5,0.0,9.3,0,,3921.1,"clock plan trial: C1 with density 0.603; 7 edges in the route reserve"
clock-C2,espoo_tex,route,73.7,0.0,10.3,0,,3840.4,"clock plan trial: C1 with every branch evened out towards the latest after detailed routing; skew 65.5 ps; 6 edges in the route reserve"
clock-C3,espoo_tex,route,77.2,0.0,9.1,0,,3920.4,"clock plan trial: C1 with the west spine 10 ps early; sign-off failed one slew (327 ps, limit 320); 4 edges in the route reserve"
clock-C3r,espoo_tex,route,77.9,0.0,11.4,0,,3814.3,"clock plan trial: C3 with the placer seed 2; 5 edges in the route reserve"
clock-C3d,espoo_tex,route,39.1,0.0,10.1,0,,3913.8,"clock plan trial: C3 with density 0.603; port registers 33.8 ps off the mean; 13 edges in the route reserve"
clock-C4,espoo_tex,route,77.3,0.0,9.2,0,,3920.4,"clock plan trial: C3 with slew repaired after the full-route setup repair; sign-off electrical passes; 4 edges in the route reserve"
clock-C4r,espoo_tex,route,80.5,0.0,11.6,0,,3817.8,"clock plan trial: C4 with the placer seed 2; 6 edges in the route reserve"
clock-C5,espoo_tex,route,77.3,0.0,9.2,0,,3920.4,"final flow of release 1.3 (c53f612): a late branch loses a delay buffer; skew 44.8 / 33.4 ps; 1,986 hold buffers; 4 edges in the route reserve"
clock-C5r,espoo_tex,route,73.5,0.0,11.6,0,,3813.4,"repeat of the final flow with the placer seed 2: setup 3.8 ps from C5, 1,894 hold buffers (4.6%); skew 69.7 ps; 6 edges in the route reserve"
clock-C7,espoo_tex,route,65.2,0.0,7.6,0,,,"clock plan trial after the release run: C5 with no offset for the west spine; skew 49.7 / 40.9 ps, 1,985 hold buffers; not kept; 4 edges in the route reserve"
release1.3,l1_bank,sign-off,35.7,0,7.9,0,0,3545.3,"make signoff from a clean checkout of 6b5217e with an empty home (34 min for both levels and the project checks): SIGNOFF PASS, 29 checks; then signoff run --release: SIGNOFF PASS; final DEF equal to release 1.2's (b9db93a3...)"
release1.3,espoo_tex,sign-off,81.9,0,9.2,0,0,3856.7,"same checkout: SIGNOFF PASS, 30 checks, project checks pass (pins 616 of 616); then signoff run --release: SIGNOFF PASS (17.5 min); IR 2.34% VSS, 1.93% VDD at 169.3 mW; port skew 19.1 ps; skew 44.8 ps (clock report); 1,986 hold buffers; 22,829 cells; 4 edges in the route reserve; mutants 29/30, 19/20"
drc-seeds-r13,espoo_tex,drc,,,,,0,,"signoff --only drc with seeds 1 and 2 on trial C6's GDS (same DEF as release 1.3): both PASS; with the default draw 191 of 588 windows checked"
eco2-1,espoo_tex_eco2,eco,152.9,,33.7,,0,,"ECO stage on release 1.3's final top, touched nets by set_routing_layers M2-M4, reset tap net3661: route clean, new paths setup/hold as given; frozen failed, V4 to M7 changed on seven nets that gained pins"
eco2-2,espoo_tex_eco2,eco,148.3,,34.5,,0,,"touched nets held to M2-M4 by set_net_routing: M7 held; count_enable lost its M5/M6 vias and the reset branch moved three neighbours onto M5/M6; frozen failed"
eco2-3,espoo_tex_eco2,eco,119.1,,35.0,,0,,"count_enable and reset tapped once beside their trees (spare buffer of c19, net9058): frozen passes with V4 to M9 held, 0 cells added/removed/moved/resized, 48 nets rerouted; DEF fe60ab5c..., the same on a second run"
eco2-signoff1,espoo_tex_eco2,sign-off,79.5,0,9.3,,0,3856.7,"whole sign-off of eco2-3 with the bench before its patch (record written): SIGNOFF PASS, 30 checks; then bench, gatesim, coverage, mutants and the eight planted faults with the bench patch: PASS"
drc-seeds-eco2,espoo_tex_eco2,drc,,,,,0,,"signoff --only drc --seed 1 on eco2-3's GDS: PASS; with the default draw 165 of 588 windows, all 5 windows of the ECO's new shapes"
release1.4,l1_bank,sign-off,35.7,0,7.9,0,0,3545.3,"make signoff from a clean checkout of da2b62d with an empty home (71 min for the three levels and the project checks): SIGNOFF PASS, 29 checks; then signoff run --release: SIGNOFF PASS; final DEF equal to release 1.2's (b9db93a3...)"
release1.4,espoo_tex,sign-off,81.9,0,9.2,0,0,3856.7,"same checkout: SIGNOFF PASS, 30 checks; then --release: SIGNOFF PASS (31 min); final DEF equal to release 1.3's (5b91b501...); skew 44.9 ps (clock report)"
release1.4,espoo_tex_eco2,sign-off,79.5,0,9.3,0,0,3856.7,"same checkout: SIGNOFF PASS, 32 checks (frozen: 0 cells added/removed/moved/resized, 48 nets rerouted, V4 to M9 unchanged; faults 8/8); then --release: SIGNOFF PASS (36 min); DEF fe60ab5c... as eco2-3; IR 2.34% VSS; skew 44.9 ps with the spare flops; mutants 29/30, 18/20"
release1.4-attempt1,espoo_tex_eco2,sign-off,79.5,0,9.3,0,0,3856.7,"clean checkout of 18687c1: make signoff failed only on the ECO's faults check, all eight ended in an error as the disk filled while the check copied the project; every other check passed; not counted"
power1-L1,l1_bank,final,23.4,0,8.8,0,0,,"first layout with the SRAM clock gates (setup margin 5 ps): sign-off +23.3 ps at SS on dsp_tag into the head register, 25.06 mW"
power1-L1,espoo_tex,final,63.6,0,11.6,0,0,,"first top with the SRAM gates on the tree: skew 76.7 ps at SS, port registers 45.1 ps from the mean"
power1-L2,espoo_tex,final,63.2,0,11.6,0,0,,"gates evened out on the extracted routes: skew 63.6 ps, port registers 24.3 ps"
power1-L3,l1_bank,final,46.4,0,1.2,0,0,,"bank setup repaired to 40 ps; one fill_data input left with 1.2 ps of hold at FF after detailed routing"
power1-L4,l1_bank,final,46.4,0,12.5,0,0,,"hold repaired on the extracted routes (666 buffers); sign-off PASS but record: +40.1 ps, +12.0 ps, 25.02 mW"
power1-L5,espoo_tex,final,100.4,0,11.5,0,96,,"BUFx2 ahead of a late ROB SRAM gate (+37.9 -> +13.5 ps); west block one step wider than release 1.4's: 96 V6 markers on VSS"
power1-L6,l1_bank,final,31.0,0,12.8,0,0,,"bank pins from release 1.4's table; default draw left 1 edge in the reserve, draw 1 none; DEF aabf8443...; sign-off PASS with --record: +46.5 ps, +12.5 ps, 24.96 mW"
power1-L7,espoo_tex,final,45.3,0,5.4,0,0,,"west block held at release 1.4's width (die 481.68 um, markers gone); skew 66.2 ps, port registers 37.1 ps"
power1-L8,espoo_tex,final,20.3,0,5.6,0,0,,"gates held to their regions' aims on the extracted routes: skew 77.9 ps, port registers 58.1 ps; not kept"
power1-L9,espoo_tex,final,48.1,0,5.8,0,0,,"no gate balance on the extracted routes, default placer seed: skew 50.6 ps, port registers 27.7 ps; repeat run of L10"
power1-L10,espoo_tex,final,76.2,0,10.0,0,0,,"placer seed 2, kept: skew 42.3 ps, port registers 20.9 ps, 2,904 hold buffers, 13 edges in the route reserve; DEF df6ec8d0...; sign-off PASS with --record: +71.0 ps, +9.8 ps, 126.82 mW"
faults-gates,espoo_tex,sign-off,,,,,,,"signoff --only faults on 4d460b2: 4 of 4 planted faults of the clock gates caught"
drc-seeds-1.5,espoo_tex,drc,,,,,0,,"signoff --only drc --seed 1, 2, 3 on power1-L10's GDS (df6ec8d0...): PASS each; with the default draw 208 of 588 windows"
drc-seeds-1.5,l1_bank,drc,,,,,0,,"signoff --only drc --seed 1 to 7 on the bank rebuilt by make signoff from 117b337 (DEF aabf8443..., as release 1.5): PASS each; with the default draw 83 of 126 windows (36, 56, 64, 72, 76, 80, 82, 83 after each draw)"
release1.5,l1_bank,sign-off,46.5,0,12.5,0,0,3619.9,"make signoff from a clean checkout of 05e8131 with an empty home (51 min for both levels and the project checks): SIGNOFF PASS, 29 checks; then signoff run --release: SIGNOFF PASS; DEF aabf8443... as power1-L6; 24.96 mW at TT"
release1.5,espoo_tex,sign-off,71.0,0,9.8,0,0,3821.5,"same checkout: SIGNOFF PASS, 31 checks (faults 4/4, record); then --release: SIGNOFF PASS (26 min side by side with the bank); DEF df6ec8d0... as power1-L10; 126.82 mW at TT, top's own 26.98 mW; skew 42.3 ps (clock report)"
rebuild-1.5,l1_bank,sign-off,46.5,0,12.5,0,0,3619.9,"make signoff with an empty build on a new machine from 117b337 (RTL and flow of release 1.5; 2 h 10 min, the bank's DRC seeds running beside it): SIGNOFF PASS, 29 checks, every project check passes; DEF aabf8443..., equal to release 1.5's"
rebuild-1.5,espoo_tex,sign-off,71.0,0,9.8,0,0,3821.5,"same run: SIGNOFF PASS, 31 checks (faults 4/4, record); DEF df6ec8d0..., equal to release 1.5's"
