set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_timing

# ECO ON THE ROUTED DATABASE
# Placement estimates miss the routed wires: the first routed database broke the slew and load
# limits on nets whose wires were far longer than estimated, and missed setup at the slow corner.
# Here the routed wires are extracted as sign-off extracts them (the kit's OpenRCX rules, one
# process corner for both delay corners), repair works against that, and the block is routed
# again.
define_process_corner -ext_model_index 0 X
# Sign-off takes the rules' capacitance times 1.12 at the slow corner and 0.88 at the fast one
# (the rules are nominal only), so each corner gets an extraction of its own, scaled alike.
# Extraction drops the wires' patches, so the stage's database is written before the last one.
proc extract_routed {name} {
  global out_dir
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $out_dir/eco_${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/eco_${name}_$corner.spef
  }
}

proc report_eco {name} {
  global out_dir
  set report $out_dir/eco_$name.rpt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  puts "eco $name: [join [split [exec head -3 $report] \n] {, }]"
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

extract_routed before
report_eco before

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
}
set pins_before [net_pins]

# CLOCK SLEW
# repair_design leaves the clock nets alone, and the SDC holds clock pins to 0.15 ns. A tree
# buffer whose sinks see more than 0.13 ns at either corner gets the next larger buffer; a buf_16
# gets a second buf_16 halfway to the centre of its sinks, which then drives them all.
proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set split 0
  set worst 0.0
  set worst_net ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slew 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          continue
        }
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $pin $property]
          if {$value ne "" && $value > $slew} {
            set slew $value
          }
        }
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
    if {$slew <= 0.13} {
      continue
    }
    set index [expr {$driver eq "" ? -1 : [lsearch $sizes [[$driver getMaster] getName]]}]
    if {$index < 0} {
      puts [format "clock slew: %.3f ns on %s, whose driver is no buffer, left as it is" $slew [$net getName]]
    } elseif {$index < [llength $sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    } else {
      set x 0
      set y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x [expr {$sink_x / [llength $sinks]}]
        incr y [expr {$sink_y / [llength $sinks]}]
      }
      lassign [$driver getLocation] driver_x driver_y
      set name [$net getName]_eco
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buf]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  puts [format "clock slew: worst %.3f ns (%s) before repair, %d tree buffers resized, %d nets split" \
    $worst $worst_net $resized $split]
}

# REPAIR
# Electrical repair first, then setup: one round with new buffers, whose runs of four or more
# are removed, and one without (as at placement), then hold with the scan enable and test mode
# free. On the second layout, the setup paths left after a round without buffers ran on routed
# wires that cross between channels.
remove_fillers
repair_clock_slew
repair_electrical
repair_timing -setup -setup_margin 0.05
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone,split"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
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
connect_supplies
legalize_by_domain
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# The router cannot start from its own wires (route_detailed in setup.tcl), so every signal wire
# goes, and the whole block is routed again from a new global route, with the stage's layers and
# adjustments. The nets whose pins changed are counted for the report.
set pins_after [net_pins]
set changed 0
dict for {name entry} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $entry} {
    incr changed
  }
}
set cells_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr cells_after
  }
}
puts "eco: [expr {$cells_after - [dict size $cells_before]}] cells more, $changed nets with changed pins"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
global_route -congestion_iterations 30 -congestion_report_file $out_dir/eco_congestion.rpt
repair_antennas_global
place_fill
route_detailed $out_dir/eco_drc.rpt
connect_supplies

write_db $out_dir/eco.odb
extract_routed after
report_eco after
