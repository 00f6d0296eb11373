set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master $::env(SRAM_MASTER)
set out_dir $::env(FLOW_OUT)

# LIBRARIES
# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets
# flow_corners first, and hold is repaired at the fast corner, where the SRAM's view is
# characterised at -55 C and the cells' at -40 C.
if {[info exists ::flow_corners]} {
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
}

# WIRE ESTIMATES
# Resistance (kohm/um) and capacitance (pF/um) of each routing layer, fitted to sign-off's
# extraction of the second layout at the slow corner (19,300 routed nets). The platform's values
# gave Metal5 0.086 fF/um against 0.216, left TopMetal1 to the LEF's 0.111 against 0.158, and took
# 1.4 to 5.8 times the resistance of Metal2 to Metal5, so the global-route estimate was 1.1 ns
# optimistic on the 20 worst sign-off endpoints. The fast corner takes 0.88/1.12 of the
# capacitance, as sign-off scales it. Vias take 20 ohm a cut on Via1 to Via4, 4 on TopVia1 and 2.2
# on TopVia2, as the technology LEF and sign-off have them.
set ::layer_rc {
  Metal1 4.4e-4 1.44e-4
  Metal2 4.4e-4 1.44e-4
  Metal3 4.4e-4 1.91e-4
  Metal4 4.4e-4 1.88e-4
  Metal5 4.4e-4 2.16e-4
  TopMetal1 1.04e-5 1.58e-4
}
set ::wire_rc {4.4e-4 2.4e-4}
set ::via_rc {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}

proc set_estimates {{corner ""} {scale 1.0}} {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  }
  lassign $::wire_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  foreach {via resistance} $::via_rc {
    set_layer_rc -via $via -resistance $resistance {*}$corner_option
  }
}

proc setup_timing {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  if {[info exists ::flow_corners]} {
    set_estimates slow
    set_estimates fast [expr {0.88 / 1.12}]
  } else {
    set_estimates
  }
  set_dont_use $::env(DONT_USE)
}

proc load_stage {name} {
  read_db $::env(FLOW_OUT)/$name.odb
  setup_timing
}

# ELECTRICAL REPAIR
# The scan enable and test mode nets, and the logic behind them, are constant under the
# functional constraints, and repair leaves a constant net alone (6,876 scan enables at a slew of
# 180 ns). Their case analysis is lifted while repair runs, and then set again as the functional
# constraints have it. The second layout's worst slews (up to 3.18 ns) and loads (up to 509 fF)
# were x1 cells driving 1 to 2 mm of routed wire, where a capacitance error of 100 fF costs an
# a21oi_1 0.9 ns and a buf_8 0.06 ns. Slews are therefore repaired to 1.0 ns (60% under the
# Liberty's 2.5 ns), and no wire runs over 800 um without a buffer, after which a buf_1 ends at
# 1.1 ns and a buf_4 at 0.3 ns at the slow corner. The resizer's warning that shorter wires than
# 1.47 mm add delay (RSZ-0065) counts wire delay alone.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 60 -cap_margin 10 -max_wire_length 800
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# SWITCHED DOMAIN
# Cells that the flow adds (ties, port, repair and tree buffers) join no group, so the placer
# would push them out of the fence. A new cell joins PD_SW when its inputs all come from PD_SW,
# or when it lies inside the fence, drives PD_SW cells alone and takes nothing from a port. A
# buffer outside the fence that carries an AO signal into PD_SW stays in PD_AO.
proc gather_fence_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_SW]
  set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getSourceType] == "NETLIST" || [$inst getGroup] != "NULL"} {
        continue
      }
      # A cell without outputs (an antenna diode) belongs to the domain that it lies in.
      if {[llength [lsearch -all -inline [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] == 0} {
        lassign [$inst getLocation] x y
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
          $group addInst $inst
          incr joined
        }
        continue
      }
      set inputs 0
      set inputs_switched 1
      set loads 0
      set loads_switched 1
      set from_port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set from_port 1
          set inputs_switched 0
          set loads_switched 0
        }
        foreach other [$net getITerms] {
          if {[$other getInst] == $inst} {
            continue
          }
          set other_switched [expr {[[$other getInst] getGroup] == $group}]
          if {[$iterm isInputSignal] && [$other isOutputSignal]} {
            incr inputs
            set inputs_switched [expr {$inputs_switched && $other_switched}]
          } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
            incr loads
            set loads_switched [expr {$loads_switched && $other_switched}]
          }
        }
      }
      lassign [$inst getLocation] x y
      set inside [expr {[$inst getPlacementStatus] == "NONE" || ($x >= [$fence xMin] && $x < [$fence xMax]
                        && $y >= [$fence yMin] && $y < [$fence yMax])}]
      if {($inputs > 0 && $inputs_switched) || ($inside && $loads > 0 && $loads_switched && !$from_port)} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fence: $joined added cells joined PD_SW"
}

