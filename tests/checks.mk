# Netlist checks: scan shift, four-state reset and flat timing

# Netlists and parasitics checked; the top's becomes final.v once it is routed
ofp_flow_CHECK_NETLIST ?= $(BUILD)/ofp_flow/final.v
ofp_top_CHECK_NETLIST  ?= $(BUILD)/ofp_top/final.v
ofp_flow_SPEF_DIR      ?= $(BUILD)/signoff/ofp_flow/parasitics
ofp_top_SPEF_DIR       ?= $(BUILD)/signoff/ofp_top/parasitics
CHECK_NETLISTS         := $(ofp_top_CHECK_NETLIST) $(ofp_flow_CHECK_NETLIST)

# Cell and memory models, used where the kit keeps them
CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
FLOW_MODELS   := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TOP_MODELS    := $(FLOW_MODELS) $(SRAM_DIR)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Scan shift through every chain of level $(1) with netlists $(2), $(3) chains and memory models $(4)
define scan_rules
$(1)-scan: $(2) tests/scan/trace_chains.tcl tests/scan/scan_shift.sv tests/scan/$(1)_scan_tb.sv
	@mkdir -p $(BUILD)/scan/$(1)
	@echo "Scan: tracing the chains of $(1) in $(2)"
	set -o pipefail; LEFS='$(CHECK_LEFS)' NETLISTS='$(2)' TOP='$(1)' CHAINS='$(3)' \
	  CHAIN_FILE='$(BUILD)/scan/$(1)/chains.txt' CHAIN_INCLUDE='$(BUILD)/scan/$(1)/chains.svh' \
	  timeout 600 openroad -exit -no_init tests/scan/trace_chains.tcl 2>&1 | tee $(BUILD)/scan/$(1)/trace.log \
	  | grep --line-buffered -E '^(Trace|FAIL)'
	printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(4) $(2) tests/scan/scan_shift.sv tests/scan/$(1)_scan_tb.sv \
	  > $(BUILD)/scan/$(1)/files.f
	$$(call check_simulation,$(BUILD)/scan/$(1)/files.f,$(1)_scan_tb,$(BUILD)/scan/$(1),$(BUILD)/scan/$(1)/sim.log)
	grep -q '^scan: PASS' $(BUILD)/scan/$(1)/sim.log

.PHONY: $(1)-scan
endef

$(eval $(call scan_rules,ofp_flow,$(ofp_flow_CHECK_NETLIST),2,$(FLOW_MODELS)))
$(eval $(call scan_rules,ofp_top,$(CHECK_NETLISTS),12,$(TOP_MODELS)))

# Four-state reset of the top from sources $(2), in folder $(1). XPROP_CASE names a file whose module of
# the same name runs as a second top, to disturb the run on purpose.
XPROP_CASE ?=
XPROP_CASE_TOP = $(if $(XPROP_CASE),--top $(basename $(notdir $(XPROP_CASE))))

define xprop_rules
$(BUILD)/xprop/$(1)/files.f: $(2) tests/xprop/ofp_top_xprop_tb.sv $(XPROP_CASE) FORCE
	@mkdir -p $$(@D)
	printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(TOP_MODELS) $(2) tests/xprop/ofp_top_xprop_tb.sv \
	  $(XPROP_CASE) > $$@
endef

XPROP_RTL := $(ofp_flow_RTL) $(filter-out $(ofp_flow_RTL),$(ofp_top_RTL))

$(eval $(call xprop_rules,netlist,$(CHECK_NETLISTS)))
$(eval $(call xprop_rules,rtl,$(XPROP_RTL)))

ofp_top-xprop: $(BUILD)/xprop/netlist/files.f
	$(call check_simulation,$<,ofp_top_xprop_tb,$(BUILD)/xprop/netlist,$(BUILD)/xprop/netlist/sim.log,$(XPROP_CASE_TOP))
	grep -q '^xprop: PASS' $(BUILD)/xprop/netlist/sim.log

ofp_top-xprop-rtl: $(BUILD)/xprop/rtl/files.f
	$(call check_simulation,$<,ofp_top_xprop_tb,$(BUILD)/xprop/rtl,$(BUILD)/xprop/rtl/sim.log,$(XPROP_CASE_TOP))
	grep -q '^xprop: PASS' $(BUILD)/xprop/rtl/sim.log

