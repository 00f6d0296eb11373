set_thread_count 2

set out [file normalize $::env(IR_OUT)]
set scale $::env(IR_SCALE)
set supply 1.08
set rails {VDD VDD_SW VSS}
set tap_count {VDD 6 VDD_SW 4 VSS 6}
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Under -gui the session's exit status is lost, so an error ends the session with a line that
# begins with Error, which the check reads from the log.
if {[catch {

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The database holds the platform's correlated wire figures as layer resistances (Metal1 1.37 and
# Metal5 0.137 ohm a square), which serve the flow's estimates. The grid is solved with the
# figures of the kit's technology LEF, as the plan's budget is.
set lef [open $tech_lef]
set layer ""
set kit {}
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$layer ne "" && [lrange $words 0 1] eq [list END $layer]} {
    set layer ""
  } elseif {$layer ne "" && [lindex $words 0] eq "RESISTANCE" && ![dict exists $kit $layer]} {
    dict set kit $layer [lindex $words [expr {[lindex $words 1] eq "RPERSQ" ? 2 : 1}]]
  }
}
close $lef
dict for {name ohms} $kit {
  set layer [$tech findLayer $name]
  puts [format "resistance: %-9s database %.4f, kit %.4f" $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
}
set_debug_level PSM resistance 1

# TAPS
# The block pins on TopMetal2 that the grid script drew are the ideal sources.
foreach net_name $rails {
  set boxes {}
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ne "TopMetal2"} {
      error "$net_name has a pin shape on [[$box getTechLayer] getName]"
    }
    puts [format "tap: %-6s (%.1f, %.1f) to (%.1f, %.1f) um" $net_name [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {[llength $boxes] != [dict get $tap_count $net_name]} {
    error "$net_name has [llength $boxes] taps, [dict get $tap_count $net_name] planned"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_SW -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# LOAD
# Each instance draws its power from sign-off's power run times the scale. No Liberty is read,
# so the solver takes these figures alone.
set table [open $::env(IR_POWER)]
if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(IR_POWER) does not begin with the instance power header"
}
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$::env(IR_POWER): cannot read '$line'"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table
set scene [sta::cmd_scene]
set total 0.0
set macro 0.0
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [expr {$scale * [dict get $watts $name]}]
  psm::set_inst_power $inst $scene $power
  set total [expr {$total + $power}]
  if {[[$inst getMaster] isBlock]} {
    set macro [expr {$macro + $power}]
  }
  incr loaded
}
if {$loaded != [dict size $watts]} {
  error "[expr {[dict size $watts] - $loaded}] instances of $::env(IR_POWER) are not in $::env(IR_ODB)"
}
set load [open $out/load.tsv w]
puts $load "scale\tinstances\ttotal_w\tmacro_w\tpowers\tdatabase"
puts $load "$scale\t$loaded\t$total\t$macro\t$::env(IR_POWER)\t$::env(IR_ODB)"
close $load
puts [format "load: %d instances at %s times their sign-off power, %.2f mW, %.2f mW of it in SRAMs" \
  $loaded $scale [expr {1e3 * $total}] [expr {1e3 * $macro}]]

# SOLVE
# analyze_power_grid writes cell pins alone to its voltage file. Its solution dump holds every
# node with its voltage and every connection with its conductance, so it is kept for the split.
set_debug_level PSM dump 2
foreach net_name $rails {
  file mkdir $out/$net_name
  cd $out/$net_name
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.error.rpt
  foreach dump [glob psm_*.txt] {
    if {$dump ni {psm_nodes.txt psm_V.txt psm_cond.txt}} {
      file delete $dump
    }
  }
  cd $out

  # DROP MAP
  # The heat map of the cell rails over the SRAM outlines, when the GUI runs.
  if {[gui::enabled]} {
    gui::set_display_controls * visible false
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer Metal1
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop GridX 20
    gui::set_heatmap IRDrop GridY 20
    gui::set_heatmap IRDrop rebuild
    set die [$block getDieArea]
    save_image -width 700 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
      $out/ir_$net_name.png
  }
  psm::clear_solvers
}

} error]} {
  puts "Error: $error"
  exit 1
}
