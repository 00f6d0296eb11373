set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_timing

# ECO ON THE ROUTED DATABASE
# Repair works against the routing stage's extraction (extract_routed in setup.tcl), and the nets
# that it changes are routed again.

# Each net's pins, with their cells' masters and places. A net whose entry changes is routed again.
proc net_pins {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entry [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route_$corner.spef
}
report_stage eco_before

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# REPAIR
# The tree's slew and the electrical limits first, then setup, one round with new buffers, whose
# runs of four or more are removed, and one without, then hold with the scan enable and test mode
# free. The global routes are held open meanwhile, so that only the nets that change are routed
# again. Tree buffers are sized only close to the SDC's 0.15 ns.
global_route -start_incremental
repair_clock_slew 0.145
repair_electrical
repair_timing -setup -setup_margin 0.1
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,clone,split"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
# Cells that kept their master and place are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
gather_fence_cells
legalize_by_domain
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# The wires of each net whose pins changed or moved go, and those nets alone are routed again.
set pins_after [net_pins]
set changed 0
dict for {name entry} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $entry} {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set cells_after [llength [$block getInsts]]
puts "eco: [expr {$cells_after - [dict size $cells_before]}] cells more, $changed nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
connect_supplies
route_detailed $out_dir/eco_drc.rpt
connect_supplies

write_db $out_dir/eco.odb
extract_routed eco
report_stage eco_after
