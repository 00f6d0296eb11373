source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# HIT PORTS
set hit_inputs [get_ports {det*_data[*] det*_valid muon_data[*] muon_valid}]
set_input_delay {*}$core_outside -max 3.2 $hit_inputs
set_input_delay {*}$core_outside -min 0.0 $hit_inputs

set hit_ready [get_ports {det*_ready muon_ready}]
set_output_delay {*}$core_outside -max 3.6 $hit_ready
set_output_delay {*}$core_outside -min 0.0 $hit_ready

# READOUT
set readout_outputs [get_ports {ro_data[*] ro_valid}]
set_output_delay {*}$core_outside -max 4.4 $readout_outputs
set_output_delay {*}$core_outside -min 0.0 $readout_outputs

set_input_delay {*}$core_outside -max 4.0 [get_ports ro_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ro_ready]

# REGISTER RING
set ring_inputs [get_ports {ring_sdi ring_latch}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_sdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_sdo]

# RESETS
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# core_rst_n is asserted asynchronously and only reaches the flops of its reset synchronizers.
# Its wire is bounded by one core period with clock latency left out, and it has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n likewise, bounded by one ring period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# SCAN
# The tester uses the chains only in scan_shift. In functional modes each scan port gets the
# budget of the functional ports of its chain's clock, which keeps it timed without a false path.
set outside [dict create core_clk $core_outside ring_clk $ring_outside]
set scan_input_budget [dict create core_clk 3.2 ring_clk 16.0]
set scan_output_budget [dict create core_clk 3.6 ring_clk 16.0]

foreach port [get_ports {scan_in[*]}] {
  set clock [chain_clock $port]
  set_input_delay {*}[dict get $outside $clock] -max [dict get $scan_input_budget $clock] $port
  set_input_delay {*}[dict get $outside $clock] -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set clock [chain_clock $port]
  set_output_delay {*}[dict get $outside $clock] -max [dict get $scan_output_budget $clock] $port
  set_output_delay {*}[dict get $outside $clock] -min 0.0 $port
}
