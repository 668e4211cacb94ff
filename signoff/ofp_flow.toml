include = "signoff/ofp_flow.limits.toml"
design = "designs/ofp_flow.json"

[files]
synth = "build/ofp_flow/synth.v"
def = "build/ofp_flow/final.def"
gds = "build/ofp_flow/final.gds"

# The project's own deck: the kit's recommended TopMetal2 wide-line space, which the kit's deck checks
# shielded, so that it misses a gap between two wide lines
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]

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

# Stuck memory cells, on the fault-injecting memory cores in place of the kit's behavioural cores
[[extra_bench]]
top = "ofp_tb"
files = ["rtl/ofp_sram_2p.sv", "rtl/ofp_xfer.sv", "rtl/ofp_ring.sv", "rtl/ofp_regs.sv", "rtl/ofp_pwrseq.sv",
         "rtl/ofp_iso.sv", "rtl/ofp_ev_in.sv", "rtl/ofp_hotpix.sv", "rtl/ofp_slice.sv", "rtl/ofp_router.sv",
         "rtl/ofp_flow_arb.sv", "rtl/ofp_accum.sv", "rtl/ofp_stream.sv", "rtl/ofp_top.sv", "model/ofp_model_pkg.sv",
         "tb/ofp_regulator.sv", "tb/ofp_fault_pkg.sv", "tb/ofp_fault_sram.sv", "tb/ofp_tb.sv"]
plusargs = ["+test=bist +faults=1"]
timescale = "1ns/1ps"
