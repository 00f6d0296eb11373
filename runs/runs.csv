run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_d4,f877103,synthesis,,,,,,3010987,first synthesis at depth 4: 38566 cells (35241 logic)
synth_d2,f877103,synthesis,,,,,,2932353,depth 2 chosen: 33725 cells (30819 logic)
place_a,70b9e45,placement,-0.60,-3.23,,,,3051091,accumulator increment loop (carry chain) in u_octet_sw
place_b,70b9e45+incrementer,placement,-0.54,-12.04,,,,3051441,readout read path rd_sel to ro_data across the die
place_c,8d9f48d,placement,-0.13,-0.25,,,,3050659,5 endpoints; SW accumulator loops spread over two channels
