set core_period 8.0
source constraints/negombo_mev_common.sdc

# TEST INPUTS
# The tester holds scan_en and test_mode low outside scan, so scan muxes, reset bypasses and the
# test enable of the SW clock gate carry no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# SWITCHED DOMAIN OFF
# With VDD_SW off the clamps are set and the SW clock gate is closed. Holding the enable pin of
# every clamp (the kit AND gate of each mev_iso_and, enable on B) and the gate's GATE pin keeps
# the timer from timing paths out of the powered-down octet.
set clamps [get_cells -filter "ref_name =~ sg13g2_and2_*" {*clamp*}]
set_case_analysis 0 [get_pins -of_objects $clamps -filter "lib_pin_name == B"]
set_case_analysis 0 [get_pins {u_sw_clock_gate.*/GATE}]

source constraints/negombo_mev_ports.sdc
source constraints/negombo_mev_crossings.sdc
