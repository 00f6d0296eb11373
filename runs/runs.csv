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
