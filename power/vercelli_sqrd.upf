upf_version 2.1
set_design_top vercelli_sqrd

# POWER DOMAINS
# PD_AON is the top with u_aon: register slave, sequencer, input writer and its SRAMs,
# input BIST, the switched clock gate and the clamps. PD_SW is the datapath.
create_power_domain PD_AON -include_scope -elements {u_aon}
create_power_domain PD_SW -elements {u_core}

# SUPPLY PORTS AND NETS
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_SW -handle PD_SW.primary

# POWER SWITCH
# VDD_SW is switched outside the block by the SoC's power controller; the block holds no
# switch. pwr_sleep_ack high tells the controller that the rail may go off.

# POWER STATES
add_power_state VDD_AON -state ON {-supply_expr {power == {FULL_ON 0.7}}}
add_power_state VDD_SW -state ON {-supply_expr {power == {FULL_ON 0.7}}}
add_power_state VDD_SW -state OFF {-supply_expr {power == OFF}}
add_power_state VSS -state GND {-supply_expr {ground == {FULL_ON 0.0}}}

create_pst vercelli_sqrd_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state run -pst vercelli_sqrd_pst -state {ON ON GND}
add_pst_state sleep -pst vercelli_sqrd_pst -state {ON OFF GND}

# ISOLATION
# The kit has no isolation cells, so the clamps are in the RTL: one AND gate a net in
# u_aon/u_iso, which drives 0 while its enable is low. The strategies below describe those
# gates; no cell is to be inserted for them. The detector group has its own enable register.
set_isolation iso_sw_control -domain PD_SW -applies_to outputs \
    -exclude_elements {u_core/det_valid u_core/det_data u_core/det_order u_core/det_last u_core/det_eos} \
    -isolation_supply_set SS_AON -clamp_value 0 \
    -isolation_signal u_aon/u_iso/ctrl_iso_n -isolation_sense low \
    -location parent

set_isolation iso_sw_detector -domain PD_SW \
    -elements {u_core/det_valid u_core/det_data u_core/det_order u_core/det_last u_core/det_eos} \
    -isolation_supply_set SS_AON -clamp_value 0 \
    -isolation_signal u_aon/u_iso/det_iso_n -isolation_sense low \
    -location parent

# Inputs of PD_SW come from PD_AON, which is on whenever PD_SW is, so they need no clamp.
