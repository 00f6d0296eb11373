source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# STRAPS
# Metal5 carries the supply east and west from the side taps, about 18% of Metal5 for each net.
# A Metal5 strap lies over a rail of its own net and is narrow enough to leave the rails of the
# other net beside it free, because a rail under the other net's strap could reach no TopMetal1
# strap along its whole length. Each net therefore has pairs of 5.6 um straps on two rails of its
# own, 16 rows apart. TopMetal1 straps spread the supply north and south and take it down to the
# rails. Offsets give the first strap's centre from each domain's corner, so both grids share the
# same strap positions.
set metal5_width 5.6
set metal5_pitch [expr {16 * $row_height}]
set metal5_spacing [expr {7 * $row_height - $metal5_width}]
set metal5_offsets [list $row_height [expr {3 * $row_height}]]
set top1_width 10.0
set top1_pitch 100.0
set top1_offset 40.0
# VSS returns the current of both VDD and VDD_SW (127 mA against 72 mA on VDD at 1.25 times the
# clear window's load), and its nearest taps stand 445 to 565 um north of the south channel. With
# 10 um straps its taps and TopMetal1 took 4.38 mV against their 4.32 mV share of the plan's split
# (own_4). Its TopMetal1 straps are 14 um, about 1.4 times those of the supplies, centred where
# the 10 um straps stood.
set top1_vss_width 14.0

