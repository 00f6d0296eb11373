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
