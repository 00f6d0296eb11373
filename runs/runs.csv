run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_d4,f877103,synthesis,,,,,,3010987,first synthesis at depth 4: 38566 cells (35241 logic)
synth_d2,f877103,synthesis,,,,,,2932353,depth 2 chosen: 33725 cells (30819 logic)
place_a,70b9e45,placement,-0.60,-3.23,,,,3051091,accumulator increment loop (carry chain) in u_octet_sw
place_b,70b9e45+incrementer,placement,-0.54,-12.04,,,,3051441,readout read path rd_sel to ro_data across the die
place_c,8d9f48d,placement,-0.13,-0.25,,,,3050659,5 endpoints; SW accumulator loops spread over two channels
clock_0,f0e48cd,clock tree,-3.43,-810.46,-0.02,,,,first attempt: tree builder alone; 4.75 ns skew
clock_3,ad3397c,clock tree,-0.40,-2.01,0.04,,,3111225,own trunk and SRAM branch; offset 1.47 to 1.54 ns slow; placement parasitics
route_1,ad3397c,routing,,,,258,5595,,global route 5 rounds (ROUTE_ITERATIONS 3 by hand); router stopped after four rounds
signoff_1,c4f6905,sign-off,-3.168,-173.1,0.008,,2293,700823,route_1; 23 checks pass; routing antenna drc lvs slack electrical fail
own_1,c4f6905,own checks,,,,,,,make signoff targets on route_1: 8 pass; layout-slew fails (0.27 ns); layout-ir-segments cannot run
signoff_2,c4f6905,sign-off,-3.168,-173.1,0.008,,2293,700823,route_1 with signoff/pending: SIGNOFF OPEN, 24 pass
gr_exp,b7eb2a1+,global route,-1.40,-66.98,-0.21,0,,,120 um channels (uncommitted flow between b7eb2a1 and ed02f7b; RTL before 80698ef); 3.99 m of global wire in 35 s
function_3,80698ef,function,,,,,,,radix-8 division: bench 15 of 15; lines 99.3% and branches 99.0%; mutants 93.3% and control 100%
clock_4,d2a2ae3,clock tree,-0.23,-3.84,0.04,,,3119856,radix-8 RTL; useful skew; ring clock trunk; placement parasitics
route_2,7e5e75f,routing,-0.94,-119.58,-0.09,0,0,,timing at global route; diodes at global route; router 0 markers after 47 rounds in 53 min; 59 antenna nets after routing; run by hand from clock_4 (route_global.odb equal to make's)
signoff_3,7e5e75f,sign-off,-3.564,,0.003,,54230,710243,route_2 without ECO: FAIL; placement (13496 fill_8 overlaps) and record fail; routing 1 short; antenna 59 nets; drc FEOL at the overlaps; lvs 162 shorts; slack and electrical open
eco_1,7e5e75f,ECO,-1.62,-14.07,-0.02,0,0,,route_2's database: nominal extraction -2.52 before; 68 buffers and 116 resized cells; every wire routed again (0 markers after 20 rounds); 61 antenna nets after routing; run by hand
signoff_4,703e7f3,sign-off,-2.340,-56.86,-0.015,,0,712280,eco_1 with the final stage (fill placed anew): FAIL; routing fails (19653 Min_Area: extraction in the ECO dropped the wires' patches before its database was written); antenna 61 nets; slack and electrical open; drc and lvs pass; figures written by --record
eco_2,7eb53ac,ECO,-2.99,-165.99,-0.01,0,0,,route_2's database: scaled extraction -3.56 before; 93 buffers and 277 resized cells; every wire routed again (0 markers after 16 rounds); 61 antenna nets after routing; flow's scaled extraction after; run by hand
signoff_5,7eb53ac,sign-off,-2.090,-43.8,-0.011,,1,713510,eco_2 with the final stage: FAIL; routing (2 TopMetal1 spacing) and drc (1 TM1.b) at one place fail; antenna 61 nets; slack and electrical open; lvs and placement pass; figures written by --record
own_2,7eb53ac,own checks,,,,,,,make signoff targets on eco_2's final database: gatesim-scan reset swoff mbist and layout-ir tm2 util pins pass; layout-slew fails (0.21 ns at four pins); layout-ir-segments cannot run
signoff_6,dbb6515,sign-off,-2.090,-43.8,-0.011,,1,713510,signoff_5 again with signoff/pending: SIGNOFF OPEN; 25 pass; routing antenna drc slack electrical open
drt_test,2dc4e16,routing,,,,,0,,"the router in a new session on eco_2's final database after an incremental global route: 2 markers in its first round, none in its second; no DRT-1010; 61 antenna nets"
timing_1,2dc4e16,analysis,,,,,,,"20 worst sign-off paths of signoff_5 timed with each parasitic source; the flow's slow extraction scaled 1.273 by adjust_rc; layer values fitted to sign-off's extraction (runs/closure.rst)"
function_4,179af4c,function,,,,,,,"still SW clock check and high_counts case: mutants 30 of 30, control 20 of 20; lines 99.33%, branches 99.04%"
views_1,9e890ed,views,,,,,,,"make views on eco_2's final database: every view builds in 2 min 49 s; views-check passes on all three corners; views-negative fails every bad input"
accept_1,4c93795,acceptance,,,,,,,"gatesim-swoff (swoff and swoff_long), -mbist, -scan, -reset and their negatives on eco_2's final netlist: all pass (runs/acceptance.rst)"
ir_seg_1,ed6f6a3,own check,,,,,,,"layout-ir-segments on eco_2's final database at 1.25 times the clear window: VDD 5.53 mV, VDD_SW 3.81 mV, VSS 6.44 mV; every segment within its share"
strict_1,99c7038,own check,,,,,,,"layout-antenna-strict on eco_2's GDS: 694 markers at 142 gate places, worst ratio 654.7; sign-off's 61 nets and 2 SRAM address nets; 955 s"
route_3t,f370888,routing,0.18,0.00,-0.04,0,0,,"trial (flowC): global route -0.24 ns, +0.07 ns after repair; router 0 markers; antenna nets 28, 3, 0 in two rounds; flow extraction after routing"
eco_3t,f370888,ECO,0.18,0.00,-0.09,0,0,,"trial (flowC): 85 cells, 327 nets routed again; a tree net split at 0.130 ns left hold at -0.09 ns"
signoff_7t,f370888,sign-off,0.178,,-0.086,,0,780190,"flowC's final database: FAIL; hold -0.086 ns (fast) and port skew 0.599 ns from the split tree; routing, drc, lvs, antenna, electrical pass"
make_3a,f370888,routing,0.19,0.00,-0.03,0,0,,"make from an empty folder; its ECO split a tree net at 0.169 ns and read hold -0.17 ns after it; not signed off"
clock_5,53e0e6d,clock tree,-0.37,-7.29,0.05,,,,"trial (flowD): repeaters every 100 um, no split; no tree net over 0.133 ns at the placement estimate; AO trunk arrivals over 0.44 ns"
make_3,53e0e6d,routing,-0.04,-0.04,0.01,0,0,,"make from an empty folder in 52 min: global route -0.27 ns, -0.12 ns and hold +0.10 ns after repair; 0 markers; antenna nets 32, 2, 0; ECO +0.10 ns and +0.10 ns, 121 cells, 375 nets routed again"
eco_clone,53e0e6d+,ECO,0.10,0.00,-0.04,0,0,,"trial on make_3's routed database: each tree net over 0.145 ns behind a buf_16 got a cloned driver; cloned nets came out at up to 0.341 ns; not kept"
signoff_7,d5e79b7,sign-off,0.102,,0.093,,0,772252,"make signoff --record on make_3: FAIL; parasitics (tie_net_1419 partly extracted) and a clocks pending row that nothing failed under; slack, clocks, routing, drc, lvs, antenna, electrical pass"
own_3,d5e79b7,own checks,,,,,,,"make signoff's own checks on make_3: scan, tm2, util, pins, antenna-strict, ir pass; slew 0.287 ns; ir-segments VSS taps 4.38 mV against 4.32; reset, swoff and mbist stopped in the netlist reader (swapped clamp inputs)"
make_4,90a26c5,ECO,0.10,0.00,0.10,0,0,,"make in make_3's folder after the ECO change: ECO, final and picture stages only; A_BIST_REN of u_octet_ao.g_acc[6]'s SRAM given its own tie cell; antenna nets 7, 0"
signoff_8,c68bd1e,sign-off,0.102,,0.093,,0,772252,"make signoff --record on make_4: SIGNOFF PASS, 28 checks pass; figures written to runs/signoff.csv"
own_4,c68bd1e,own checks,,,,,,,"make signoff's own checks on make_4: gatesim-scan, -reset, -swoff, -mbist, layout-ir, -tm2, -util, -pins, -antenna-strict pass; layout-slew 0.287 ns; layout-ir-segments VSS taps 4.38 mV against 4.32"
views_2,c68bd1e,views,,,,,,,"make views on make_4's final database: every view builds and views-check passes at all three corners"
signoff_9,c68bd1e,sign-off,0.102,,0.093,,0,772252,"signoff run on make_4 without --record, with runs/signoff.csv from signoff_8: SIGNOFF PASS, 29 checks pass (record among them)"
gr_layers_1,d98362f,global route,-0.27,,,0,,,"scratch session: the route stage's global route on make_4's tree database; tree pins over 0.15 ns 15 (0.270 ns, estimate); with set_routing_layers -clock Metal5-TopMetal1 22 (0.245 ns)"
gr_gaps_1,d98362f,global route,,,,0,,,"scratch session as gr_layers_1 with Metal2 and Metal4 blocked in the column gaps and edge strips beside the banks: tree pins over 0.15 ns 14, worst 0.678 ns (estimate)"
gr_reroute_1,d98362f,global route,-0.27,,,0,,,"scratch session as gr_layers_1, tree nets routed again after all other nets: the same routes, 0.270 ns (estimate)"
slew_route_3,d98362f,own check,,,,,,,"make layout-slew on make_4's route-stage database: 13 tree pins over 0.15 ns at the slow corner, worst 0.294 ns"
guide_1,37532bc,route,-0.10,-0.20,0.09,0,0,,"make_4's route_global database, straight guides for 31 tree nets across the bank rows, then the route stage's detailed routing and antenna rounds in a scratch session; layout-slew passes, 0.130 ns slow and 0.092 ns fast"
ir_seg_old,d98362f,own check,,,,,,,"make_4's final database with its grid removed and built again by the grid stage of d98362f, solved with own_4's load: VSS taps and TopMetal1 4.38 mV, worst 6.53 mV (as own_4)"
ir_seg_vss14,e49a87d,own check,,,,,,,"as ir_seg_old with the grid stage of e49a87d (VSS straps on TopMetal1 14 um): VSS taps and TopMetal1 3.48 mV, Metal5 5.36, vias 1.54, worst 6.35 mV; VDD 5.84, VDD_SW 3.90 mV (estimate)"
acc_1,d98362f,placement,,,,,,,"make_4's final database: the 152 named cells of each accumulator at a median of 30 to 42 um from their bank's pin edge; one cell in seven accumulators beyond 130 um"
make_5a,a0d2261,global route,-0.60,-6.25,0.10,0,,,"make from an empty folder with the wider VSS straps and the clock guides, stopped in detailed routing: removing 99 chained rebuffer cells took the remainder loop from -0.18 to -0.63 ns at global route"
make_5b,c239d7a,route,-0.17,-0.23,0.08,0,0,,"make from an empty folder (4 threads, 8 for the router): global route -0.07 ns after repair (third round with buffers), routed -0.17 ns; the ECO stopped at GRT-0703 when it removed 61 chained rebuffer cells"
make_5a2,c239d7a,route,-0.17,-0.23,0.08,0,0,,"make in make_5a's folder at c239d7a (route stage on): route.odb equal byte for byte to make_5b's; tree slew 0.112 ns slow, 0.067 ns fast at every tree pin (layout-slew on the route database); the ECO stopped as make_5b's"
make_5c,6794fd6,ECO,0.04,0.00,0.10,0,0,,"make in make_5b's folder after the ECO change (one setup round, no chain removal): ECO, final and picture stages only; 81 cells more, 308 nets rerouted, 34 tree nets on straight guides in the route stage; antenna nets 6, 0"
signoff_10,6794fd6,sign-off,0.041,,0.052,,0,772662,"make signoff --record on make_5c: SIGNOFF PASS, 28 checks; figures written to runs/signoff.csv and committed as 68f1ac0"
own_5,6794fd6,own checks,,,,,,,"make signoff's own checks on make_5c: all eleven pass; layout-slew 0.111 ns slow, 0.067 ns fast; layout-ir-segments VSS 3.64/5.38/2.01 mV; drew runs/ir_*.png"
views_3,6794fd6,views,,,,,,,"make views on make_5c's final database: every view builds and views-check passes at all three corners"
offset_1,6794fd6,own session,,,,,,,"flow's extraction of make_5c's final database in our own session: SRAM clock pins 2.112 to 2.246 ns against a register mean of 3.665 ns at the slow corner (offset 1.42 to 1.55 ns), 0.841 to 0.893 ns against 1.454 ns at the fast corner (0.56 to 0.61 ns)"
final_ctb_1,6794fd6,own session,0.04,,0.10,,,,"make_5c's final database and the final stage's extraction with and without clock_tree_built: hold -0.58 ns with the clocks ideal (as the final stage's report), +0.10 ns with them propagated"
signoff_11,68f1ac0,sign-off,0.041,,0.052,,0,772662,"make signoff at the release commit in make_5b's clean checkout (make rebuilt nothing): SIGNOFF PASS, 29 checks pass (record among them)"
own_6,68f1ac0,own checks,,,,,,,"make signoff's own checks on the released database: all eleven pass (gatesim-scan, -reset, -swoff, -mbist, layout-tm2, -util, -pins, -slew 0.111 ns, -antenna-strict 0 markers, -ir, -ir-segments VSS 3.64/5.38/2.01 mV)"
release_1,68f1ac0,release,0.041,,0.052,,0,772662,"signoff run --release on the released database: SIGNOFF PASS, 29 checks; notes: the kit's extra rules not run (over 10,000 cells), density not checked"
views_4,68f1ac0,views,,,,,,,"make views on the released database: every view builds and views-check passes at all three corners"
negative_1,68f1ac0,own checks,,,,,,,"make signoff-negative on the released database: every own check fails on its bad input (scan 3 of 3, reset, switch-off clamp removed and enabled high, MBIST stuck cell and stuck data pin, layout checks, strict antenna deck, views)"
acc_2,68f1ac0,placement,,,,,,,"the released database: the 152 named cells of each accumulator at a median of 28 to 42 um from their bank's pin edge; one cell in eight accumulators beyond 130 um"
make_6,68f1ac0,ECO,0.04,0.00,0.10,0,0,,"make from an empty folder at the release commit (4 threads, 8 for the router, 61 min): route, ECO and final databases, DEF and netlists equal byte for byte to make_5c's; the GDS differs only in the dates of its BGNLIB record and its 256 BGNSTR records"
tests_10,68f1ac0+af064ec,function,,,,,,,"release 1.0's RTL with release 1.1's testbench and bank model: bench 12 of 16; mbist and workload_mbist fail (a bank read and written at one edge 32704 times), bank_ops fails (a clear dropped without CLEAR_LATE), resets fails (a write taken from offset 6 with a 7-cycle reset and from 9 with 4; a read from 5 and from 7)"
tests_11,af064ec,function,,,,,,,"release 1.1's RTL: bench 16 of 16; bank_ops runs/dropped/waits at every command; resets taken from offset 3 at every length, writes and reads"
function_5,af064ec,function,,,,,,,"lock, design, bench, coverage and mutants on release 1.1's RTL: lines 99.33%, branches 99.04%, mutants 100% and control 100%"
mutants_hand_1,af064ec,function,,,,,,,"six hand-made mutants of release 1.1's changed lines each fail the bench (MBIST read in the write cycle, MBIST left out of the firing-cycle flag, the flag without bank_busy, the request synchronizer reset again, reply following the request alone, awake left out of the take)"
gatesim_10,68f1ac0+e74b66d,own checks,,,,,,,"gatesim-mbist and gatesim-reset of release 1.1 on release 1.0's final netlist: MBIST fails (2044 cycles, 32704 bank cycles with a read and a write); reset fails at 8 of 84 points (reply data changed 72 ns after the reply, before the ring's capture), on the RTL too"
power_10c,68f1ac0+af064ec,power,,,,,,,"signoff --only power on release 1.0's final database with the clear window taken from the clear's own latch (28053.4 to 31509.4 ns): 131.15 mW; the recorded 109.3 mW came from a window one ring frame early, which held 1039 ns before the clear"
power_10m,68f1ac0+751ba74,power,,,,,,,"signoff --only power on release 1.0's final database over its memory test (19 to 3076 cycles after the request; a bench copy with the 1.1 checks of the test taken out): 165.57 mW, above the clear's 131.15"
irseg_10c,68f1ac0,own check,,,,,,,"layout-ir-segments on release 1.0's final database at 1.25 times power_10c: VDD 6.16 mV, VDD_SW 4.32 mV, VSS 7.42 mV (3.52/5.97/2.01); every segment within its share"
skew_gr,68f1ac0+patch,global route,-0.22,-0.22,0.10,0,,,"the remainder loop's registers and cfg_bin_width on two shared leaves, the SW rd_data registers clocked later, on release 1.0's tree: loop path -0.245 to -0.031 ns before repair at global route; after repair -0.22 ns on one endpoint whose path a rebuffer chain of the third repair round carries (base -0.07)"
make_7,7ad5d6b,ECO,0.18,0.00,0.10,0,0,,"make from an empty folder at release 1.1's RTL (4 threads, 8 for the router): global route +0.32 ns after repair, routed +0.21 ns (hold +0.08), ECO +0.18 ns and +0.10 ns; remainder loop +0.685 ns and rd_sel to rd_data +0.298 ns at the route stage (slow extraction, own session)"
make_8,7ad5d6b+patch,ECO,-0.23,-0.23,0.10,0,0,,"make_7's placement with the shared leaves and the later rd_data clock: remainder loop's clock pessimism credit 0.337 ns against 0.141 and slack +0.653 ns at the route stage, rd_sel to rd_data +0.114 ns; routed +0.11 ns; the ECO ended at -0.23 ns on an MBIST fail flop in u_octet_sw; not kept"
signoff_12,751ba74,sign-off,0.183,,0.072,,0,771902,"make signoff on make_7's final database: SIGNOFF FAIL, 28 checks pass, record fails (release 1.0's figures); own checks: gatesim-reset fails on the RTL's random start (an assertion's own history register loaded at random), the others pass"
signoff_13,e74b66d,sign-off,0.183,,0.072,,0,771902,"make signoff --record on make_7's final database: SIGNOFF PASS, 28 checks; figures written to runs/signoff.csv; setup +0.183 ns (func) and +0.222 ns (func_swoff) slow, hold +0.072 ns fast; 131.06 mW over the clear window"
own_7,e74b66d,own checks,,,,,,,"make signoff's own checks on make_7's final database: ten pass (gatesim-scan, -reset, -swoff, -mbist, layout-tm2, -util, -pins, -slew 0.113 ns, -antenna-strict 0 over the ratio, -ir VSS 0.54%); layout-ir-segments misses on VSS vias and rails, 2.42 mV against 2.16 mV (VDD 6.08, VDD_SW 4.13, VSS 7.24 mV in all)"
power_11m,e74b66d,power,,,,,,,"signoff run signoff/negombo_mev_mbist.toml --only power on make_7's final database: 124.38 mW over the memory test (21005.4 to 61813.4 ns), below the clear window's 131.06 mW"
make_9,e74b66d+patch,clock tree,-0.04,-0.05,0.05,,,,"make_7's placement with the shared leaves alone (no later rd_data clock): stopped in the route stage to free memory for sign-off; not judged"
signoff_14,dc3ca9b,sign-off,0.183,,0.072,,0,771902,"make signoff at the release commit on make_7's database (make rebuilt nothing; SIGNOFF_JOBS=4): SIGNOFF PASS, 29 checks pass (record among them)"
own_8,dc3ca9b,own checks,,,,,,,"make signoff's own checks on release 1.1's database: ten pass (gatesim-scan 16 chains, -reset with 727 read replies held until captured, -swoff, -mbist 5120 operation cycles and none overlapping, layout-tm2, -util 53.4%, -pins, -slew 0.113 ns, -antenna-strict 0 over the ratio, -ir VSS 0.54%); layout-ir-segments open: VSS vias and rails 2.42 mV against 2.16 mV"
release_2,dc3ca9b,release,0.183,,0.072,,0,771902,"signoff run --release on release 1.1's database: SIGNOFF PASS, 29 checks; notes: the kit's extra rules not run (over 10,000 cells), density not checked"
views_5,dc3ca9b,views,,,,,,,"make views on release 1.1's database: every view builds and views-check passes at all three corners"
negative_2,dc3ca9b,own checks,,,,,,,"make signoff-negative on release 1.1's database: every own check fails on its bad input (scan 3 of 3, reset with ro_valid's reset lost and with 1.0's crossing, switch-off clamp, MBIST stuck cell, stuck data pin, read enable tied high and done flop tied low, layout checks, strict antenna deck, views)"
extra_10,68f1ac0,DRC,,,,,,,"signoff run with the kit's extra rules (--only drc) on release 1.0's GDS: main parts and four extra parts without a marker; the front-end part and the LU.c latch-up part not ended after 2 h 23 min, stopped to free memory"
extra_11,dc3ca9b,DRC,,,,,,,"signoff run signoff/negombo_mev_extra.toml --only drc on release 1.1's GDS (from 15:55, 4 jobs): main parts, the back-end part, three latch-up parts and the front-end part (179 rules, flat, 10418 s) without a marker; the LU.c/LU.c1 part not ended after 3 h 12 min"
make_10,dc3ca9b+pdn,ECO,-0.33,,0.10,0,,,"make_7's floorplan with the switched grid's VSS strap offset taken modulo the pitch (a strap at x = 1707.7 um), built again from the power grid: routed -0.06 ns, ECO -0.33 ns (flow's extraction); not signed off"
irseg_10fix,dc3ca9b+pdn,own check,,,,,,,"signoff --only power (130.96 mW) and layout-ir-segments on make_10's final database: VDD 6.02, VDD_SW 4.79, VSS 6.56 mV; VSS vias and rails 1.24 mV against 2.16 (2.42 in make_7); every segment within its share"
deck_1,dc3ca9b,DRC,,,,,,,"the kit's maximal deck (sg13g2_maximal.drc, extra rules) run by hand with KLayout in deep mode on four threads on release 1.1's checked GDS: no rule had written its output after 4 h 04 min, when it was stopped to free memory (a first attempt to stop it after 85 min missed the process)"
extra_12,dc3ca9b,DRC,,,,,,,"signoff run signoff/negombo_mev_extra.toml --only drc on release 1.1's GDS again (from 19:53, 4 jobs): main parts, the back-end part, three latch-up parts and the front-end part (8862 s) without a marker; the LU.c/LU.c1 part not ended after 4 h 35 min, when this row was written"
make_11,fd91930,ECO,0.12,0.00,0.10,0,0,,"make at fd91930 on make_10's routed database (the ECO alone, in rounds): round 1 -0.33 ns, round 2 +0.04 ns, round 3 +0.12 ns (flow's extraction); the script of that commit printed its figures in seconds and took round 1, so round 3's database went to the final stage by hand"
signoff_15p,fd91930,sign-off,0.125,,0.083,,1,772630,"signoff run --only timing,routing,antenna,placement,drc on make_11's final database: setup +0.125 ns func, +0.411 ns func_swoff, +17.31 ns scan_shift (slow); hold +0.083 ns func and scan_shift, +0.104 ns func_swoff (fast); routing fails on one TopMetal1 spacing (also TM1.b in DRC) and DRC on V1.a to V4.a, 34 cuts each, at the fence's north edge; not a sign-off"
check_1,fd91930,router check,,,,,,,"drt::check_drc over make_11's routed block in 30 s: one TopMetal1 spacing marker between net19045 and u_octet_sw._5204_, which the router's own count had missed; destroying both nets' wires and routing them again cleared it"
make_12,fd91930,route,,,,,,,"make from an empty folder at fd91930: stopped in routing once signoff_15p had found the grid's double via arrays"
make_13,73470c0,route,,,,,,,"make at 73470c0 in make_12's folder, from the power grid (64 half-height via arrays removed): the kernel's OOM killer ended its router (19.4 GB) beside make_14's router, deck_1 and extra_12"
make_14,73470c0,ECO,,,,,,,"make from an empty folder at 73470c0: global route +0.32 ns after repair, no overflow; routed -0.10 ns (hold +0.09); ECO round 1 -0.59 ns; round 2 stopped on RSZ-0074 (also at d75fe64)"
eco_r2test,d75fe64,ECO,,,,,,,"the ECO's second round alone on make_14's round 1, in a folder of its own: with a whole global route first, RSZ-0074 again; with placement estimates, a crash in buffer removal; with sizing and pin swaps only (70e3d1f), +0.09 ns"
make_14b,70e3d1f,ECO,0.09,0.00,0.10,0,0,,"make at 70e3d1f in make_14's folder (the ECO and the final stage ran again): round 1 -0.59 ns, round 2 +0.09 ns and hold +0.10 ns (flow's extraction), 12 cells resized; the router's checker found no marker in either round; final stage +0.09 ns / +0.10 ns"
paths_14,70e3d1f,own session,,,,,,,"flow's final extraction of make_14b at the slow corner alone in our own session: remainder loop +0.535 ns (launch 3.743, capture 3.439 ns, credit 0.144 ns), rd_sel to rd_data +0.156 ns; SRAM clock pins 2.048 to 2.188 ns against a register mean of 3.662 ns (offset 1.47 to 1.61 ns); with the fast corner alone 0.898 to 0.954 ns against 1.603 ns (offset 0.65 to 0.71 ns)"
signoff_15,70e3d1f,sign-off,0.092,,0.078,,0,772610,"make signoff SIGNOFF_ARGS=--record on make_14b's final database (SIGNOFF_JOBS=4): SIGNOFF PASS, 28 checks; figures written to runs/signoff.csv (committed as 04c8c53); 130.97 mW over the clear window"
own_9,70e3d1f,own checks,,,,,,,"make signoff's own checks on make_14b's final database: all eleven pass (gatesim-scan 16 chains, -reset 727 read replies held until captured, -swoff, -mbist 5120 operation cycles and none overlapping, layout-tm2, -util 53.4%, -pins, -slew 0.114 ns, -antenna-strict 0 markers, -ir VSS 0.49%, -ir-segments VSS vias and rails 1.24 mV and VDD_SW vias and rails 1.88 mV against 2.16 mV)"
signoff_16,04c8c53,sign-off,0.092,,0.078,,0,772610,"make signoff at the release commit on make_14b's database (make rebuilt nothing; SIGNOFF_JOBS=4): SIGNOFF PASS, 29 checks pass (record among them); setup +0.092 ns func, +0.419 ns func_swoff, +17.24 ns scan_shift (slow); hold +0.078 ns func and scan_shift, +0.104 ns func_swoff (fast); 43,330 placed cells"
own_10,04c8c53,own checks,,,,,,,"make signoff's own checks on release 1.2's database: all eleven pass with the figures of own_9; layout-ir VDD 4.82, VDD_SW 3.83, VSS 5.25 mV at the workload; layout-ir-segments VDD 6.02, VDD_SW 4.79, VSS 6.56 mV at 1.25 times it"
power_14m,04c8c53,power,,,,,,,"signoff run signoff/negombo_mev_mbist.toml --only power on make_14b's final database: 124.29 mW over the memory test (21005.4 to 61813.4 ns), below the clear window's 130.97 mW"
views_6,04c8c53,views,,,,,,,"make views on release 1.2's database: every view builds and views-check passes at all three corners"
extra_13,04c8c53,DRC,,,,,,,"signoff run signoff/negombo_mev_extra.toml --only drc on release 1.2's GDS (from 23:09, 4 jobs): main parts (front, back, wells), the back-end part (567 s) and three latch-up parts (813 to 1416 s) without a marker; the front-end part and the LU.c/LU.c1 part not ended after 1 h 10 min, when this row was written"
negative_3,04c8c53,own checks,,,,,,,"make signoff-negative on release 1.2's database: every own check fails on its bad input (scan 3 of 3, reset with ro_valid's reset lost and with 1.0's crossing, switch-off clamp, MBIST stuck cell, stuck data pin, read enable tied high and done flop tied low, layout checks, strict antenna deck, views)"
ci_5,04c8c53,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass"
release_3,04c8c53,release,0.092,,0.078,,0,772610,"signoff run --release on release 1.2's database: SIGNOFF PASS, 29 checks; notes: the kit's extra rules not run (over 10,000 cells), density not checked"
ci_6,dcee77e,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass"
trace_1,04c8c53,IR,,,,,,,"the worst VDD_SW node's path in own_10's solver dump (1.2) and in release 1.1's own check's dump, link by link with the split's rules: 1.38 of 1.2's 1.88 mV vias and rails on one Metal1 link of 0.055 S at x = 1730.7 um, where two abutting cells' VDD pin fingers overlap by 0.01 um on a continuous rail (1.1: 0.49 of 0.81 mV on a 0.16 S link); 197 Metal1 links under 0.1 S on VDD_SW"
acc_3,04c8c53,placement,,,,,,,"release 1.2's database (make_14b): each accumulator's 152 named cells at a median of 32 to 51 um from its bank's pin edge (distance from cell centre to the edge's segment); beyond 130 um: the MBIST fail flag of 12 of 16 accumulators (up to 958 um) and 8 data registers of u_octet_ao bank 2 (up to 167 um)"
acc_3b,68f1ac0,placement,,,,,,,"acc_3's script on release 1.0's database (make_5c): medians 32 to 52 um; beyond 130 um only the MBIST fail flag of 12 of 16 accumulators (up to 984 um)"
make_16,76496a4,final,0.09,0.00,0.10,0,0,,"make from an empty folder at 76496a4 (the build's files as at 04c8c53), 01:24 to 02:43: global route +0.32 ns, routed -0.10 ns, ECO round 1 -0.59 ns, round 2 +0.09 ns and hold +0.10 ns; final database, DEF and netlist byte for byte make_14b's, GDS equal but for the dates of 1 BGNLIB and 254 BGNSTR records"
signoff_17,76496a4,sign-off,0.092,,0.078,,0,772610,"make signoff on make_16's database (SIGNOFF_JOBS=4): SIGNOFF PASS, 29 checks pass (record among them), every figure as signoff_16"
own_11,76496a4,own checks,,,,,,,"make signoff's own checks on make_16's database: all eleven pass with the figures of own_10"
views_7,76496a4,views,,,,,,,"make views on make_16's database: every view builds and views-check passes at all three corners"
negative_4,76496a4,own checks,,,,,,,"make signoff-negative on make_16's database: every own check fails on its bad input (47 cases)"
release_4,76496a4,release,0.092,,0.078,,0,772610,"signoff run --release on make_16's database: SIGNOFF PASS, 29 checks; notes: the kit's extra rules not run (over 10,000 cells), density not checked"
ci_7,0678e41,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass"
extra_14,04c8c53,DRC,,,,,,,"signoff run signoff/negombo_mev_extra.toml --only drc on release 1.2's GDS (from 01:24, 4 jobs, beside make_16 and its sign-off): every part without a marker, the front-end part after 10,442 s; the LU.c/LU.c1 part not ended after 4 h 20 min, when this row was written"
lu_1,04c8c53,DRC,,,,,,,"by hand, not a check: the kit's maximal deck cut to its layer derivations and LU.c/LU.c1, in KLayout's flat mode with 400 um tiles, 20 um borders and 6 threads, on make_16's GDS: no output after 75 min, 33 GB, stopped to keep memory for extra_14"
ci_8,b95d66a,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass"
proof_13,62f6937,formal,,,,,,,"make proof on release 1.3's RTL: the accumulator proof by k-induction and its cover pass, and its three mutants are caught (count_exact at steps 19 and 17, ports_apart at step 11)"
tests_12,1552b30+57d192e,function,,,,,,,"release 1.2's RTL with release 1.3's testbench, model and cases: bench 14 of 16; gates fails (run E: STATUS 00000002 and EVENTS_ACCEPTED 0 after the markers at a00fa0, expected 00000000 and 1), registers fails (stop: STATUS 00000005 and EVENTS_ACCEPTED 1, expected 00000000 and 0); first_word_start and first_word_start_edge pass alone"
tests_13,57d192e,function,,,,,,,"release 1.3's RTL: bench 16 of 16; the twelve runs take 11.2 s of simulation together"
reset_12,1552b30+d91d135,own checks,,,,,,,"gatesim-reset of d91d135 on release 1.2's RTL: fails at the read case (the read returned 000138ff, neither 0010007f nor 00013880); with 1.3's mev_cdc alone in 1.2's RTL it fails at the increment case (bin 0 of bank 3 changed from 03000000 to 00000000, 1 wrong of 8192 words)"
reset_13,d91d135,own checks,,,,,,,"gatesim-reset of d91d135 on release 1.3's RTL (46 s) and on make_17's final netlist (503 s): passes, both new cases with outcome AW (read taken after the reset, increment written); gatesim-reset-negative fails as it must on all four bad inputs"
function_6,62f6937+tb,function,,,,,,,"lock, design, bench, coverage and mutants on release 1.3's RTL with the testbench before run F: lines 99.34%, branches 99.04%, mutants 29 of 30 and control 20 of 20; survivor 23, cmd_time[0] stuck at 1 in the arming compare of u_event.time_past"
mutant_f1,57d192e+run F,function,,,,,,,"survivor 23 by hand (time_past on {cmd_time[23:1], 1'b1}) with run F added to +test=gates: bench 16 of 16, the mutant survives; with the stored start time's bit 0 forced as well, run F fails"
mutants_hand_2,d91d135,function,,,,,,,"five hand-made mutants of 1.3's changed lines: start's or stop's recorded flag unused (gates run E, registers), executed access not held (CMD_REFUSED in five runs and the reset bench), arming compare without the first-word condition (first_word_start) fail the bench; awake left out of the delayed reply passes the bench and fails gatesim-reset at the read case"
make_17,62f6937,final,0.106,0.00,0.10,0,0,,"make from an empty folder at 62f6937, 13:26 to 14:59 (four threads, eight for the router): global route +0.42 ns without overflow, routed +0.01 ns, ECO round 1 -1.20 ns (u_octet_sw.rd_data), round 2 -0.001 ns, round 3 +0.106 ns taken, hold +0.10 ns; router and checker without markers"
signoff_18,57d192e,sign-off,0.106,,0.077,,0,771893,"make signoff SIGNOFF_ARGS=--record on make_17's database (SIGNOFF_JOBS=4): SIGNOFF PASS, 28 checks, record not applicable; wrote runs/signoff.csv"
own_12,57d192e,own checks,,,,,,,"make signoff's own checks in signoff_18 (the reset bench without the U2 and U3 cases): all eleven pass"
extra_15,57d192e,DRC,,,,,,,"signoff run signoff/negombo_mev_extra.toml --only drc on make_17's GDS (3 jobs, from 15:25 beside signoff_18): stopped after 22 min with no part ended, to keep memory for signoff_19 and release_5"
signoff_19,f5dd8d5,sign-off,0.106,,0.077,,0,771893,"make signoff at the release commit on make_17's database (SIGNOFF_JOBS=4): SIGNOFF PASS, 29 checks pass (record among them); setup +0.106 ns func, +0.144 ns func_swoff, +17.30 ns scan_shift (slow); hold +0.077 ns func and scan_shift, +0.081 ns func_swoff (fast); 130.82 mW; 43,338 placed cells, 3.447 m, 330,945 vias; lines 99.34%, branches 99.04%, mutants 29 of 30 (survivor 23), control 20 of 20"
own_13,f5dd8d5,own checks,,,,,,,"make signoff's own checks on release 1.3's database: all eleven pass; gatesim-reset with the U2 and U3 cases on the final netlist; layout-ir VDD 4.92, VDD_SW 3.73, VSS 5.17 mV at the workload; layout-ir-segments VDD 6.15, VDD_SW 4.66, VSS 6.46 mV at 1.25 times it; tree pin slew at most 133 ps"
release_5,f5dd8d5,release,0.106,,0.077,,0,771893,"signoff run --release on release 1.3's database: SIGNOFF PASS, 29 checks; notes: the kit's extra rules not run (over 10,000 cells), density not checked"
paths_17,f5dd8d5,own session,,,,,,,"flow's final extraction of make_17 at the slow corner alone in our own session: SRAM clock pins 2.064 to 2.206 ns against a mean of 3.661 ns over the 5,956 flops of core_clk (offset 1.46 to 1.60 ns); remainder loop +0.64 ns; rd_sel to rd_data +0.11 ns (u_octet_sw) and +0.14 ns (u_octet_ao)"
power_17m,f5dd8d5,power,,,,,,,"signoff run signoff/negombo_mev_mbist.toml --only power on make_17's final database: 124.39 mW over the memory test (21005.4 to 61813.4 ns), below the clear window's 130.82 mW"
views_8,f5dd8d5,views,,,,,,,"make views on release 1.3's database: every view builds and views-check passes at all three corners"
negative_5,f5dd8d5,own checks,,,,,,,"make signoff-negative on release 1.3's database: every own check fails on its bad input (49 cases), among them the reset bench on 1.3's RTL with the reply raised at the execute edge and with data_inc cleared asynchronously"
acc_4,f5dd8d5,placement,,,,,,,"by hand on make_17's final database: the 152 cells named after each accumulator (its registers), distance from the bank's signal pin edge: medians 31.6 to 65.8 um; beyond 130 um the fail flag of 12 accumulators, 34 cells of u_octet_ao bank 2 (write, forward and earlier-data registers, up to 245 um) and 14 of its bank 3 (up to 305 um); another script than acc_3, so not comparable with it"
ci_9,543d5b8,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass (851 s)"
ci_10,af114ce,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass (839 s)"
extra_15b,f5dd8d5,DRC,,,,,,,"signoff run signoff/negombo_mev_extra.toml --only drc on make_17's GDS (3 jobs, from 16:15): the main rules' front, back and wells parts and the extra rules' parts 1, 2, 3 and 5 without a marker by 17:25, the extra rules' front-end part without a marker at 18:28 (2 h 13 min); the LU.c/LU.c1 part not ended after 2 h 14 min, when this row was written"
mutant_26,2c2acd2+tb,function,,,,,,,"rtl/mev_readout.sv line 140 with 'phase == IDLE' inverted (a waiting SW-only clear request dropped while a bank operation runs), built by hand with signoff's bench command: the bench of 2c2acd2 passes all twelve runs; the bench of 7f71b43 fails switching (DRAIN after the held readout: STATUS 00000100 never showed 00000200) and passes the other eleven"
tests_14,7f71b43,function,,,,,,,"make bench: 16 of 16; the twelve runs take 12.6 s of simulation together beside make_18"
function_14,7f71b43,function,,,,,,,"make function: lines 99.34%, branches 99.04%, mutants 29 of 30 (survivor 23) and control 20 of 20, as function_6"
ci_11,7f71b43,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass (1722 s, beside make_18)"
make_18,7f71b43,final,0.106,0.00,0.10,0,0,,"make from an empty folder at 7f71b43 on another machine, 23:53 to 02:43 (four threads, eight for the router): router without markers; ECO round 1 -1.20 ns, round 2 -0.00 ns, round 3 +0.11 ns taken, as make_17"
signoff_20,7f71b43,sign-off,0.106,,0.077,,0,771893,"make signoff on make_18's database (SIGNOFF_JOBS=4): SIGNOFF PASS, 30 checks pass, lock and record among them; every recorded figure equals runs/signoff.csv; gatesim 24 of 24 with the new switching case on both netlists"
own_14,7f71b43,own checks,,,,,,,"make signoff's own checks on make_18's database: ten of eleven pass with the figures of own_13; gatesim-reset passes on the RTL and fails on the final netlist: vvp timed out after 1200 s (beside the signoff command)"
reset_14,7f71b43,own checks,,,,,,,"make gatesim-reset alone on make_18's database: the RTL run passes (90 s of simulation); the final netlist's run fails, vvp timed out after 1200 s (1,353 s for the target)"
reset_14b,7f71b43,own checks,,,,,,,"by hand, outside the check: vvp of gatesim-reset's compiled final-netlist bench from reset_14 without the time limit: exit status 0 after 1,663 s, the one pass line (outputs unknown at 0 of 184,723 cycles), no GATESIM FAIL, gatesim/model_errors.py 0; not a pass of the check"
ci_12,18fafca,CI,,,,,,,"bash .ci/run in a clean clone with an empty environment: 9 of 9 steps pass (1908 s)"