# TAP POSITIONS
# VDD and VSS take three taps each on the west edge. On the east edge VDD enters outside the
# fence (two taps on the south channel, one on the north strip), and VDD_SW and VSS alternate
# beside the fence. Each tap is a TopMetal2 stripe of the grid that feeds it, cut back later.
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set fence_y0 [expr {[$fence yMin] / double($dbu)}]
set fence_y1 [expr {[$fence yMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set tap_width 30.0
set tap_length [expr {2 * $top1_pitch + 30.0}]   ;# two TopMetal1 straps of its net from the edge
set taps {}
foreach index {0 1 2 3 4 5} net {VDD VSS VDD VSS VDD VSS} {
  lappend taps [list core $net west [expr {round(($index + 0.5) * $die_height / 6)}]]
}
foreach fraction {0.25 0.75} {
  lappend taps [list core VDD east [expr {round($core_y0 + $fraction * ($fence_y0 - $core_y0))}]]
}
lappend taps [list core VDD east [expr {round(($fence_y1 + $core_y1) / 2)}]]
foreach index {0 1 2 3 4 5 6} net {VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW} {
  lappend taps [list switched $net east [expr {round($fence_y0 + ($index + 0.5) * ($fence_y1 - $fence_y0) / 7)}]]
}

foreach {grid domain origin} [list core CORE $core switched PD_SW $fence] {
  set shift_x [expr {([$origin xMin] - [$core xMin]) / double($dbu)}]
  set shift_y [expr {([$origin yMin] - [$core yMin]) / double($dbu)}]
  define_pdn_grid -name $grid -voltage_domains $domain -starts_with POWER
  add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
  foreach offset $metal5_offsets {
    add_pdn_stripe -grid $grid -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
      -pitch $metal5_pitch -offset [expr {fmod($offset - $shift_y + 100 * $metal5_pitch, $metal5_pitch)}]
  }
  set top1_start [expr {fmod($top1_offset - $shift_x + 100 * $top1_pitch, $top1_pitch)}]
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset $top1_start -nets [expr {$grid == "core" ? "VDD" : "VDD_SW"}]
  # The VSS straps stand half a pitch from the supply straps, taken modulo the pitch, so that the
  # first one lies within a pitch of the grid's west edge. Without the modulo the switched grid's
  # first VSS strap stood 135 um inside the fence, over the SW clock root buffers.
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $top1_vss_width -pitch $top1_pitch \
    -offset [expr {fmod($top1_start + ($top1_pitch + $top1_width - $top1_vss_width) / 2, $top1_pitch)}] -nets VSS
  foreach tap $taps {
    lassign $tap tap_grid net side y
    if {$tap_grid == $grid} {
      add_pdn_stripe -grid $grid -layer TopMetal2 -width $tap_width -pitch [expr {4 * $tap_width}] \
        -offset [expr {$y - [$origin yMin] / double($dbu)}] -number_of_straps 1 -nets $net
    }
  }
  add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

# SRAM SUPPLY PINS
# VDD!, VDDARRAY! and VSS! run upright on Metal4, so the Metal5 straps that cross a bank reach
# them through Via4. Each bank's grid belongs to the domain of its bank, and pdngen takes the
# instances as regular expressions.
foreach {grid domain group} {sram_ao CORE NULL sram_sw PD_SW PD_SW} {
  set banks {}
  foreach inst [$block getInsts] {
    set member [expr {[$inst getGroup] == "NULL" ? "NULL" : [[$inst getGroup] getName]}]
    if {[[$inst getMaster] getName] == $sram_master && $member == $group} {
      lappend banks "^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]\$"
    }
  }
  define_pdn_grid -name $grid -macro -instances $banks -voltage_domains $domain -grid_over_boundary
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
}

# Channel repair cannot help the rails under a Metal5 strap of their own net, which are taken
# up below, so its complaint is a warning here and every rail is checked at the end instead.
pdn::allow_repair_channels 1
pdngen

# RAILS UNDER THEIR OWN METAL5 STRAP
# pdngen builds no stack from a rail through a Metal5 strap of the same net, so a rail that lies
# under one reaches no TopMetal1 strap. Such rails get the same Via1 to Via4 stack as the others,
# into the Metal5 strap above them, at every TopMetal1 strap of their net.
proc boxes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}
set stacked 0
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set stack {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] != "NULL" && [$box getDY] < $dbu && [$box getDX] > 5 * $dbu
          && [regexp {^via([1-4])_} [[$box getBlockVia] getName] -> level]} {
        dict set stack $level [$box getBlockVia]
      }
    }
  }
  if {[dict size $stack] != 4} {
    error "no complete rail stack found on $net_name"
  }
  set swire [lindex [$net getSWires] 0]
  set tops [boxes_on $net TopMetal1]
  set rails {}
  foreach rail [boxes_on $net Metal1] {
    dict lappend rails [expr {([$rail yMin] + [$rail yMax]) / 2}] $rail
  }
  foreach strap [boxes_on $net Metal5] {
    dict for {y row_rails} $rails {
      if {$y <= [$strap yMin] || $y >= [$strap yMax]} {
        continue
      }
            foreach rail $row_rails {
        foreach top $tops {
          set x [expr {([$top xMin] + [$top xMax]) / 2}]
          if {[$top yMin] > $y || [$top yMax] < $y || $x < [$rail xMin] || $x > [$rail xMax]
              || $x < [$strap xMin] || $x > [$strap xMax]} {
            continue
          }
          foreach level {1 2 3 4} {
            odb::dbSBox_create $swire [dict get $stack $level] $x $y STRIPE
          }
          incr stacked
        }
      }
    }
  }
}
puts "grid: $stacked stacks added from rails to the Metal5 strap above them"

# SHARED RAILS AT THE FENCE'S EDGES
# The VSS rails on the fence's south and north edges belong to both grids. The core grid draws
# each whole and stacks vias on it; the switched grid clips it at the edge and stacks a second,
# half-height set 0.11 um away wherever a VSS TopMetal1 strap of its own crosses it, which merges
# with the first into cuts of 0.19 x 0.30 um (V1.a to V4.a). The switched grid's set is removed
# where the core grid's stands at the same place.
set net [$block findNet VSS]
set duplicates 0
foreach edge_y [list [$fence yMin] [$fence yMax]] {
  set full {}
  set half {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] == "NULL" || [$box yMin] > $edge_y || [$box yMax] < $edge_y
          || ![regexp {^via([1-4])_} [[$box getBlockVia] getName] -> level]} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$y == $edge_y} {
        lappend full "$level $x"
      } else {
        lappend half [list "$level $x" $box]
      }
    }
  }
  foreach entry $half {
    lassign $entry key box
    if {[lsearch -exact $full $key] >= 0} {
      odb::dbSBox_destroy $box
      incr duplicates
    }
  }
}
puts "grid: $duplicates half-height via arrays removed from the VSS rails at the fence's edges"

