run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_d4,f877103,synthesis,,,,,,3010987,first synthesis at depth 4: 38566 cells
synth_d2,f877103,synthesis,,,,,,2932353,depth 2 chosen: 33725 cells (30819 logic)
