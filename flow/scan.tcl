set block [ord::get_db_block]
set switched [$block findGroup PD_SW]
set chain_limit 500

# The clock of a flop is the port that its clock pin reaches back through buffers, inverters
# and clock gates, with the number of inversions on the way.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "[[lindex [$net getBTerms] 0] getName][expr {$inverted ? "_inverted" : ""}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unresolved
}

proc driver_inst {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SCAN FLOPS
# Chains never mix clocks or power domains, so the flops are grouped by both.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
    continue
  }
  set domain [expr {[$inst getGroup] == $switched ? "SW" : "AO"}]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set clock_of([$inst getName]) $clock
  lassign [$inst getLocation] x y
  dict lappend flops "$domain $clock" [list $inst $x $y]
}

# A synchronizer's first stage must not end a chain, where its output would reach a port: a flop
# whose data comes from a flop of another clock, or from a tie cell (reset synchronizers).
proc first_stage {inst} {
  global clock_of
  set source [driver_inst [[$inst findITerm D] getNet]]
  if {$source == ""} {
    return 0
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  return [expr {[info exists clock_of([$source getName])] && $clock_of([$source getName]) != $clock_of([$inst getName])}]
}

# A chain ends on a flop with a reset, so that its scan output is known after reset. The bank
# read registers have none, and their SRAM data is unknown until the first read.
proc reset_flop {inst} {
  set source [driver_inst [[$inst findITerm RESET_B] getNet]]
  return [expr {$source == "" || ![string match sg13g2_tie* [[$source getMaster] getName]]}]
}

# CHAIN COUNT
# Each group gets enough chains to stay within the limit, and the ports left over go to the
# groups with the longest chains.
set ports_in {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend ports_in $bit
  }
}
set port_count [llength $ports_in]
set chains {}
set used 0
foreach key [lsort [dict keys $flops]] {
  set size [llength [dict get $flops $key]]
  dict set chains $key [expr {($size + $chain_limit - 1) / $chain_limit}]
  incr used [dict get $chains $key]
}
if {$used > $port_count} {
  error "scan: $used chains of at most $chain_limit flops needed, $port_count scan ports"
}
for {} {$used < $port_count} {incr used} {
  set longest ""
  foreach key [dict keys $chains] {
    set length [expr {double([llength [dict get $flops $key]]) / [dict get $chains $key]}]
    if {$longest == "" || $length > $best} {
      set longest $key
      set best $length
    }
  }
  dict incr chains $longest
}

# CLAMP ENABLE
# A chain of PD_SW leaves the domain through a clamp of its own, as every SW output does. It takes
# the enable of the clamps in the RTL.
set clamp_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_and2_1" && [string match *clamp* [$inst getName]]} {
    set clamp_enable [[$inst findITerm B] getNet]
    break
  }
}
if {$clamp_enable == ""} {
  error "scan: no clamp found whose enable the SW chains could share"
}
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]

# STITCHING
# Each group is cut into vertical strips of equal count, one chain each, ordered south to north.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach key [lsort [dict keys $chains]] {
  set members [lsort -integer -index 1 [dict get $flops $key]]
  set count [dict get $chains $key]
  set size [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $size / $count}]
    set last [expr {($part + 1) * $size / $count - 1}]
    set order {}
    foreach member [lsort -integer -index 2 [lrange $members $first $last]] {
      lappend order [lindex $member 0]
    }
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && ([first_stage [lindex $order $tail]] || ![reset_flop [lindex $order $tail]])} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: chain $chain has no flop with a reset that is not a synchronizer's first stage"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $q connect $net
      }
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    if {[lindex $key 0] == "SW"} {
      set clamp [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_clamp_$chain"]
      [$clamp findITerm A] connect $net
      [$clamp findITerm B] connect $clamp_enable
      set net [odb::dbNet_create $block "scan_out_clamped_$chain"]
      [$clamp findITerm X] connect $net
      lassign [[lindex $order end] getLocation] x y
      $clamp setLocation [expr {[$fence xMin] - 20000}] $y
      $clamp setPlacementStatus PLACED
    }
    $out connect $net
    puts "scan: chain $chain, $key, [llength $order] flops"
    incr chain
  }
}
