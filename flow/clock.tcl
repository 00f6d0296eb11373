set ::flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM AND GATE CLOCK PINS
# The tree builder would put the SRAMs on a macro tree balanced against the registers, and the SW
# clock gate at a leaf of the core tree. Both come off the clock nets here, and get branches of
# their own once the register trees stand.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set octet [lindex [split [$inst getName] .] 0]
  regexp {g_acc\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set channel "${octet}_[expr {$bank / 4}]"
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_pins $channel $iterm
    $iterm disconnect
  }
}
set gate [$block findInst u_sw_clock_gate.u_cell]
[$gate findITerm CLK] disconnect

# The SW reset synchronizer is AO but runs on the gated clock. A buffer of the SW tree, on VDD_SW,
# must not clock it, so it gets an AO branch of its own from the gate.
set gate_net [[$gate findITerm GCLK] getNet]
set sync_pins {}
foreach iterm [$gate_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getGroup] == "NULL"} {
    lappend sync_pins $iterm
  }
}
foreach iterm $sync_pins {
  $iterm disconnect
}

# REGISTER TREES
# Buffers that land on an SRAM would be legalized up to 250 um away, so the builder avoids the
# macros. Dummy loads are not used, since each would be a cell whose output drives nothing. The
# upper tree nets get no wider rule: with it, global routing took them around the SRAM stack, and
# the SW tree's arrivals spread by 1.1 ns (setup -1.42 ns and hold -0.45 ns at global route, against
# -0.94 and -0.09 ns without it). A repeater every 100 um keeps the upper tree nets' slew down
# evenly on every branch.
clock_tree_synthesis -clk_nets {core_clk sw_clk ring_clk} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 100 -obstruction_aware -dont_use_dummy_load \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -apply_ndr none

# TREE BUFFERS
# The builder's H-tree puts many branch points on the SRAMs, and legalization then moved them up
# to 800 um from their loads (0.6 ns of slew at a leaf). Each tree buffer is moved instead to the
# centre of its loads, from the leaves up, so that it lands in the nearest channel.
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst getSourceType] != "NETLIST" && [[$inst getMaster] getType] != "BLOCK"} {
        lappend found $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc tree_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc driver_place {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  set bterm [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
}

proc centre_tree {net} {
  set buffers [tree_buffers $net]
  set branching 0
  foreach inst [lreverse $buffers] {
    set loads [tree_loads $inst]
    if {[llength $loads] < 2} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [pin_place $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    place_centred $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr branching
  }
  # Repeaters that the builder put on a long branch are spread evenly between the branch's
  # driver and its end. Moved onto their loads, they left up to 900 um of tree wire on one buffer
  # (0.44 ns of slew at global route).
  set repeaters 0
  foreach inst $buffers {
    set loads [tree_loads $inst]
    if {[llength $loads] != 1} {
      continue
    }
    set count 1
    set end [lindex $loads 0]
    while {[[[$end getInst] getMaster] getType] ne "BLOCK" && [lsearch $buffers [$end getInst]] >= 0
           && [llength [tree_loads [$end getInst]]] == 1} {
      incr count
      set end [lindex [tree_loads [$end getInst]] 0]
    }
    lassign [driver_place $inst] x0 y0
    lassign [pin_place $end] x1 y1
    place_centred $inst [expr {$x0 + ($x1 - $x0) / ($count + 1.0)}] [expr {$y0 + ($y1 - $y0) / ($count + 1.0)}]
    incr repeaters
  }
  puts "tree: $branching buffers of [$net getName] moved to the centre of their loads, $repeaters repeaters spread"
}
centre_tree [$block findNet core_clk]
centre_tree [[$gate findITerm GCLK] getNet]
centre_tree [$block findNet ring_clk]

# TRUNK PRIMITIVES
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[um $x] - $width / 2}] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# A line of buffers along a path of corner points, one at the start and one every step um. The
# output net of the last buffer is returned.
proc buffer_line {name input points step {master sg13g2_buf_16}} {
  set net $input
  set count 0
  lassign [lindex $points 0] x y
  set left 0.0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
    while {$left <= $length} {
      set fraction [expr {$length == 0 ? 0 : $left / $length}]
      set output [new_net "${name}_$count"]
      new_buffer "${name}_buf_$count" $master [expr {$x + ($x1 - $x) * $fraction}] \
        [expr {$y + ($y1 - $y) * $fraction}] $net $output
      set net $output
      incr count
      set left [expr {$left + $step}]
    }
    set left [expr {$left - $length}]
    lassign $point x y
  }
  return $net
}

