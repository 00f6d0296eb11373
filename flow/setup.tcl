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

proc setup_timing {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's estimates take 2 ohm a via cut; the technology LEF and sign-off's extraction
  # take 20 ohm on Via1 to Via4, 4 on TopVia1 and 2.2 on TopVia2 (values in kohm here).
  foreach {via kohm} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
    set_layer_rc -via $via -resistance $kohm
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
# constraints have it.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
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

# ANTENNAS AND DETAILED ROUTING
# The router runs once, on a database without signal wires: read back from the database, its own
# wires stop it (DRT-1010, a non-orthogonal wire), and a second router run in a new session on
# the first routing ended at 143,000 markers. Diodes therefore go in at global route, where the
# global routes break the antenna rule, and the routed wires are only checked.
# repair_antennas legalizes its diodes itself, and the exclusive fence kept the diodes of PD_SW
# nets out of the fence's rows (ten found no site within 100 rows, and the stage stopped). The
# fence is lifted meanwhile, and each diode then joins the domain that it lies in.
proc repair_antennas_global {} {
  remove_fillers
  set saved [lift_fence]
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  restore_fence $saved
  gather_fence_cells
  connect_supplies
  legalize_by_domain
}

# The router runs at most ROUTE_ITERATIONS rounds.
proc route_detailed {report} {
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1
  set_thread_count $::env(THREADS)
  puts "antenna: [check_antennas] nets over the ratio after routing"
}
