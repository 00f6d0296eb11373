set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set final_dir $out_dir/final
file mkdir $final_dir

# FILL
# The fill is placed anew, so that the final database holds the committed fill list whatever the
# routing and ECO stages placed, and no fill overlaps a cell. Fill cells have no pins and only
# the rails' shapes, so the routed wires do not change.
remove_fillers
place_fill

# SUPPLY COUNT
# Every cell inside the fence is on VDD_SW and every other cell on VDD, fill included.
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set counts [dict create inside_sw 0 inside_vdd 0 outside_sw 0 outside_vdd 0 unconnected 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                    && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "POWER" && [$iterm getNet] != "NULL"} {
      set supply [[$iterm getNet] getName]
    }
  }
  if {$supply eq ""} {
    if {[llength [lsearch -all -inline [lmap m [[$inst getMaster] getMTerms] {$m getSigType}] POWER]] > 0} {
      dict incr counts unconnected
    }
    continue
  }
  dict incr counts [expr {$inside ? "inside" : "outside"}]_[expr {$supply eq "VDD_SW" ? "sw" : "vdd"}]
}
puts "supply: [dict get $counts inside_sw] cells in the fence on VDD_SW, [dict get $counts outside_vdd] outside on VDD"
set misplaced [expr {[dict get $counts inside_vdd] + [dict get $counts outside_sw] + [dict get $counts unconnected]}]
if {$misplaced > 0} {
  puts "FAIL supply: $counts"
  exit 1
}

# OUTPUTS
write_db $final_dir/$::env(DESIGN).odb
write_def $final_dir/$::env(DESIGN).def
write_verilog $final_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd $final_dir/$::env(DESIGN)_pg.v

# TIMING WITH EXTRACTED PARASITICS
# A first look only. Sign-off extracts again and times each mode and corner in its own session.
extract_routed final
set report $out_dir/final_timing.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner fast >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -20 $report]
