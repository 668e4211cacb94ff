include = "signoff/ofp_top.limits.toml"
design = "design.json"

# Give every tool twice its time, since the die is 5.0 x 2.5 mm, over six times a partition's
# area, and the layout decks' time follows the area
patience = 2

[files]
synth = "build/ofp_top/synth.v"
def = "build/ofp_top/final.def"
gds = "build/ofp_top/final.gds"

# The project's own deck: the kit's recommended TopMetal2 wide-line space, which the kit's deck checks
# shielded, so that it misses a gap between two wide lines
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "ofp_flow"
lef = "build/ofp_flow/ofp_flow.lef"
gds = "build/ofp_flow/final.gds"
lib = { slow = "build/ofp_flow/ofp_flow_slow.lib", typical = "build/ofp_flow/ofp_flow_typ.lib", fast = "build/ofp_flow/ofp_flow_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ofp_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "parked"
sdc = ["constraints/ofp_top.sdc"]
vars = { SIGNOFF_MODE = "parked" }

[[mode]]
name = "shift"
sdc = ["constraints/ofp_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan ports, a quarter of the period in every mode
[[timing.port]]
name = "scan_*"
modes = ["func", "parked"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets: drivers only
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"

# Functional ports in shift, as in the functional modes
[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tn_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pw_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains of the top
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop of the top for its scan twin and stitches chains 0 to 3 after the first placement; chains 4 to 11 run through the partitions, which are stitched in their own layout"

# Polarity bit of the event word
[[allow]]
what = "unread_input"
names = ["ev_data[53]"]
reason = "bit 53 carries the event's polarity, which the flow computation does not use; it stays in the 64-bit event word that the sensor link delivers"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
reason = "rst_n asserts asynchronously and is released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring_rst_n asserts asynchronously and is released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_xfer.request", "u_regs.u_config_xfer.seen", "u_regs.u_status_xfer.request", "u_regs.u_status_xfer.seen"]
reason = "request and acknowledge toggles of the two register transfer handshakes, each into a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clk_released", "u_regs.ring_released", "u_regs.u_clk_link_sync.stage2", "u_regs.u_ring_link_sync.stage2"]
reason = "each domain's out-of-reset flag and its echo of the other's, each into a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_xfer.held_data"]
reason = "configuration word held on the ring side from the request toggle until the acknowledge returns; clk loads it only on a new synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_xfer.held_data"]
reason = "status snapshot held on the clk side from the request toggle until the acknowledge returns; ring_clk loads it only on a new synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["pw_ack"]
reason = "the board's supply acknowledge may change at any time relative to clk and enters through a two-stage synchronizer"

# Stuck memory cells, on the fault-injecting memory cores in place of the kit's behavioural cores
[[extra_bench]]
top = "ofp_tb"
files = ["model/ofp_model_pkg.sv", "tb/ofp_regulator.sv", "tb/ofp_fault_pkg.sv", "tb/ofp_fault_sram.sv", "tb/ofp_tb.sv"]
plusargs = ["+test=bist +faults=1"]
timescale = "1ns/1ps"

# STATUS.RUN through a partition memory test, the load that follows it and a pending park
[[extra_bench]]
top = "ofp_run_status_tb"
files = ["model/ofp_model_pkg.sv", "tb/ofp_regulator.sv", "tests/status/ofp_run_status_tb.sv"]
timescale = "1ns/1ps"
