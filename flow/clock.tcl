source $::env(FLOW_DIR)/setup.tcl
load_stage placed
set block [ord::get_db_block]

# CLOCK TREE
# IHP's Liberty limits fanout to 8, on clock nets too, so leaf clusters hold at most 8 sinks.
# The early branch to the SRAM clock pins is not built yet: every sink is balanced alike.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
gather_fence_cells
connect_supplies
legalize_by_domain

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that clocks propagate and port delays
# count from the mean arrival at the registers.
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.05
gather_fence_cells
connect_supplies
legalize_by_domain
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $out_dir/clock_timing.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report

write_db $out_dir/clock.odb
