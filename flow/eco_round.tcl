# ONE ROUND OF THE ECO
# flow/eco.tcl runs each round in a session of its own: extraction drops the routed wires' patches
# from the database in memory, so no database is written in a session after its extraction.
# ECO_ROUND is the round's number, and ECO_FROM the stage whose database and extraction it starts
# from (route, or the round before). The round writes eco_roundN.odb, its extraction, its report
# and eco_roundN.result (worst setup and hold slack, and the pins that extraction left without
# parasitics).
set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set round $::env(ECO_ROUND)
set from $::env(ECO_FROM)
load_stage $from
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_timing
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${from}_$corner.spef
}
if {$round == 1} {
  report_stage eco_before
}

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

# PARTLY EXTRACTED TIE NETS
# The router can join a tie cell's SRAM pins through the SRAM's own pin shapes, which extraction
# does not count as conductors, so a pin reached that way has no parasitics (A_BIST_REN of
# u_octet_ao.g_acc[6]'s SRAM on the third layout). Each such pin gets a tie cell of its own
# beside it, at the start of the next round, and both nets are routed again there.
proc partial_tie_pins {} {
  global out_dir
  report_parasitic_annotation -report_unannotated > $out_dir/eco_annotation.rpt
  set pins {}
  set driver ""
  set partial 0
  foreach line [split [exec cat $out_dir/eco_annotation.rpt] \n] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {$partial && [regexp {^ (\S+)$} $line -> name]} {
      set driver $name
    } elseif {$partial && $driver ne "" && [regexp {^  (\S+)$} $line -> name]} {
      lappend pins [list $driver $name]
    }
  }
  return $pins
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
global_route -start_incremental

# TIE CELLS FOR PARTLY EXTRACTED PINS
foreach entry [partial_tie_pins] {
  lassign $entry driver_name load_name
  set driver [[sta::sta_to_db_pin [get_pins $driver_name]] getInst]
  set load [sta::sta_to_db_pin [get_pins $load_name]]
  if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    puts "FAIL eco: $load_name is not fully extracted and its driver $driver_name is no tie cell"
    exit 1
  }
  set old_net [$load getNet]
  set suffix r${round}_[incr split]
  set tie [odb::dbInst_create $block [$driver getMaster] [$driver getName]_$suffix]
  set net [odb::dbNet_create $block [$old_net getName]_$suffix]
  $load disconnect
  $load connect $net
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [$load getAvgXY] found x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  puts "eco: $load_name given a tie cell of its own"
}

# REPAIR
# Round 1 repairs the tree's slew and the electrical limits against the routing stage's
# extraction; tree buffers are sized only close to the SDC's 0.15 ns. Every round then repairs
# setup in one pass, and hold with the scan enable and test mode free. Rebuffer chains are not
# removed here: on the routed database remove_buffers stops the incremental global route
# (GRT-0703 on the 61 chained cells that the route stage of make_5b had kept on the remainder
# loop, where they carry the path).
if {$round == 1} {
  repair_clock_slew 0.145
  repair_electrical
}
# A later round sizes cells and swaps pins only. Buffer removal and rebuffering estimate their
# nets from the guides of the session's global route, and on make_14's second round that stopped
# repair on a net whose guides looked whole (RSZ-0074), or crashed it without them.
if {$round == 1} {
  repair_timing -setup -setup_margin 0.1
} else {
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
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
puts "eco round $round: [expr {$cells_after - [dict size $cells_before]}] cells more, $changed nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/eco_round${round}_congestion.rpt
straight_clock_guides
connect_supplies
route_detailed $out_dir/eco_round${round}_drc.rpt

# ROUTER'S CHECK
# The router can end with no violation in its own count while its checker, run over the routed
# block, still finds one (a TopMetal1 spacing between two nets rerouted in the third round on
# make_10's database). The wires of each signal net in a marker are routed again, at most three
# times, and a marker that is left stops the flow.
set die [$block getDieArea]
for {set pass 1} {$pass <= 4} {incr pass} {
  set report $out_dir/eco_round${round}_check.rpt
  file delete -force $report
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name eco_check_$pass
  set markers [[$block findMarkerCategory eco_check_$pass] getMarkerCount]
  puts "eco round $round: $markers markers from the router's checker"
  if {$markers == 0} {
    break
  }
  if {$pass == 4} {
    puts "FAIL eco: $markers markers left after three reroutes (eco_round${round}_check.rpt)"
    exit 1
  }
  set nets {}
  foreach name [regexp -all -inline {net:\S+} [exec cat $report]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    puts "FAIL eco: the markers name no signal net to route again (eco_round${round}_check.rpt)"
    exit 1
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detailed $out_dir/eco_round${round}_drc.rpt
}
connect_supplies

# OUTPUTS
write_db $out_dir/eco_round$round.odb
extract_routed eco_round$round
report_stage eco_round$round
set channel [open $out_dir/eco_round$round.result w]
puts $channel [list [sta::format_time [sta::worst_slack_cmd max] 4] [sta::format_time [sta::worst_slack_cmd min] 4] \
  [llength [partial_tie_pins]]]
close $channel