# A delay in front of every load of net, placed at (x, y): delay cells of about 0.6 ns at the slow
# corner, then buffers of about 0.1 ns, then a buffer that drives the old loads.
proc add_delay {name net delay x y {loads {}}} {
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set cells [lrepeat [expr {int($delay / 0.6)}] sg13g2_dlygate4sd3_1]
  set rest [expr {$delay - 0.6 * [llength $cells] - 0.1}]
  lappend cells {*}[lrepeat [expr {max(0, round($rest / 0.1))}] sg13g2_buf_2] sg13g2_buf_8
  set input $net
  set i 0
  foreach master $cells {
    set output [new_net "${name}_$i"]
    set inst [new_buffer "${name}_buf_$i" $master $x $y $input $output]
    set input $output
    incr i
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return [llength $cells]
}

proc load_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# TRUNK
# core_clk enters at the middle of the south edge. A root buffer at the port drives four lines up
# the centre strip, west of the fence: to the AO register tree, to the SW clock gate and to the
# two AO SRAM channels. The gate drives one buffer inside the fence, which feeds the SW register
# tree and the two SW SRAM channels.
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set fence_x0 [expr {double([$fence xMin]) / $dbu}]
set fence_y0 [expr {double([$fence yMin]) / $dbu}]
set core [$block getCoreArea]
set port_net [$block findNet core_clk]
set port_x [expr {double([[[lindex [$port_net getBTerms] 0] getBBox] xMin]) / $dbu}]
set root_y [expr {double([$core yMin]) / $dbu + 4}]
set spine_x [expr {$fence_x0 - 80}]
set step 400

set ao_tree_net [new_net clk_ao_trunk]
move_loads $port_net $ao_tree_net
set root_net [new_net clk_root]
new_buffer clk_root_buf sg13g2_buf_16 $port_x $root_y $port_net $root_net

set ao_root [load_location $ao_tree_net]
set ao_line [buffer_line clk_ao $root_net [list [list $port_x $root_y] [list $spine_x $root_y] \
  [list $spine_x [lindex $ao_root 1]] $ao_root] $step]
move_loads $ao_tree_net $ao_line
odb::dbNet_destroy $ao_tree_net
set ao_line_start [$block findNet clk_ao_0]
set ao_tree_net $ao_line

lassign [$gate getLocation] gate_x gate_y
set gate_x [expr {double($gate_x) / $dbu}]
set gate_y [expr {double($gate_y) / $dbu}]
set gate_line [buffer_line clk_gate $root_net [list [list $port_x $root_y] [list $spine_x $root_y] \
  [list $spine_x $gate_y] [list $gate_x $gate_y]] $step]
[$gate findITerm CLK] connect $gate_line

set sw_net [[$gate findITerm GCLK] getNet]
set sw_tree_net [new_net clk_sw_trunk]
move_loads $sw_net $sw_tree_net
set sw_start_x [expr {$fence_x0 + 4}]
set sw_root_net [new_net clk_sw_root]
new_buffer clk_sw_root_buf sg13g2_buf_8 $sw_start_x $gate_y $sw_net $sw_root_net
set sw_root [load_location $sw_tree_net]
set sw_line [buffer_line clk_sw $sw_root_net [list [list $sw_start_x $gate_y] [list [lindex $sw_root 0] $gate_y] \
  $sw_root] $step]
move_loads $sw_tree_net $sw_line
odb::dbNet_destroy $sw_tree_net
set sw_line_start [$block findNet clk_sw_0]
set sw_tree_net $sw_line

# RING CLOCK TRUNK
# ring_clk enters on the west edge, and the root of its tree lies at the centre of the ring's
# registers, far from the port: the port's wire reached 0.64 ns of slew at the placement estimate.
# A line of buffers from the port carries the clock to the root.
set ring_port_net [$block findNet ring_clk]
set ring_port_y [expr {double([[[lindex [$ring_port_net getBTerms] 0] getBBox] yMin]) / $dbu}]
set ring_start_x [expr {double([$core xMin]) / $dbu + 4}]
set ring_tree_net [new_net clk_ring_trunk]
move_loads $ring_port_net $ring_tree_net
set ring_root [load_location $ring_tree_net]
set ring_line [buffer_line clk_ring $ring_port_net [list [list $ring_start_x $ring_port_y] \
  [list [lindex $ring_root 0] $ring_port_y] $ring_root] $step]
move_loads $ring_tree_net $ring_line
odb::dbNet_destroy $ring_tree_net

# SYNCHRONIZER BRANCH
set sum_x 0.0
set sum_y 0.0
foreach iterm $sync_pins {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + double($x) / $dbu}]
  set sum_y [expr {$sum_y + double($y) / $dbu}]
}
set sync_x [expr {$sum_x / [llength $sync_pins]}]
set sync_y [expr {$sum_y / [llength $sync_pins]}]
set sync_line [buffer_line clk_sw_sync $sw_net [list [list [expr {$gate_x - 6}] $gate_y] [list $sync_x $gate_y] \
  [list $sync_x $sync_y]] $step sg13g2_buf_8]
