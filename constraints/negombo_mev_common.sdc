# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK SLEW
# The SRAM hold and access figures that set the clock offset are taken at this slew.
set_max_transition 0.15 -clock_path [all_clocks]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs] ;# pF

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN CHAINS
# A chain never mixes clocks, so each scan port belongs to the clock of the flops that it reaches.
# A port that reaches no ring_clk flop, unstitched ones included, belongs to core_clk.
proc chain_clock {port} {
  set ring_flops {}
  foreach flop [all_registers -clock ring_clk -cells] {
    dict set ring_flops [get_full_name $flop] 1
  }
  if {[get_property $port direction] eq "output"} {
    set pins [get_fanin -flat -startpoints_only -to $port]
  } else {
    set pins [get_fanout -flat -endpoints_only -from $port]
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $ring_flops [string range $name 0 [string last / $name]-1]]} {
      return ring_clk
    }
  }
  return core_clk
}