# Global connection puts every cell on VDD. The members of PD_SW are moved to VDD_SW here, by
# group, because add_global_connection -region leaves them on the first rule's net.
proc connect_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set vdd_sw [$block findNet VDD_SW]
  set moved 0
  foreach inst [[$block findGroup PD_SW] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] == "POWER"} {
        $iterm disconnect
        $iterm connect $vdd_sw
        incr moved
      }
    }
  }
  puts "supply: $moved power pins of [llength [[$block findGroup PD_SW] getInsts]] PD_SW cells on VDD_SW"
}

# CLOCK SLEW
# repair_design leaves the clock nets alone, and the SDC holds clock pins to 0.15 ns. A tree
# buffer whose sinks see more than limit ns at either corner gets the next larger buffer. A net
# that a buf_16 drives is only reported: a buffer added on one branch (tried on the third layout)
# moved its registers up to 0.6 ns from the mean arrival, which sign-off's port-skew rule allows
# only to 0.5 ns, so the tree builder's own repeaters (every 100 um) must carry the slew.
# The slews are all read before the first change.
proc repair_clock_slew {limit} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set over {}
  set worst 0.0
  set worst_net ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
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
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
    if {$slew > $limit} {
      lappend over [list $net $slew]
    }
  }

  set resized 0
  set left 0
  foreach entry $over {
    lassign $entry net slew
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set index [expr {$driver eq "" ? -1 : [lsearch $sizes [[$driver getMaster] getName]]}]
    if {$index < 0} {
      puts [format "clock slew: %.3f ns on %s, whose driver is no buffer, left as it is" $slew [$net getName]]
    } elseif {$index < [llength $sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    } else {
      puts [format "clock slew: %.3f ns on %s, whose driver is the largest buffer, left as it is" $slew [$net getName]]
      incr left
    }
  }
  puts [format "clock slew: worst %.3f ns (%s) before repair, %d tree buffers resized, %d nets left" \
    $worst $worst_net $resized $left]
}

