name,figure,value
negombo_mev,bench_clear_end_ns,31509.4
negombo_mev,bench_clear_start_ns,28053.4
negombo_mev,bench_cycles,44486
negombo_mev,bench_mbist_end_ns,61813.4
negombo_mev,bench_mbist_start_ns,21005.4
negombo_mev,bench_merge_rate,1
negombo_mev,cell_area_um2,771893
negombo_mev,core_area_um2,5.94992e+06
negombo_mev,die_area_um2,6.17796e+06
negombo_mev,excepted_endpoints,1128
negombo_mev,exceptions,20
negombo_mev,hold_slack_ns,0.076609
negombo_mev,max_delays_ns,48
negombo_mev,period_ns,8
negombo_mev,power_mw,130.819
negombo_mev,setup_slack_ns,0.106271
negombo_mev,synth_cells,33797
negombo_mev,timed_endpoints,36833
negombo_mev,wire_length_um,3.44732e+06
