source $::env(FLOW_DIR)/setup.tcl
load_stage global
set block [ord::get_db_block]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical
gather_fence_cells
connect_supplies
legalize_by_domain

# TIMING REPAIR
# repair_timing can string dozens of rebuffer cells in series on one path and then give up on it
# (120 to 520 such cells on this design). Runs of four or more are removed (remove_rebuffer_chains
# in setup.tcl), and a second pass repairs without buffering.
estimate_parasitics -placement
repair_timing -setup
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split"
repair_electrical
gather_fence_cells
connect_supplies
legalize_by_domain
optimize_mirroring
check_placement -verbose
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
set report $out_dir/placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format short >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -2 $report]

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
