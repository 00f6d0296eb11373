source constraints/negombo_mev_func.sdc

# A name that matches nothing.
set_false_path -to [get_pins {u_no_such_unit.state_reg/D}]