# CLOCK CROSSINGS OF THE BANK ROWS
# Over a bank only Metal5 and TopMetal1 are free, and the global router counts the blocked Metal2
# and Metal4 tracks as used, so an edge over a bank keeps 3 of its 34 vertical tracks free against
# 18 or more in a channel. Its cost then sends a tree net that joins two channels up to 800 um
# around the banks, through the 20 um column gaps and the die-edge strips on Metal4 (clknet_2_3_1_sw_clk
# of the third layout: 511 um of Metal4 and 785 um of Metal5 for a 507 um crossing). The tree nets
# whose loads lie across a bank row from their driver get guides of their own: straight up or down
# over the banks on TopMetal1, and along the channel on Metal5 (or Metal3 and Metal2 within the
# driver's channel). Boxes are three gcells wide, so the router finds tracks beside the TopMetal1
# and Metal5 straps.
proc bank_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set merged {}
  foreach row [lsort -integer -index 0 -unique $rows] {
    lassign $row y0 y1
    if {[llength $merged] > 0 && $y0 - [lindex $merged end 1] < 20 * [$block getDbUnitsPerMicron]} {
      lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  return [list $merged [lsort -integer -index 0 -unique $columns]]
}

proc tree_net_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {![string match sg13g2_buf_* [$master getName]]} {
        return {}
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  return [list $driver $loads]
}

proc straight_clock_guides {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set die [$block getDieArea]
  set columns_max [expr {[$die xMax] / $step}]
  set rows_max [expr {[$die yMax] / $step}]
  lassign [bank_rows] bank_rows bank_columns
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} {
      continue
    }
    set found [tree_net_loads $net]
    if {[llength $found] == 0} {
      continue
    }
    lassign $found driver loads
    lassign [$driver getAvgXY] ok xd yd
    set crossing 0
    set paths {}
    foreach load $loads {
      lassign [$load getAvgXY] ok xl yl
      set over 0
      foreach row $bank_rows {
        lassign $row y0 y1
        if {min($yd, $yl) < $y0 && max($yd, $yl) > $y1} {
          foreach column $bank_columns {
            if {$xd > [lindex $column 0] && $xd < [lindex $column 1]} {
              set over 1
            }
          }
        }
      }
      lappend paths [list $over $xl $yl]
      if {$over} {
        set crossing 1
      }
    }
    if {!$crossing} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set cd [expr {$xd / $step}]
    set rd [expr {$yd / $step}]
    set boxes {}
    lappend boxes [list Metal1 Metal2 1 $cd $cd $rd $rd]
    foreach {layer via} {Metal2 Metal3 Metal3 Metal4} {
      lappend boxes [list $layer $via 0 $cd $cd $rd $rd]
    }
    foreach path $paths {
      lassign $path over xl yl
      set cl [expr {$xl / $step}]
      set rl [expr {$yl / $step}]
      lappend boxes [list Metal1 Metal2 1 $cl $cl $rl $rl]
      foreach {layer via} {Metal2 Metal3 Metal3 Metal4} {
        lappend boxes [list $layer $via 0 $cl $cl $rl $rl]
      }
      if {$over} {
        # up at the driver, over the banks on TopMetal1, along the load's channel on Metal5
        foreach {layer via} {Metal4 Metal5 Metal5 TopMetal1} {
          lappend boxes [list $layer $via 0 [expr {$cd - 1}] [expr {$cd + 1}] [expr {$rd - 1}] [expr {$rd + 1}]]
        }
        lappend boxes [list TopMetal1 TopMetal1 0 [expr {$cd - 1}] [expr {$cd + 1}] [expr {min($rd, $rl) - 1}] [expr {max($rd, $rl) + 1}]]
        lappend boxes [list Metal5 TopMetal1 0 [expr {$cd - 1}] [expr {$cd + 1}] [expr {$rl - 1}] [expr {$rl + 1}]]
        lappend boxes [list Metal5 Metal5 0 [expr {min($cd, $cl) - 1}] [expr {max($cd, $cl) + 1}] [expr {$rl - 1}] [expr {$rl + 1}]]
        lappend boxes [list Metal4 Metal5 0 [expr {$cl - 1}] [expr {$cl + 1}] [expr {$rl - 1}] [expr {$rl + 1}]]
      } else {
        # within the driver's channel: along it on Metal3, across it on Metal2
        lappend boxes [list Metal3 Metal3 0 [expr {min($cd, $cl) - 1}] [expr {max($cd, $cl) + 1}] [expr {$rd - 1}] [expr {$rd + 1}]]
        lappend boxes [list Metal2 Metal3 0 [expr {$cl - 1}] [expr {$cl + 1}] [expr {$rd - 1}] [expr {$rd + 1}]]
        lappend boxes [list Metal2 Metal2 0 [expr {$cl - 1}] [expr {$cl + 1}] [expr {min($rd, $rl) - 1}] [expr {max($rd, $rl) + 1}]]
      }
    }
    foreach box [lsort -unique $boxes] {
      lassign $box layer via term c0 c1 r0 r1
      set rect [odb::Rect]
      $rect init [expr {max(0, $c0) * $step}] [expr {max(0, $r0) * $step}] \
        [expr {min($columns_max, $c1 + 1) * $step}] [expr {min($rows_max, $r1 + 1) * $step}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
    }
    lappend changed [$net getName]
  }
  puts "clock guides: [llength $changed] tree nets across a bank row routed straight over the banks"
  return $changed
}

# REBUFFER CHAINS
# Runs of four or more rebuffer cells in series are removed; shorter runs are kept, as they drive
# long wires.
proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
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
}

# FENCE
# Lifting the fence takes its members out of the group and removes the region, so that a command
# that legalizes new cells on its own (repair_antennas) can place them inside it. restore_fence
# puts both back.
proc lift_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion PD_SW]
  set fence [lindex [$region getBoundaries] 0]
  set fence_box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
  set group [$block findGroup PD_SW]
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  return [list $fence_box $members]
}

proc restore_fence {saved} {
  lassign $saved fence_box members
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block PD_SW]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence_box
  set group [odb::dbGroup_create $region PD_SW]
  foreach inst $members {
    $group addInst $inst
  }
}