# RAIL CHECK
set floating 0
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [regexp {^via1_} [[$box getBlockVia] getName]]} {
        lassign [$box getViaXY] x y
        dict lappend cuts $y $x
      }
    }
  }
  foreach rail [boxes_on $net Metal1] {
    set reached 0
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {[dict exists $cuts $y]} {
      foreach x [dict get $cuts $y] {
        if {$x >= [$rail xMin] && $x <= [$rail xMax]} {
          set reached 1
          break
        }
      }
    }
    if {!$reached} {
      incr floating
      puts [format "grid: %s rail (%.2f %.2f) to (%.2f %.2f) reaches no strap" $net_name \
        [expr {[$rail xMin] / double($dbu)}] [expr {[$rail yMin] / double($dbu)}] \
        [expr {[$rail xMax] / double($dbu)}] [expr {[$rail yMax] / double($dbu)}]]
    }
  }
}
if {$floating > 0} {
  error "$floating Metal1 rails reach no strap"
}

# TAPS
# Each TopMetal2 stripe is cut back to its tap at the die edge, with the TopVia2 arrays under it,
# and becomes a block pin of its net.
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set length [expr {round($tap_length * $dbu)}]
set tap_boxes {}
foreach tap $taps {
  lassign $tap grid net_name side y
  set net [$block findNet $net_name]
  set y_dbu [expr {round($y * $dbu)}]
  if {$side == "west"} {
    set x0 $die_x0
    set x1 [expr {$die_x0 + $length}]
  } else {
    set x0 [expr {$die_x1 - $length}]
    set x1 $die_x1
  }
  set found 0
  set cuts 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] > $y_dbu || [$box yMax] < $y_dbu} {
        continue
      }
      if {[$box isVia]} {
        if {[[[$box getBlockVia] getBottomLayer] getName] != "TopMetal1"} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        if {$via_x < $x0 || $via_x > $x1} {
          odb::dbSBox_destroy $box
        } else {
          set params [[$box getBlockVia] getViaParams]
          incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        }
      } elseif {[[$box getTechLayer] getName] == "TopMetal2"} {
        set layer [$box getTechLayer]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        lappend tap_boxes [list $x0 $y0 $x1 $y1]
        set found 1
      }
    }
  }
  if {!$found} {
    error "no TopMetal2 stripe built for the $net_name tap at y $y on the $side edge"
  }
  if {$cuts < 100} {
    error "the $net_name tap at y $y on the $side edge has $cuts TopVia2 cuts, below 100"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer TopMetal2] $x0 [expr {$y_dbu - round($tap_width * $dbu / 2)}] \
    $x1 [expr {$y_dbu + round($tap_width * $dbu / 2)}]
  $bpin setPlacementStatus FIRM
  puts [format "tap: %-6s %s edge, y %7.1f um, %d TopVia2 cuts" $net_name $side $y $cuts]
}

# Channel repair also lays TopMetal2 straps over TopMetal1 straps that reach no tap. TopMetal2
# belongs to the taps alone, so those straps and their TopVia2 arrays are removed.
set removed 0
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set strays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2"
          && [lsearch -exact $tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] < 0} {
        lappend strays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [[[$box getBlockVia] getBottomLayer] getName] != "TopMetal1"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach stray $strays {
        lassign $stray x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "grid: $removed TopMetal2 straps of channel repair removed"

# SHARED GROUND
# pdngen leaves the two grids apart, so the VSS TopMetal1 straps that stop at the fence's south
# and north edges are joined across the gap to their continuation inside it. pdngen trims each
# strap back to its last via, which leaves gaps of up to about 40 um.
set net [$block findNet VSS]
set swire [lindex [$net getSWires] 0]
set straps [boxes_on $net TopMetal1]
set joins 0
foreach lower $straps {
  foreach upper $straps {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {[$lower xMin] == [$upper xMin] && [$lower xMax] == [$upper xMax] && $gap > 0 && $gap < 60 * $dbu} {
      odb::dbSBox_create $swire [$lower getTechLayer] [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin] STRIPE
      incr joins
    }
  }
}
if {$joins == 0} {
  error "the VSS grids of the two domains are not joined"
}
puts "grid: VSS joined across the fence edges by $joins TopMetal1 straps"

write_db $out_dir/pdn.odb