# Flat timing of the top with its four partitions, one session for each corner
FLAT_MODES     := func parked shift
FLAT_INSTANCES := u_flow0 u_flow1 u_flow2 u_flow3
slow_FLAT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
slow_FLAT_SPEF := slow_1p08V_125C.spef
fast_FLAT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
fast_FLAT_SPEF := fast_1p32V_m40C.spef

# Parasitics are read where sign-off has extracted them; a missing file fails the check
define flat_rules
$(1)_FLAT_ENV = FLAT_CORNER='$(1)' FLAT_MODES='$(FLAT_MODES)' FLAT_TOP='ofp_top' \
  FLAT_NETLISTS='$(CHECK_NETLISTS)' FLAT_LIBS='$($(1)_FLAT_LIBS)' FLAT_SDC='$(ofp_top_SDC)' \
  FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_BLOCK_SPEF='$(ofp_flow_SPEF_DIR)/$($(1)_FLAT_SPEF)' \
  FLAT_TOP_SPEF='$(ofp_top_SPEF_DIR)/$($(1)_FLAT_SPEF)' FLAT_REPORTS='$(BUILD)/flat'

ofp_top-flat-$(1): $(CHECK_NETLISTS) $(ofp_top_SDC) tests/flat/flat_timing.tcl
	@mkdir -p $(BUILD)/flat
	$$(call timing_session,tests/flat/flat_timing.tcl,$(BUILD)/flat/$(1).log,Flat timing,$$($(1)_FLAT_ENV))

.PHONY: ofp_top-flat-$(1)
endef

$(foreach corner,slow fast,$(eval $(call flat_rules,$(corner))))

ofp_top-flat: ofp_top-flat-slow ofp_top-flat-fast

netlist-checks: ofp_flow-scan ofp_top-scan ofp_top-xprop-rtl ofp_top-xprop ofp_top-flat
.PHONY: ofp_top-xprop ofp_top-xprop-rtl ofp_top-flat netlist-checks

# Long workload window in the simulator, outside sign-off's bench: every offered event must be accepted.
# BENCH_LONG_ARGS adds plusargs, such as +stream_stall=30000 to hold the stream off halfway.
BENCH_LONG_DIR    ?= $(BUILD)/bench-long
BENCH_LONG_EVENTS ?= 1000000
BENCH_LONG_ARGS   ?=
BENCH_LONG_LOG    := $(BENCH_LONG_DIR)/sim.log
BENCH_LONG_LINE   := ^ofp_tb workload: window of $(BENCH_LONG_EVENTS) events: [0-9]+ accepted in [0-9]+ cycles, [0-9]+ offered events refused

bench-long: tb/files.f tb/ofp_tb.sv tb/ofp_regulator.sv model/ofp_model_pkg.sv
	@mkdir -p $(BENCH_LONG_DIR)
	@echo "Long workload: $(BENCH_LONG_EVENTS) events, log in $(BENCH_LONG_LOG)"
	$(call check_simulation,tb/files.f,ofp_tb,$(BENCH_LONG_DIR),$(BENCH_LONG_LOG),+test=workload \
	  +events=$(BENCH_LONG_EVENTS) +period_ns=10 $(BENCH_LONG_ARGS))
	@summary=$$(grep -E '$(BENCH_LONG_LINE)' $(BENCH_LONG_LOG)); \
	if [ -z "$$summary" ]; then echo "bench-long: FAIL, no window summary in $(BENCH_LONG_LOG)"; exit 1; fi; \
	refused=$$(echo "$$summary" | sed -E 's/.* ([0-9]+) offered events refused.*/\1/'); \
	echo "bench-long: $$refused of the offered events refused"; \
	if grep -q '^BENCH FAIL' $(BENCH_LONG_LOG) || [ "$$(tail -n 1 $(BENCH_LONG_LOG))" != 'BENCH PASS' ]; then \
	  echo "bench-long: FAIL, the bench did not pass"; exit 1; fi; \
	if [ "$$refused" != 0 ]; then echo "bench-long: FAIL, $$refused events refused"; exit 1; fi; \
	echo "bench-long: PASS"

.PHONY: bench-long
