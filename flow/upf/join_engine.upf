# Power intent of join_engine

upf_version 2.1
set_design_top join_engine

# Supplies
create_supply_port VDD
create_supply_port VDD_JN
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_JN
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_JN -ports VDD_JN
connect_supply_net VSS -ports VSS

create_supply_set ss_spine -function {power VDD} -function {ground VSS}
create_supply_set ss_join -function {power VDD_JN} -function {ground VSS}

# Domains
#
# The spine, its clock gates and the isolation clamps stay on VDD. The eight
# hardened partitions are on VDD_JN, which the board regulator switches on
# pwr_req, so the engine holds no power switch of its own.
create_power_domain PD_SPINE -include_scope -supply {primary ss_spine}
create_power_domain PD_JOIN -supply {primary ss_join} -elements {
    u_partition_0 u_partition_1 u_partition_2 u_partition_3
    u_partition_4 u_partition_5 u_partition_6 u_partition_7
}

# Isolation
#
# The clamps are AND2 cells instantiated in the stations' RTL (isolation_and),
# one on every partition output that the spine reads, scan_out and status
# included. The three partition bits of result_data end unread at the
# station and have none. Every partition output is active high, so each
# clamps to 0. The enable is low
# while clamp_open is low, which the sequencer drives from partition_clamp and
# which scan_mode overrides.
set_isolation iso_join -domain PD_JOIN -applies_to outputs \
    -isolation_supply ss_spine -clamp_value 0 \
    -isolation_signal {g_station[0].u_station/clamp_open g_station[1].u_station/clamp_open
                       g_station[2].u_station/clamp_open g_station[3].u_station/clamp_open} \
    -isolation_sense low -location parent
use_interface_cell iso_join_cells -strategy iso_join -domain PD_JOIN \
    -lib_cells {AND2x2_ASAP7_75t_R}

# States
add_power_state ss_spine -state ON {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}}
add_power_state ss_join \
    -state ON {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}
add_power_state PD_SPINE -state RUN {-logic_expr {ss_spine == ON}}
add_power_state PD_JOIN \
    -state RUN {-logic_expr {ss_join == ON}} \
    -state OFF {-logic_expr {ss_join == OFF}}
