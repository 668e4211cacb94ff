# Flow partition power intent

upf_version 2.1

# Domain
# Every cell of the partition, its four SRAMs included, runs on the one supply that the top
# switches. The partition holds no isolation of its own: the top clamps its outputs and holds its
# inputs while the supply is off.
create_power_domain PD_FLOW -include_scope

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_FLOW -primary_power_net VDD -primary_ground_net VSS

# Supply states at the slow, typical and fast corners
add_port_state VDD -state {on 1.08 1.20 1.32} -state {off off}
add_port_state VSS -state {ground 0}

# Power states
create_pst ofp_flow_states -supplies {VDD VSS}
add_pst_state running -pst ofp_flow_states -state {on ground}
add_pst_state off -pst ofp_flow_states -state {off ground}
