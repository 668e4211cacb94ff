# jabalpur-ofp top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is 14,000 cells; the ceiling is twice that, since synthesis
# settings alone move the count by half.
cells = 28000

[limits]
# 2% static drop at 1.25 times the workload's power is 1.6% at the workload's
# power, which sign-off measures. The top's share is 1.0%, the partition's 0.6%.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "parked"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "parked"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Event input
[[timing.port]]
name = "ev_*"
modes = ["func", "parked"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Tensor output
[[timing.port]]
name = "tn_*"
modes = ["func", "parked"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Power handshake
[[timing.port]]
name = "pw_*"
modes = ["func", "parked"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Register ring, in and out
[[timing.port]]
name = "ring_in_*"
modes = ["func", "parked"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "parked"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: events accepted in the measured window, Mevents/s
[[goal]]
figure = "bench_mevents_per_s"
min = 100.0

# Event to accumulator write without contention, worst case in cycles
[[goal]]
figure = "bench_latency_cycles"
max = 36

# The same bound for the first event after a jump of slices, worst case in cycles
[[goal]]
figure = "bench_latency_jump_cycles"
max = 36

# Outline at RTL freeze: the bounding box of the L, 5019.84 x 2509.92 um,
# which four partitions at 52% utilization, two channels and the margins give
[[goal]]
figure = "die_area_um2"
max = 12600000

# Power at the sustained workload with the four partitions, 15% below
# release 2.0's 196.19 mW
[[goal]]
figure = "power_mw"
max = 166.8
