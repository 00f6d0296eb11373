# CROSSING ENDPOINTS
# Data pins of the registers of one clock that a register of the other clock reaches.
proc crossing_endpoints {from_clock to_clock} {
  set capture {}
  foreach pin [all_registers -clock $to_clock -data_pins] {
    dict set capture [get_full_name $pin] 1
  }
  set found {}
  foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $from_clock -output_pins]] {
    if {[dict exists $capture [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# RING TO CORE
# The ring request enters the core through the first stage of the synchronizer in mev_cdc.
# ring_clk has no phase relation to core_clk, so the wire is bounded by one core period with
# clock latency left out, and its hold check is dropped.
set request_sync [get_pins {u_cdc.u_*_sync.*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# The posted frame (write flag, address, data) is loaded with the request and held until the
# reply, and the core reads it one cycle after the synchronized request at the earliest. One core
# period keeps it settled ahead of that. Its hold check is dropped, since the clocks are asynchronous.
set posted_frame {}
foreach pin [crossing_endpoints ring_clk core_clk] {
  if {$pin ni $request_sync} {
    lappend posted_frame $pin
  }
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $posted_frame
set_false_path -hold -from [get_clocks ring_clk] -to $posted_frame

# CORE TO RING
# The reply enters the ring through the first stage of the synchronizer in mev_ring. It is
# bounded by one ring period with clock latency left out, and has no hold check.
set reply_sync [get_pins {u_ring.u_*_sync.*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to $reply_sync
set_false_path -hold -from [get_clocks core_clk] -to $reply_sync

# The reply data is loaded a cycle before the reply and held until the next request, and the ring
# takes it one ring cycle after the synchronized reply at the earliest. One ring period is enough.
set reply_data {}
foreach pin [crossing_endpoints core_clk ring_clk] {
  if {$pin ni $reply_sync} {
    lappend reply_data $pin
  }
}
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to $reply_data
set_false_path -hold -from [get_clocks core_clk] -to $reply_data
