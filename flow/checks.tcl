source $::env(FLOW_DIR)/setup.tcl
read_db $out_dir/global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CHECK_MODE)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# CONSTRAINTS
# Every message that reading the mode's constraints gives fails the check, such as a name
# that matches nothing (STA-0363 to STA-0366, STA-0471).
sta::redirect_string_begin
set read_error [catch {
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
} message]
set messages [sta::redirect_string_end]
if {$read_error} {
  fail "$mode: the constraints could not be read: $message"
}
foreach line [split $messages "\n"] {
  if {[string trim $line] != ""} {
    fail "$mode: $line"
  }
}

set setup_report $out_dir/checks_${mode}_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel

# STOPPED SW CLOCK
# In func_swoff the case analysis closes the SW clock gate, so the registers on the gated clock
# have no clock and their data pins no check. Those endpoints, and a scan data pin whose chain
# comes from such a register, are expected there. Every other line still fails the check.
if {$mode == "func_swoff"} {
  set gate [$block findInst u_sw_clock_gate.u_cell]
  if {$gate == "NULL"} {
    fail "$mode: no SW clock gate u_sw_clock_gate.u_cell"
  } else {
    set stopped {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
          if {[$out getNet] != "NULL"} {
            lappend nets [$out getNet]
          }
        } elseif {[string match *CLK [[$iterm getMTerm] getName]]} {
          dict set stopped [$inst getName] 1
        }
      }
    }
    set kept {}
    set excused 0
    foreach line [split $setup_text "\n"] {
      set pin [string trim $line]
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        if {![string match "Warning: There are * unconstrained endpoints." $pin]} {
          lappend kept $line
        }
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
      }
      set expected [expr {$inst != "NULL" && [dict exists $stopped [$inst getName]]}]
      if {!$expected && $pin_name == "SCD" && $inst != "NULL"} {
        set source [[$inst findITerm SCD] getNet]
        foreach iterm [expr {$source == "NULL" ? {} : [$source getITerms]}] {
          if {[$iterm isOutputSignal] && [dict exists $stopped [[$iterm getInst] getName]]} {
            set expected 1
          }
        }
      }
      if {$expected} {
        incr excused
      } else {
        lappend kept $line
      }
    }
    puts "$mode: [dict size $stopped] registers on the stopped SW clock, $excused of their endpoints untimed as expected"
    set setup_text [string trim [join $kept "\n"]]
  }
}

if {$setup_text != ""} {
  fail "$mode: check_setup reports\n$setup_text"
}
puts "$mode: constraints read with [expr {$messages == "" ? "no" : "some"}] messages, check_setup [expr {$setup_text == "" ? "clean" : "not clean"}]"

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# MACROS
# Each bank is fixed, on the manufacturing grid, inside the core, in an MX or R0 row, clear of
# every other macro and every row, and on its own side of the fence.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set switched [$block findGroup PD_SW]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, 16 planned"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    fail "$name at ($x $y) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {MX R0}} {
    fail "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  set in_fence [expr {[$box xMin] >= [$fence xMin] && [$box yMin] >= [$fence yMin]
                      && [$box xMax] <= [$fence xMax] && [$box yMax] <= [$fence yMax]}]
  if {$in_fence != ([$inst getGroup] == $switched)} {
    fail "$name lies [expr {$in_fence ? "inside" : "outside"}] the fence of PD_SW"
  }
  foreach other $macros {
    if {$other != $inst && [overlap $box [$other getBBox]] && [$inst getId] < [$other getId]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [$row getBBox]]} {
      fail "$name lies on row [$row getName]"
    }
  }
}

# SUPPLY PINS
# Every supply pin is on a net of its kind: VDD_SW in PD_SW, VDD elsewhere, VSS for ground.
# Each supply net has block pins, and each SRAM supply pin is reached by Via4 of its net.
set wrong 0
foreach inst [$block getInsts] {
  set power [expr {[$inst getGroup] == $switched ? "VDD_SW" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type == "POWER" ? $power : "VSS"}]
    if {$net == "NULL" || [$net getName] != $expected} {
      incr wrong
      if {$wrong <= 20} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net == "NULL" ? "no net" : [$net getName]}], not $expected"
      }
    }
  }
}
if {$wrong > 20} {
  fail "[expr {$wrong - 20}] more supply pins on the wrong net or none"
}

foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$net_name has no block pins"
    continue
  }
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] == "Metal4"} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != $net} {
        continue
      }
      set reached 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {!$reached} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] on $net_name is reached by no Via4"
      }
    }
  }
}

puts "$mode: $failures failures"
if {$failures > 0} {
  exit 1
}
