set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage clock
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_timing

# ROUTING LAYERS
# Signals on Metal2 to TopMetal1. Less is taken off Metal2 and Metal3 than at placement, and
# nothing above them. After three rounds of global routing, the placement's adjustments left
# 2,195 gcells of overflow, mostly where the SW channels meet the fence's west edge, and these
# 267.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# GLOBAL ROUTE
# Five rounds, and then detailed routing starts from what overflow is left (258 gcells, 152 of
# them on Metal5, where the SW channels meet the fence's west edge). Thirty rounds left 114 and
# took 20 minutes, and the antenna repair's own rerouting after them did not finish in 30 more.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $out_dir/route_congestion.rpt \
  -verbose
write_guides $out_dir/route.guide

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $out_dir/route_global_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
puts [exec cat $report]

# FILL
# Plain fill cells, no decap, go in before detailed routing. Those in the fence's rows join PD_SW
# and take VDD_SW.
proc place_fill {} {
  set block [ord::get_db_block]
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
  set group [$block findGroup PD_SW]
  set switched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" || [$inst getGroup] != "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr switched
    }
  }
  puts "fill: $switched fill cells in the fence joined PD_SW"
  connect_supplies
}
place_fill

write_db $out_dir/route_global.odb

# DETAILED ROUTE
# ROUTE_ITERATIONS bounds the router's rounds. On this placement each round took 7 to 12 minutes
# on eight threads, and markers fell from 30,873 after the first to 4,518 after the sixth.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1

# ANTENNAS
# Diodes go in only where the routed wires break the rule, and those nets are routed again.
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  gather_fence_cells
  connect_supplies
  legalize_by_domain
  place_fill
  detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
  check_antennas
}

write_db $out_dir/route.odb
