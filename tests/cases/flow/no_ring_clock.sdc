# Deliberately incomplete: ring_clk is not defined, so every ring register is unclocked and the
# flow check must report unconstrained endpoints.
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