# DETAILED PLACEMENT BY DOMAIN
# The detailed placer's own fence legalization packed PD_SW's cells from the fence's corners
# (an average move of 107 um, wire length up 143%). Each domain is therefore legalized on its own
# rows instead, with the other domain's cells held and the fence lifted meanwhile.
proc legalize_by_domain {} {
  set block [ord::get_db_block]
  set saved [lift_fence]
  lassign $saved fence_box members
  foreach inst $members {
    set switched([$inst getName]) 1
  }

  set rows(sw) {}
  set rows(ao) {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside [expr {[$box xMin] >= [lindex $fence_box 0] && [$box yMin] >= [lindex $fence_box 1]
                      && [$box xMax] <= [lindex $fence_box 2] && [$box yMax] <= [lindex $fence_box 3]}]
    lappend rows([expr {$inside ? "sw" : "ao"}]) [list [$row getName] [$row getSite] {*}[$row getOrigin] \
      [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }

  # A cell that lies on the wrong side of the fence, such as a tree buffer of PD_SW that the tree
  # builder left outside it, is first moved to the nearest point on its own side.
  lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside [expr {$x + $width > $fence_x0 && $x < $fence_x1 && $y + $height > $fence_y0 && $y < $fence_y1}]
    if {[info exists switched([$inst getName])]} {
      set x [expr {min(max($x, $fence_x0), $fence_x1 - $width)}]
      set y [expr {min(max($y, $fence_y0), $fence_y1 - $height)}]
    } elseif {$inside} {
      set west [expr {$x + $width - $fence_x0}]
      set south [expr {$y + $height - $fence_y0}]
      set north [expr {$fence_y1 - $y}]
      if {$west <= $south && $west <= $north} {
        set x [expr {$fence_x0 - $width}]
      } elseif {$south <= $north} {
        set y [expr {$fence_y0 - $height}]
      } else {
        set y $fence_y1
      }
    }
    $inst setLocation $x $y
  }

  foreach domain {sw ao} {
    foreach row $rows($domain) {
      lassign $row name site x y orient count spacing
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
    }
    set held {}
    foreach inst [$block getInsts] {
      set inst_domain [expr {[info exists switched([$inst getName])] ? "sw" : "ao"}]
      if {$inst_domain != $domain && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
  }

  foreach row [concat $rows(ao) $rows(sw)] {
    lassign $row name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
  restore_fence $saved
}

# FILL
# Plain fill cells, no decap, go in before detailed routing. Those in the fence's rows join PD_SW
# and take VDD_SW. With sg13g2_fill_8 and fill_4 in the list, the fill overlapped 13,496 placed
# cells on the second layout (sign-off's placement check); fill_2 and fill_1 overlapped none on
# the first.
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

# SRAM DIODES
# The SRAM's abstract has no antenna areas, so check_antennas sees neither the gates behind its
# inputs nor the drains of its outputs. Each SRAM input that logic drives gets a diode beside its
# pin, and each gate that an SRAM output drives gets one beside the gate. Tied inputs are left
# alone, since their tie cells lie at the pins.
proc sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend places [lrange [$iterm getAvgXY] 1 2]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            lappend places [[$other getInst] getLocation]
          }
        }
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $master sram_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "antenna: $count diodes at SRAM pins and at the gates that SRAMs drive"
}

# ANTENNAS AND DETAILED ROUTING
# Diodes go in where the global routes break the antenna rule, and again after detailed routing,
# where the routed wires still break it, each time followed by the router on its own wires in the
# same session. repair_antennas legalizes its diodes itself, and the exclusive fence kept the
# diodes of PD_SW nets out of the fence's rows (ten found no site within 100 rows, and the stage
# stopped). The fence is lifted meanwhile, and each diode then joins the domain that it lies in.
proc repair_antennas_lifted {iterations} {
  set saved [lift_fence]
  set inserted [repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin 20]
  restore_fence $saved
  gather_fence_cells
  connect_supplies
  return $inserted
}

proc repair_antennas_global {} {
  repair_antennas_lifted 3
  global_route -start_incremental
  legalize_by_domain
  global_route -end_incremental
}

# The router runs at most ROUTE_ITERATIONS rounds, then at most three rounds of antenna repair
# and routing.
proc route_detailed {report} {
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set round 0
  while {[set violations [check_antennas]] > 0 && $round < 3} {
    incr round
    puts "antenna: $violations nets over the ratio, round $round of repair on routed wires"
    repair_antennas_lifted 1
    detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
  set_thread_count $::env(THREADS)
  puts "antenna: [check_antennas] nets over the ratio after routing"
}

# EXTRACTION
# The routed wires are extracted as sign-off extracts them, with the kit's OpenRCX rules and one
# process corner for both delay corners. Sign-off takes the rules' capacitance times 1.12 at the
# slow corner and 0.88 at the fast one (the rules are nominal only) by the SPEF's capacitance unit,
# and so does the flow. adjust_rc scales by its factor over the one it was last given, so the
# second layout's fast extraction came out at 0.786. Extraction drops the wires' patches, so a
# stage writes its database before it extracts.
proc extract_routed {name} {
  global out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $out_dir/${name}_nominal.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set input [open $out_dir/${name}_nominal.spef]
    set output [open $out_dir/${name}_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && $line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $factor PF"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
      error "extraction: no capacitance unit of 1 PF in ${name}_nominal.spef"
    }
    read_spef -corner $corner $out_dir/${name}_$corner.spef
  }
}

# STAGE REPORT
proc report_stage {name} {
  global out_dir
  set report $out_dir/$name.rpt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
  puts "$name: [join [split [exec head -3 $report] \n] {, }]"
}
