# Top power intent

upf_version 2.1

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_FLOW -elements {u_flow0 u_flow1 u_flow2 u_flow3}

# Supply ports and nets
# VDD_FLOW never joins VDD inside the top, so the partitions' current can be measured at their own taps.
create_supply_port VDD -direction in
create_supply_port VDD_FLOW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_FLOW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_FLOW -ports VDD_FLOW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_FLOW -primary_power_net VDD_FLOW -primary_ground_net VSS

# Partition supply pins
connect_supply_net VDD_FLOW -ports {u_flow0/VDD u_flow1/VDD u_flow2/VDD u_flow3/VDD}
connect_supply_net VSS -ports {u_flow0/VSS u_flow1/VSS u_flow2/VSS u_flow3/VSS}

# Supply states at the slow, typical and fast corners
add_port_state VDD -state {on 1.08 1.20 1.32}
add_port_state VDD_FLOW -state {on 1.08 1.20 1.32} -state {off off}
add_port_state VSS -state {ground 0}

# Power states of the modes
create_pst ofp_top_modes -supplies {VDD VDD_FLOW VSS}
add_pst_state func -pst ofp_top_modes -state {on on ground}
add_pst_state parked -pst ofp_top_modes -state {on off ground}
add_pst_state shift -pst ofp_top_modes -state {on on ground}

# Isolation
# The library has no isolation cells. The clamps and holds are ordinary sg13g2_and2_1 gates of
# ofp_iso in PD_TOP, on VDD, one for each partition pin: u_iso<k>.u_clamp.g_bit[i].u_cell on the
# outputs, u_iso<k>.u_scan_clamp.g_bit[i].u_cell on scan_out and u_iso<k>.u_hold.g_bit[i].u_cell
# on the inputs of u_flow<k>. The strategies below describe these gates and are not meant to
# insert any. Repair in the layout renames some of them (remap and rebuffer names), sizes a few up
# and folds a few into the gate that follows, such as out_valid into a NAND. The UPF check lists,
# for every partition pin, the cell that clamps or holds it in the netlist at hand.
#
# The sequencer's part_clamp and part_hold reset to one, so synthesis keeps them inverted in
# reset-only flops: a clamp or hold is on while its register's Q is low. scan_mode overrides
# both, so scan shift never clamps or holds a partition.

# Clamp the outputs low
# st_idle has no load in the top and therefore no clamp.
set_isolation flow_outputs -domain PD_FLOW -applies_to outputs -clamp_value 0 \
  -isolation_signal {u_pwrseq.part_clamp$_DFFE_PP1P_/Q} -isolation_sense low -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell flow_clamps -domain PD_FLOW -strategy flow_outputs -lib_cells sg13g2_and2_1

# Pass the scan outputs in test mode only
# A chain can end on a register without reset, which is unknown after power-up until its first
# load, so scan_out stays clamped whenever scan_mode is low.
set_isolation flow_scan_outputs -domain PD_FLOW -clamp_value 0 \
  -elements {u_flow0/scan_out[0] u_flow0/scan_out[1] u_flow1/scan_out[0] u_flow1/scan_out[1]
             u_flow2/scan_out[0] u_flow2/scan_out[1] u_flow3/scan_out[0] u_flow3/scan_out[1]} \
  -isolation_signal scan_mode -isolation_sense low -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell flow_scan_clamps -domain PD_FLOW -strategy flow_scan_outputs -lib_cells sg13g2_and2_1

# Hold the inputs low
set_isolation flow_inputs -domain PD_FLOW -applies_to inputs -clamp_value 0 \
  -isolation_signal {u_pwrseq.part_hold$_DFF_PP1_/Q} -isolation_sense low -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell flow_holds -domain PD_FLOW -strategy flow_inputs -lib_cells sg13g2_and2_1

# Stop the partition clocks low
# Each clock leaves its ofp_iso clock gate, u_iso<k>.u_clkgate.u_cell, through the clock tree.
set_isolation flow_clocks -domain PD_FLOW -clamp_value 0 \
  -elements {u_flow0/clk u_flow1/clk u_flow2/clk u_flow3/clk} \
  -isolation_signal {u_pwrseq.part_clk_enable$_DFF_PP0_/Q} -isolation_sense low -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell flow_clock_gates -domain PD_FLOW -strategy flow_clocks -lib_cells sg13g2_slgcp_1

# Hold the partition resets asserted
# Each reset is the sequencer's part_rst_n, selected by the scan_mode multiplexer of ofp_iso.
set_isolation flow_resets -domain PD_FLOW -clamp_value 0 \
  -elements {u_flow0/rst_n u_flow1/rst_n u_flow2/rst_n u_flow3/rst_n} \
  -isolation_signal {u_pwrseq.part_rst_n$_DFF_PP0_/Q} -isolation_sense low -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell flow_reset_selects -domain PD_FLOW -strategy flow_resets -lib_cells sg13g2_mux2_1

# Leave the test controls free
# The tester ties scan_en and scan_mode low in the functional and parked modes and high in shift,
# so they reach the partitions without a hold.
set_isolation flow_test_controls -domain PD_FLOW -no_isolation \
  -elements {u_flow0/scan_en u_flow0/scan_mode u_flow1/scan_en u_flow1/scan_mode
             u_flow2/scan_en u_flow2/scan_mode u_flow3/scan_en u_flow3/scan_mode}
