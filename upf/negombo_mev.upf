# POWER DOMAINS
set_design_top negombo_mev
create_power_domain PD_AO -include_scope
create_power_domain PD_SW -elements {u_octet_sw}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD -domain PD_AO
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_AO
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AO -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# ISOLATION
# The clamps are instantiated in the RTL (mev_iso_and in the always-on parent), so the strategy
# only describes them and no tool inserts cells of its own.
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -clamp_value 0 -isolation_signal u_sw_control/sw_iso -isolation_sense high \
    -location parent
use_interface_cell iso_sw_outputs_cells -strategy iso_sw_outputs -domain PD_SW \
    -lib_cells {sg13g2_and2_1}

# POWER STATES
add_port_state VDD -state {on 1.20}
add_port_state VDD_SW -state {on 1.20} -state {off off}
add_port_state VSS -state {ground 0.0}

create_pst negombo_mev_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst negombo_mev_pst -state {on on ground}
add_pst_state sw_off -pst negombo_mev_pst -state {on off ground}
