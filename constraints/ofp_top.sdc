# ofp_top timing constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func parked shift}} {
  error "ofp_top.sdc: mode $mode is none of func, parked and shift"
}

# Clocks
set clk_period 10.0
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
if {$mode eq "shift"} {
  # Shift: every flop takes its scan input and the clock gates and power controls are overridden
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  # The tester holds both resets released while it shifts. With scan_mode the synchronizers are bypassed,
  # so a reset pin would otherwise reach every flop as a path of its own.
  set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
  # Functional modes: scan enable and test mode are tied off by the tester
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Parked partitions
if {$mode eq "parked"} {
  # VDD_FLOW is off. The sequencer's four control registers hold the parked state: clamps and holds on,
  # partition reset asserted and the partition clock gates closed. A constant on their outputs reaches
  # every clamp, hold and clock gate of all four partitions through the scan_mode override, so no path
  # into, out of or inside a powered-down partition is timed. The clamp and hold registers reset to one,
  # which synthesis builds from a reset-to-zero flop holding the complement, so their Q pins are 0.
  set_case_analysis 0 [get_pins {u_pwrseq.part_clamp*/Q u_pwrseq.part_hold*/Q}]
  set_case_analysis 0 [get_pins {u_pwrseq.part_rst_n*/Q u_pwrseq.part_clk_enable*/Q}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_ring [at_mean_arrival ring_clk]

# Event input
set_input_delay {*}$outside_clk -max 3.5 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$outside_clk -min 0.0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside_clk -max 3.5 [get_ports ev_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports ev_ready]

# Tensor stream
set_input_delay {*}$outside_clk -max 5.5 [get_ports tn_tready]
set_input_delay {*}$outside_clk -min 0.0 [get_ports tn_tready]
set_output_delay {*}$outside_clk -max 5.5 [get_ports {tn_tvalid tn_tdata[*] tn_tlast tn_tuser}]
set_output_delay {*}$outside_clk -min 0.0 [get_ports {tn_tvalid tn_tdata[*] tn_tlast tn_tuser}]

# Power handshake
set_input_delay {*}$outside_clk -max 5.0 [get_ports pw_ack]
set_input_delay {*}$outside_clk -min 0.0 [get_ports pw_ack]
set_output_delay {*}$outside_clk -max 5.0 [get_ports pw_req]
set_output_delay {*}$outside_clk -min 0.0 [get_ports pw_req]

# Register ring
set_input_delay {*}$outside_ring -max 18.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside_ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside_ring -max 18.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside_ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains
# Chain 3 shifts on ring_clk and the others on clk. The budget is a quarter of the period in every mode,
# so the chains are timed at 25 MHz in shift and stay constrained in the functional modes.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set scan_budget [expr {$clk_period / 4}]
set_input_delay {*}$outside_clk -max $scan_budget $scan_clk_in
set_input_delay {*}$outside_clk -min 0.0 $scan_clk_in
set_output_delay {*}$outside_clk -max $scan_budget $scan_clk_out
set_output_delay {*}$outside_clk -min 0.0 $scan_clk_out
set_input_delay {*}$outside_ring -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$outside_ring -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside_ring -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$outside_ring -min 0.0 [get_ports {scan_out[3]}]

# Clock domain crossings
# Register writes and status snapshots cross between clk and ring_clk by toggle handshakes with held data.
# Bound each direction to one clk period of wire and logic, clock latency aside, and drop the hold check,
# which the held data makes moot.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
if {$mode ne "shift"} {
  # Both resets assert asynchronously and are released through a synchronizer in their own domain.
  # Bound the wire from each pin to one clk period and drop the hold check, which the synchronizer covers.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