foreach iterm $sync_pins {
  $iterm connect $sync_line
}

# GATE BUFFER
# The gate cell drives weakly (0.16 ns of slew into the trunk's root buffer at the placement
# estimate), so one small buffer beside it drives the SW trunk and the synchronizer branch.
set gate_buffer_net [new_net clk_sw_gate]
move_loads $sw_net $gate_buffer_net
new_buffer clk_sw_gate_buf sg13g2_buf_4 [expr {$gate_x + 10}] $gate_y $sw_net $gate_buffer_net

# SRAM BRANCHES
set branch_nets {}
# Each channel's line ends in a buffer in the middle of the channel, which drives one leaf buffer
# for each column of banks. A single leaf for all eight clock pins, 700 um apart, gave them a
# slew of 0.17 ns.
dict for {channel iterms} $sram_pins {
  set columns {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round($x / $dbu / 100)}] [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set centres {}
  dict for {column pins} $columns {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set sum_x [expr {$sum_x + [lindex $pin 1]}]
      set sum_y [expr {$sum_y + [lindex $pin 2]}]
    }
    dict set centres $column [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  }
  set xs {}
  set y 0.0
  dict for {column centre} $centres {
    lappend xs [lindex $centre 0]
    set y [expr {$y + [lindex $centre 1] / [dict size $centres]}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[string match u_octet_sw* $channel]} {
    set points [list [list $sw_start_x $gate_y] [list $sw_start_x $y] [list $x $y]]
    set line [buffer_line clk_$channel $sw_root_net $points $step]
  } else {
    set points [list [list $port_x $root_y] [list $spine_x $root_y] [list $spine_x $y] [list $x $y]]
    set line [buffer_line clk_$channel $root_net $points $step]
  }
  dict set branch_nets $channel $line
  set channel_net [new_net clk_${channel}_columns]
  new_buffer clk_${channel}_middle sg13g2_buf_16 $x $y $line $channel_net
  dict for {column pins} $columns {
    set pins_net [new_net clk_${channel}_column_$column]
    new_buffer clk_${channel}_leaf_$column sg13g2_buf_8 {*}[dict get $centres $column] $channel_net $pins_net
    foreach pin $pins {
      [lindex $pin 0] connect $pins_net
    }
  }
}

# SW TREE DOMAIN
# Every buffer behind the clock gate drives PD_SW sinks alone and joins PD_SW, so that it is
# powered by VDD_SW and legalized inside the fence. The tree builder left some just outside.
proc join_switched_tree {net} {
  set group [[ord::get_db_block] findGroup PD_SW]
  set joined 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getSourceType] == "NETLIST"} {
        continue
      }
      if {[$inst getGroup] == "NULL"} {
        $group addInst $inst
        incr joined
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  puts "fence: $joined buffers behind the clock gate joined PD_SW"
}
join_switched_tree $sw_root_net

