set_thread_count 4

set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set out $::env(SLEW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# LIBRARIES
switch $corner {
  slow {
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty ${sram_lib}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty ${sram_lib}_fast_1p32V_m55C.lib
  }
  default {
    error "unknown corner $corner"
  }
}

# DATABASE AND CONSTRAINTS
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
write_sdc $out.sdc

# PARASITICS
# A routed database is extracted with the flow's rules. The placement estimate serves only a
# database without signal wires, and its figures are marked as such.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
switch $::env(SLEW_PARASITICS) {
  extract {
    if {!$routed} {
      error "$::env(SLEW_ODB) has no routed signal net to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out.spef
    read_spef $out.spef
    set parasitics "extracted"
  }
  placement {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  default {
    error "unknown parasitics $::env(SLEW_PARASITICS)"
  }
}

# CLOCK NETWORK SLEWS
set table [open $out.tsv w]
puts $table "# corner $corner, mode $mode, sdc $::env(SLEW_SDC), parasitics $parasitics"
puts $table "pin\tcell\tclocks\trise_ns\tfall_ns"
set count 0
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    set clocks {}
    foreach clock [all_clocks] {
      if {[get_full_name $port] in [lmap pin [get_property $clock sources] {get_full_name $pin}]} {
        lappend clocks [get_name $clock]
      }
    }
    puts $table [join [list [get_full_name $port] port $clocks \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]] \t]
    incr count
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $table [join [list [get_full_name $pin] $cell $clocks \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
  incr count
}
puts $table "# end, $count pins"
close $table
puts "clock slew: $count pins, corner $corner, mode $mode, $parasitics"
