include = "signoff/ofp_flow.limits.toml"
design = "designs/ofp_flow.json"

[files]
synth = "build/ofp_flow/synth.v"
def = "build/ofp_flow/final.def"
gds = "build/ofp_flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ofp_flow.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ofp_flow.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Each side of the boundary has half the period. Every port is registered inside the partition, and
# every one but in_ready also in the top; the top's router reads in_ready after its clamp alone
# (interface specification, "Partition ports").
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# The bench builds the whole chip, with the top's accumulator memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the two chains after the first placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no clock gate or reset synchronizer, so test mode has nothing to select inside it; the port stays for the interface that the top drives"
