set core_period 40.0
source constraints/negombo_mev_common.sdc

# TEST INPUTS
# test_mode opens the SW clock gate, releases isolation and the SW reset, and makes every reset
# synchronizer follow its pin, so the chains shift through every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE PORTS
# The tester drives and samples every port 16 ns after its clock edge. It holds core_rst_n and
# ring_rst_n through the shift, and they reach every flop past the synchronizers here, so they
# are timed as ordinary inputs of their clocks.
set core_inputs [get_ports {det*_data[*] det*_valid muon_data[*] muon_valid ro_ready core_rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [get_ports {det*_ready muon_ready ro_data[*] ro_valid}]
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_sdi ring_latch ring_rst_n}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_sdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_sdo]

# SCAN PORTS
set outside [dict create core_clk $core_outside ring_clk $ring_outside]
foreach port [get_ports {scan_in[*]}] {
  set clock [chain_clock $port]
  set_input_delay {*}[dict get $outside $clock] -max 16.0 $port
  set_input_delay {*}[dict get $outside $clock] -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set clock [chain_clock $port]
  set_output_delay {*}[dict get $outside $clock] -max 16.0 $port
  set_output_delay {*}[dict get $outside $clock] -min 0.0 $port
}

source constraints/negombo_mev_crossings.sdc
