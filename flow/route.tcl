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

# SRAM DIODES
sram_diodes
gather_fence_cells
connect_supplies
legalize_by_domain

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow: global_route stops the stage
# with an error if any is left.
global_route -congestion_iterations 30 -congestion_report_file $out_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route_global_before

# REPAIR AT GLOBAL ROUTE
# The router and sign-off inherit every miss of the global routes, so the clock tree's slew, the
# electrical limits, setup and hold are repaired here on global-route parasitics. The resizer
# routes each net that it changes again. The tree's new buffers, and the nets of every cell that
# legalization moves, are routed again by the incremental global route. Supplies are connected
# once it has ended. Edits made outside the resizer (new tree buffers, supply pins) leave its
# parasitics marked stale, and only a placement estimate clears that mark (EST-0104 otherwise), so
# one comes before each new estimate from the global routes. Tree buffers are sized for 0.10 ns
# here: a core_clk net that the global routes put at 0.122 ns came out at 0.169 ns after routing.
proc legalize_rerouted {title} {
  global out_dir
  gather_fence_cells
  legalize_by_domain
  global_route -end_incremental -congestion_report_file $out_dir/route_congestion_$title.rpt
  connect_supplies
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

global_route -start_incremental
repair_clock_slew 0.10
legalize_rerouted clock

repair_electrical
global_route -start_incremental
legalize_rerouted electrical

global_route -start_incremental
repair_clock_slew 0.10
legalize_rerouted clock_again

set setup_margin 0.5
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
set repaired [sta::worst_slack -max]
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,clone,split"
# Chains on a critical path carry it: with the first layout after the wider VSS straps, 99 cells
# removed took the bin division's remainder loop from -0.18 to -0.63 ns here. Buffering then
# comes back in one more round.
if {[sta::worst_slack -max] < $repaired - 0.02} {
  puts [format "repair: %.3f ns after the chains went, against %.3f ns; buffers allowed again" [sta::worst_slack -max] $repaired]
  repair_timing -setup -setup_margin $setup_margin
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
legalize_rerouted timing
check_placement -verbose
report_stage route_global_timing

# ANTENNAS AT GLOBAL ROUTE
repair_antennas_global

# CLOCK NETS ACROSS THE BANKS
# On the third layout the tree nets that join two channels came out of the router at up to
# 0.294 ns of slew (route stage, slow corner). With guides straight over the banks, the same
# database routed to 0.130 ns at every tree pin (run guide_1).
straight_clock_guides
write_guides $out_dir/route.guide
write_db $out_dir/route_global.odb

# DETAILED ROUTE
route_detailed $out_dir/route_drc.rpt
connect_supplies

write_db $out_dir/route.odb

# EXTRACTION
extract_routed route
report_stage route_timing
