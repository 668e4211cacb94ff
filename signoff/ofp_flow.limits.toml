# jabalpur-ofp flow partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is 18,000 cells; the ceiling is twice that, since synthesis
# settings alone move the count by half.
cells = 36000

[limits]
# The partition's share of the 2% at 1.25 times the workload's power
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: 1639.20 x 1171.80 um, which 52% utilization gives
[[goal]]
figure = "die_area_um2"
max = 1921000

# Power at the sustained workload, 15% below release 2.0's 38.60 mW
[[goal]]
figure = "power_mw"
max = 32.8
