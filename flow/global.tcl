source $::env(FLOW_DIR)/setup.tcl
load_stage pdn
set block [ord::get_db_block]

# ROUTING LAYERS
# Signals use Metal2 to TopMetal1. The adjustments keep Metal2 and Metal3 free for pin access
# around the cells, and the placer reads them for its congestion estimate.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL PLACEMENT
# Buffers that timing-driven placement adds would join no group while it runs, so none are kept.
# The fence's cells stop at an overflow of 5%: at the usual 10% many were left over the SW banks,
# and legalization split their paths between the channels above and below a bank.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.6 \
  -overflow 0.05 -pad_left 1 -pad_right 1

# CLAMPS
# Every signal that leaves PD_SW passes a clamp on the AO side. Each cell that takes an input from
# PD_SW is moved just outside the fence, at the edge nearest its driver, so that the wire from
# the domain stays inside the fence and every buffer on it is powered by VDD_SW.
set switched [$block findGroup PD_SW]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set step [expr {5 * [$block getDbUnitsPerMicron]}]
set receivers 0
set others {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] == $switched || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED"} {
    continue
  }
  set source ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getGroup] == $switched} {
        set source $other
      }
    }
  }
  if {$source == ""} {
    continue
  }
  lassign [$source getAvgXY] found x y
  set west [expr {$x - [$fence xMin]}]
  set south [expr {$y - [$fence yMin]}]
  set north [expr {[$fence yMax] - $y}]
  if {$west <= $south && $west <= $north} {
    set x [expr {[$fence xMin] - $step - [[$inst getMaster] getWidth]}]
  } elseif {$south <= $north} {
    set y [expr {[$fence yMin] - $step - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$fence yMax] + $step}]
  }
  $inst setLocation $x $y
  incr receivers
  if {![regexp {^sg13g2_(and|or)2_} [[$inst getMaster] getName]]} {
    lappend others [$inst getName]
  }
}
puts "clamps: $receivers cells that take an input from PD_SW moved to the fence's edge"
if {[llength $others] > 0} {
  puts "clamps: [llength $others] of them are no AND or OR clamp: [lrange $others 0 9]"
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, and a tie for every pin would
# add about 10,000 cells, since each flop without a reset has its reset pin tied. Each tie serves
# here at most eight pins of one domain within a 40 um square, placed at their centre.
set dbu [$block getDbUnitsPerMicron]
set square [expr {40 * $dbu}]
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set domain [expr {[[$iterm getInst] getGroup] == "NULL" ? "AO" : "SW"}]
      dict lappend loads "$domain [expr {$x / $square}] [expr {$y / $square}]" [list $iterm $x $y]
    }
  }
  foreach key [dict keys $loads] {
    set pins [dict get $loads $key]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set share [lrange $pins $first [expr {$first + 7}]]
      set tie [odb::dbInst_create $block $master "tie_$tie_count"]
      set tie_net [odb::dbNet_create $block "tie_net_$tie_count"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach pin $share {
        lassign $pin iterm x y
        $iterm connect $tie_net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
      $tie setPlacementStatus PLACED
      incr tie_count
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "ties: $tie_count tie cells"

# SCAN CHAINS
# Stitching takes the scan outputs off the tie cell that drives them in the RTL, which is
# removed once it drives nothing.
source $::env(FLOW_DIR)/scan.tcl
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

# PORT BUFFERS
buffer_ports
gather_fence_cells
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/global.odb
