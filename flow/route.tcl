set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage clock
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_timing

# ROUTING LAYERS
# Signals on Metal2 to TopMetal1. Less is taken off Metal2 and Metal3 than at placement, and
# nothing above them. With the placement's adjustments, global routing of the first layout (90 um
# channels) left 2,195 gcells of overflow after three rounds where the SW channels meet the
# fence's west edge; on the 120 um channels these adjustments leave none.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow: global_route stops the stage
# with an error if any is left.
global_route -congestion_iterations 30 -congestion_report_file $out_dir/route_congestion.rpt -verbose
write_guides $out_dir/route.guide

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $out_dir/route_global_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
puts [exec cat $report]

# ANTENNAS AND FILL
# Diodes go in where the global routes break the antenna rule (repair_antennas_global in
# setup.tcl), then plain fill cells, no decap, before detailed routing (place_fill).
repair_antennas_global
place_fill

write_db $out_dir/route_global.odb

# DETAILED ROUTE
# ROUTE_ITERATIONS bounds the router's rounds (route_detailed in setup.tcl); on the second layout
# the router reached no marker after 19 rounds, in 12 minutes on eight threads.
route_detailed $out_dir/route_drc.rpt

write_db $out_dir/route.odb