gather_fence_cells
connect_supplies
legalize_by_domain

# LATENCY BY GROUP
# The mean clock arrival of each group of sinks, midway between early and late, at one corner:
# the AO and SW registers, and the clock pins of each SRAM channel.
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement

# TREE SLEW
# Routed tree nets run longer than their placement estimates (0.21 ns against 0.15 ns at the slow
# corner on the second layout), so tree buffers are sized for 0.10 ns here, before the branches
# are balanced.
foreach pass {1 2} {
  repair_clock_slew 0.10
  join_switched_tree $sw_root_net
  gather_fence_cells
  connect_supplies
  legalize_by_domain
  estimate_parasitics -placement
}

proc sink_group {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_octet_(ao|sw))\.g_acc\\?\[(\d+)\\?\]\.u_acc\.u_ram\.u_sram/[AB]_CLK$} $name -> octet domain bank]} {
    return "${octet}_[expr {$bank / 4}]"
  }
  if {[string match u_sw_reset_sync.* $name]} {
    return sw_synchronizer
  }
  return [expr {[string match u_octet_sw.* $name] ? "sw_registers" : "ao_registers"}]
}

proc group_latencies {corner} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set group [sink_group $pin]
      set time [expr {[dict get $corners $corner] * 1e9}]
      dict lappend sums $group $time
    }
  }
  set result {}
  foreach group [lsort [dict keys $sums]] {
    set times [dict get $sums $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result $group [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $result
}

proc report_latencies {title} {
  foreach corner {slow fast} {
    dict for {group values} [group_latencies $corner] {
      lassign $values mean low high count
      puts [format "latency %s %s %-16s mean %.3f min %.3f max %.3f sinks %d" $title $corner $group $mean $low $high $count]
    }
  }
}
report_latencies trunk

# BALANCE
# The SRAM clock pins see each edge 1.5 ns before the registers at the slow corner, and the AO
# and SW registers are balanced. Delay goes into the later-starting branch after the split: the
# register trunks near the root and the gate, the SRAM lines in the middle of their channels.
set offset 1.5
proc delay_points {} {
  global ao_line_start sw_line_start sync_line branch_nets
  set points [dict create ao_registers $ao_line_start sw_registers $sw_line_start sw_synchronizer $sync_line]
  dict for {channel net} $branch_nets {
    dict set points $channel $net
  }
  return $points
}
set target 0.0
dict for {group values} [group_latencies slow] {
  set mean [lindex $values 0]
  set target [expr {max($target, [string match u_octet_* $group] ? $mean + $offset : $mean)}]
}
foreach pass {1 2} {
  set latency [group_latencies slow]
  set added 0
  dict for {group net} [delay_points] {
    set want [expr {[string match u_octet_* $group] ? $target - $offset : $target}]
    set delay [expr {$want - [lindex [dict get $latency $group] 0]}]
    if {$delay < 0.05} {
      continue
    }
    lassign [load_location $net] x y
    incr added [add_delay clk_${group}_delay$pass $net $delay $x $y]
  }
  puts [format "balance: pass %d, target %.3f ns at the slow corner, %d delay cells" $pass $target $added]
  join_switched_tree $sw_root_net
  gather_fence_cells
  connect_supplies
  legalize_by_domain
  estimate_parasitics -placement
  report_latencies balance$pass
}

# USEFUL SKEW
# The H-tree spreads the register arrivals by about 0.4 ns at the slow corner, and the worst setup
# paths (the event unit's bin division loop) end on registers clocked up to 0.42 ns before their
# launch registers. A register that ends a path with less than 0.2 ns of setup slack is clocked
# later, by a delay line between its leaf buffer and its clock pin, as far as the paths that it
# launches (setup, all corners) and the paths that it ends (hold, all corners) allow, each with
# 0.2 ns and 0.1 ns to spare, and at most by 0.6 ns. Registers on one leaf that want about the
# same delay (in steps of 0.1 ns) share a line.
# Registers on port paths stay on the tree, since sign-off holds their clock to 0.5 ns of the
# mean arrival.
proc port_registers {} {
  set data_inputs [get_ports {det*_data[*] det*_valid muon_data[*] muon_valid ro_ready ring_sdi ring_latch}]
  set registers [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  puts "useful skew: [dict size $registers] registers on port paths left on the tree"
  return $registers
}

proc useful_skew {pass} {
  set block [ord::get_db_block]
  set ports [port_registers]
  # The path ends are read out first: a later slack query frees them.
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.2] {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne "" && [get_name [get_property $end endpoint_clock]] eq "core_clk"} {
      lappend ends [list [get_property $end endpoint] $clock_pin [get_property $end slack]]
    }
  }
  set wanted [dict create]
  foreach end $ends {
    lassign $end pin clock_pin end_slack
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $wanted $inst_name] || [dict exists $ports $inst_name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set launched 1e9
    set hold 1e9
    foreach cell_pin [get_pins -of_objects $cell] {
      set direction [get_property $cell_pin direction]
      if {$direction eq "output"} {
        set slack [get_property $cell_pin slack_max]
        if {$slack ne "INF" && $slack < $launched} {
          set launched $slack
        }
      } elseif {$direction eq "input" && [get_full_name $cell_pin] ne [get_full_name $clock_pin]} {
        set slack [get_property $cell_pin slack_min]
        if {$slack ne "INF" && $slack < $hold} {
          set hold $slack
        }
      }
    }
    set delay [expr {min(0.2 - $end_slack, $launched - 0.2, $hold - 0.1, 0.6)}]
    set step [expr {int($delay / 0.1)}]
    if {$step < 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict set wanted $inst_name [list $iterm $step]
  }
  set lines [dict create]
  dict for {name entry} $wanted {
    lassign $entry iterm step
    dict lappend lines [list [[$iterm getNet] getName] $step] $iterm
  }
  set count 0
  set cells 0
  dict for {key pins} $lines {
    lassign $key net_name step
    set net [$block findNet $net_name]
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    incr cells [add_delay clk_skew${pass}_$count $net [expr {0.1 * $step}] [expr {$x / $dbu}] [expr {$y / $dbu}] $pins]
    incr count
  }
  puts "useful skew: pass $pass, [dict size $wanted] registers clocked later by $count delay lines of $cells cells"
}
# A register's own launched paths bound its delay, so later passes move on as the registers that
# it launches to are delayed in turn.
foreach pass {1 2 3 4} {
  useful_skew $pass
  estimate_parasitics -placement
}
gather_fence_cells
connect_supplies
legalize_by_domain
estimate_parasitics -placement
report_worst_slack -max

# TIMING AFTER THE TREE
# Setup is repaired under the functional constraints, without new buffers: with them, repair
# strung 28 buf_1 cells on one path of the event unit and then failed on it. Hold is repaired with
# scan_en and test_mode free, so that the shift paths between scan flops get hold buffers too.
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone,split"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
gather_fence_cells
connect_supplies
legalize_by_domain
optimize_mirroring
check_placement -verbose
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_latencies final
set report $out_dir/clock_timing.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner fast >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -20 $report]

write_db $out_dir/clock.odb
