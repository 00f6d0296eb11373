set core_period 8.0
source constraints/negombo_mev_common.sdc

# TEST INPUTS
# The tester holds scan_en and test_mode low outside scan, so scan muxes, reset bypasses and the
# test enable of the SW clock gate carry no functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/negombo_mev_ports.sdc
source constraints/negombo_mev_crossings.sdc
