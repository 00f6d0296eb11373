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
# (120 to 520 such cells on this design). Runs of four or more are removed, and a second pass
# repairs without buffering. Shorter runs are kept, as they drive long wires.
proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}
estimate_parasitics -placement
repair_timing -setup
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  # A run starts at a rebuffer cell unless it is the only load of a rebuffer cell before it. A
  # run that starts behind a rebuffer cell with two loads is a run of its own.
  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match rebuffer* [$driver getName]] && [single_load $driver] == $inst} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }
  set run [list [$inst getName]]
  set next [single_load $inst]
  while {$next != "" && [string match rebuffer* [$next getName]]} {
    lappend run [$next getName]
    set next [single_load $next]
  }
  if {[llength $run] >= 4} {
    lappend chained {*}$run
  }
}
puts "repair: [llength $chained] chained rebuffer cells removed"
# remove_buffers with no names would strip every buffer in the block.
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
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
