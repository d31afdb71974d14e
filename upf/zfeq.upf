# Handed off with the block for chip integration. The sign-off run does not read this file.
upf_version 2.1
set_design_top zfeq

# DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_EQ -elements {u_core}

# SUPPLY PORTS AND NETS
# VDD_EQ is switched off-chip, so there is no power switch in the block.
create_supply_port VDD -direction in
create_supply_port VDD_EQ -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_EQ
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_EQ -ports VDD_EQ
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_EQ -function {power VDD_EQ} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_EQ -handle PD_EQ.primary

# ISOLATION
# Every PD_EQ output is clamped to 0 in PD_AON while clamp_open is 0, the scan outputs while
# test_mode is 0. The clamps are kit AND gates instantiated in the RTL (u_clamp_*/u_and), so no
# cell is inserted for these strategies.
set_isolation ISO_EQ_OUTPUTS -domain PD_EQ -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_AON \
  -isolation_signal u_domain_stage/clamp_open -isolation_sense low \
  -location parent
use_interface_cell ISO_EQ_CLAMPS -strategy ISO_EQ_OUTPUTS -domain PD_EQ \
  -lib_cells {sg13g2_and2_1}

set_isolation ISO_EQ_SCAN -domain PD_EQ -elements {u_core/scan_out} \
  -clamp_value 0 \
  -isolation_supply_set SS_AON \
  -isolation_signal test_mode -isolation_sense low \
  -location parent
use_interface_cell ISO_EQ_SCAN_CLAMPS -strategy ISO_EQ_SCAN -domain PD_EQ \
  -lib_cells {sg13g2_and2_1}

# POWER STATES
add_power_state SS_EQ \
  -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}} \
  -state OFF {-supply_expr {power == OFF && ground == FULL_ON} -simstate CORRUPT}
add_power_state SS_AON \
  -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}

add_power_state PD_EQ \
  -state RUN {-logic_expr {SS_EQ == ON}} \
  -state SHUTDOWN {-logic_expr {SS_EQ == OFF}}
add_power_state PD_AON \
  -state RUN {-logic_expr {SS_AON == ON}}
