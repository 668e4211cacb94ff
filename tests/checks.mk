# Netlist checks: scan shift and capture, four-state reset and flat timing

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

# Scan capture of level $(1): routed netlists $(2) against pre-scan netlists $(3), with memory models $(4)
# and capture clocks $(5), both sides mapped by the hand-off chain table. CAPTURE_CHAINS_CASE names
# another table, such as one from tests/scan/swap_flops.py, to disturb the run on purpose in a folder
# of its own.
CAPTURE_PATTERNS    ?= 16
CAPTURE_CHAINS_CASE ?=
CAPTURE_SOURCES     := tests/scan/capture_setup.py tests/scan/capture_flop.sv tests/scan/scan_capture.sv

define capture_rules
$(1)_CAPTURE_TABLE := $(or $(CAPTURE_CHAINS_CASE),$(HANDOFF)/$(1)/$(1)_scan_chains.txt)
$(1)_CAPTURE_DIR   := $(BUILD)/scan/$(1)/capture$(if $(CAPTURE_CHAINS_CASE),_case)

$(1)-capture: $(2) $(3) $$($(1)_CAPTURE_TABLE) $(if $(CAPTURE_CHAINS_CASE),,$(HANDOFF)/$(1)/work/chains.ok) \
    $(CAPTURE_SOURCES) tests/scan/$(1)_capture_tb.sv
	@mkdir -p $$($(1)_CAPTURE_DIR)
	@echo "Capture: $(1), $(CAPTURE_PATTERNS) patterns on each of $(5), chains from $$($(1)_CAPTURE_TABLE)"
	python3 tests/scan/capture_setup.py --level $(1) --table $$($(1)_CAPTURE_TABLE) --netlists $(2) \
	  --references $(3) --clocks $(5) --out $$($(1)_CAPTURE_DIR)
	printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(4) $(2) $$($(1)_CAPTURE_DIR)/reference.v \
	  $(filter %.sv,$(CAPTURE_SOURCES)) tests/scan/$(1)_capture_tb.sv > $$($(1)_CAPTURE_DIR)/files.f
	$$(call check_simulation,$$($(1)_CAPTURE_DIR)/files.f,$(1)_capture_tb,$$($(1)_CAPTURE_DIR),$$($(1)_CAPTURE_DIR)/sim.log,+patterns=$(CAPTURE_PATTERNS))
	grep -q '^capture: PASS' $$($(1)_CAPTURE_DIR)/sim.log

.PHONY: $(1)-capture
endef

CAPTURE_REFERENCES := $(BUILD)/ofp_top/synth.v $(BUILD)/ofp_flow/synth.v

$(eval $(call capture_rules,ofp_flow,$(ofp_flow_CHECK_NETLIST),$(BUILD)/ofp_flow/synth.v,$(FLOW_MODELS),clk))
$(eval $(call capture_rules,ofp_top,$(CHECK_NETLISTS),$(CAPTURE_REFERENCES),$(TOP_MODELS),clk ring_clk))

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

netlist-checks: ofp_flow-scan ofp_top-scan ofp_flow-capture ofp_top-capture ofp_top-xprop-rtl ofp_top-xprop ofp_top-flat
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

# Latency of the first event after a jump of slices, in the simulator, outside sign-off's bench. The run
# prints each case as it goes and the worst latency as a figure. The check fails above the 36 cycles of
# the interface specification (Latency), and on a run that crashed or printed no figure. BENCH_JUMP_ARGS
# adds plusargs, such as a short +watchdog_us to see the check fail without its figure.
BENCH_JUMP_DIR  ?= $(BUILD)/bench-latency-jump
BENCH_JUMP_ARGS ?=
BENCH_JUMP_LOG  := $(BENCH_JUMP_DIR)/sim.log
BENCH_SOURCES   := tb/files.f tb/ofp_tb.sv tb/ofp_regulator.sv tb/ofp_fault_pkg.sv model/ofp_model_pkg.sv

bench-latency-jump: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_JUMP_DIR)
	@echo "Jump latency: log in $(BENCH_JUMP_LOG)"
	$(call check_simulation,tb/files.f,ofp_tb,$(BENCH_JUMP_DIR),$(BENCH_JUMP_LOG),+test=latency_jump +period_ns=10 \
	  $(BENCH_JUMP_ARGS))
	@worst=$$(sed -n 's/^FIGURE latency_jump_cycles \([0-9][0-9]*\)$$/\1/p' $(BENCH_JUMP_LOG) | tail -n 1); \
	if [ -z "$$worst" ]; then echo "bench-latency-jump: FAIL, no latency figure in $(BENCH_JUMP_LOG)"; exit 1; fi; \
	grep -E '^ofp_tb latency_jump: jump of .*: ' $(BENCH_JUMP_LOG) | sed -E 's/^ofp_tb latency_jump: /  /; s/ \(cycle [0-9]+\)$$//'; \
	echo "bench-latency-jump: worst latency $$worst cycles, at most 36 allowed"; \
	if [ "$$worst" -gt 36 ]; then echo "bench-latency-jump: FAIL, $$worst cycles"; exit 1; fi; \
	if grep -q '^BENCH FAIL' $(BENCH_JUMP_LOG) || [ "$$(tail -n 1 $(BENCH_JUMP_LOG))" != 'BENCH PASS' ]; then \
	  echo "bench-latency-jump: FAIL, the bench did not pass"; exit 1; fi; \
	echo "bench-latency-jump: PASS"

# Stuck memory cells, in the simulator on the fault-injecting memory cores in place of the kit's. The file
# list is the bench's own with the kit's cores swapped out. BENCH_FAULTS_FILES names another list, such as
# tb/files.f, on which the run must fail.
BENCH_FAULTS_DIR   ?= $(BUILD)/bench-faults
BENCH_FAULTS_FILES ?= $(BENCH_FAULTS_DIR)/files.f
BENCH_FAULTS_LOG   := $(BENCH_FAULTS_DIR)/sim.log

$(BENCH_FAULTS_DIR)/files.f: tb/files.f
	@mkdir -p $(@D)
	{ grep -v -e '_core_behavioral' -e '^tb/ofp_tb.sv$$' tb/files.f; echo tb/ofp_fault_sram.sv; echo tb/ofp_tb.sv; } > $@

bench-faults: $(BENCH_FAULTS_FILES) $(BENCH_SOURCES) tb/ofp_fault_sram.sv
	@mkdir -p $(BENCH_FAULTS_DIR)
	@echo "Stuck memory cells: $(BENCH_FAULTS_FILES), log in $(BENCH_FAULTS_LOG)"
	$(call check_simulation,$(BENCH_FAULTS_FILES),ofp_tb,$(BENCH_FAULTS_DIR),$(BENCH_FAULTS_LOG),+test=bist +faults=1 +period_ns=10)
	@if grep -q '^BENCH FAIL' $(BENCH_FAULTS_LOG) || [ "$$(tail -n 1 $(BENCH_FAULTS_LOG))" != 'BENCH PASS' ]; then \
	  echo "bench-faults: FAIL"; exit 1; fi; \
	echo "bench-faults: PASS"

# Partition pins through park and wake, in the simulator: the bench around the top-level bench reads the
# ports of each partition instance. It stays out of sign-off, whose benches may not reach inside the
# design and whose mutant runs flatten it, so that no partition instance is left to read.
BENCH_PINS_DIR  ?= $(BUILD)/bench-partition-pins
BENCH_PINS_RUNS := park resets

$(BENCH_PINS_DIR)/files.f: tb/files.f
	@mkdir -p $(@D)
	{ cat tb/files.f; echo tb/ofp_partition_tb.sv; } > $@

define pins_rule
bench-partition-pins-$(1): $(BENCH_PINS_DIR)/files.f $(BENCH_SOURCES) tb/ofp_partition_tb.sv
	$$(call check_simulation,$(BENCH_PINS_DIR)/files.f,ofp_partition_tb,$(BENCH_PINS_DIR),$(BENCH_PINS_DIR)/$(1).log,+test=$(1) +period_ns=10)
	@if grep -q '^BENCH FAIL' $(BENCH_PINS_DIR)/$(1).log || [ "$$$$(tail -n 1 $(BENCH_PINS_DIR)/$(1).log)" != 'BENCH PASS' ]; then \
	  echo "bench-partition-pins $(1): FAIL"; exit 1; fi; \
	echo "bench-partition-pins $(1): PASS"

.PHONY: bench-partition-pins-$(1)
endef

$(foreach run,$(BENCH_PINS_RUNS),$(eval $(call pins_rule,$(run))))

bench-partition-pins: $(BENCH_PINS_RUNS:%=bench-partition-pins-%)

# Router drain in the quiet time, in the simulator: the bench around the top-level bench reads the
# sequencer's state and the partitions' and router's idle flags, and measures how far into a run of empty
# partitions the router stays busy, in the park run with its partition load under a full router buffer.
# It fails at 128 cycles, where the quiet time would end with words in the router were its flag left
# out, on a run that did not pass or printed no figure, and with no quiet time seen. BENCH_QUIET_ARGS
# adds plusargs, such as +quiet_limit=16 to see the check fail.
BENCH_QUIET_DIR  ?= $(BUILD)/bench-quiet-drain
BENCH_QUIET_ARGS ?=
BENCH_QUIET_LOG  := $(BENCH_QUIET_DIR)/sim.log

$(BENCH_QUIET_DIR)/files.f: tb/files.f
	@mkdir -p $(@D)
	{ cat tb/files.f; echo tb/ofp_quiet_tb.sv; } > $@

bench-quiet-drain: $(BENCH_QUIET_DIR)/files.f $(BENCH_SOURCES) tb/ofp_quiet_tb.sv
	@echo "Router drain in the quiet time: log in $(BENCH_QUIET_LOG)"
	$(call check_simulation,$(BENCH_QUIET_DIR)/files.f,ofp_quiet_tb,$(BENCH_QUIET_DIR),$(BENCH_QUIET_LOG),+test=park \
	  +period_ns=10 $(BENCH_QUIET_ARGS))
	@worst=$$(sed -n 's/^FIGURE quiet_router_busy_cycles \([0-9][0-9]*\)$$/\1/p' $(BENCH_QUIET_LOG) | tail -n 1); \
	if [ -z "$$worst" ]; then echo "bench-quiet-drain: FAIL, no figure in $(BENCH_QUIET_LOG)"; exit 1; fi; \
	grep -E '^ofp_quiet_tb: ' $(BENCH_QUIET_LOG); \
	echo "bench-quiet-drain: router busy at most $$worst cycles into a run of empty partitions, below 128 wanted"; \
	if grep -q '^BENCH FAIL' $(BENCH_QUIET_LOG) || ! grep -qx 'BENCH PASS' $(BENCH_QUIET_LOG); then \
	  echo "bench-quiet-drain: FAIL"; exit 1; fi; \
	echo "bench-quiet-drain: PASS"

.PHONY: bench-latency-jump bench-faults bench-partition-pins bench-quiet-drain

# Unit bench of the slice unit: slices and banks, jumps of the slice index, a length written while
# events wait, and random runs, each slice's record checked as it streams. BENCH_SLICE_SOURCE picks
# another unit, BENCH_SLICE_ARGS=+only=NAME one group of cases. bench-slice-old runs it on release
# 1.0.1's unit, rebuilt from tests/cases/ofp_slice_1.0.1.patch, and passes only when the bench fails
# there with a reported fault.
BENCH_SLICE_SOURCE ?= rtl/ofp_slice.sv
BENCH_SLICE_ARGS   ?=
BENCH_SLICE_DIR    ?= $(BUILD)/bench-slice

bench-slice: $(BENCH_SLICE_SOURCE) tests/slice/ofp_slice_tb.sv
	@mkdir -p $(BENCH_SLICE_DIR)
	@echo "Slice unit: $(BENCH_SLICE_SOURCE), log in $(BENCH_SLICE_DIR)/sim.log"
	printf '%s\n' $(abspath $(BENCH_SLICE_SOURCE)) $(abspath tests/slice/ofp_slice_tb.sv) > $(BENCH_SLICE_DIR)/files.f
	$(call check_simulation,$(BENCH_SLICE_DIR)/files.f,ofp_slice_tb,tests/slice,$(BENCH_SLICE_DIR)/sim.log,$(BENCH_SLICE_ARGS))
	@if [ "$$(tail -n 1 $(BENCH_SLICE_DIR)/sim.log)" = 'slice unit: PASS' ] && ! grep -q 'slice unit FAIL' $(BENCH_SLICE_DIR)/sim.log; then \
	  echo "bench-slice: PASS"; else echo "bench-slice: FAIL"; exit 1; fi

BENCH_SLICE_OLD := $(BUILD)/bench-slice-old

bench-slice-old: rtl/ofp_slice.sv tests/cases/ofp_slice_1.0.1.patch tests/slice/ofp_slice_tb.sv
	@rm -rf $(BENCH_SLICE_OLD) && mkdir -p $(BENCH_SLICE_OLD)
	cp rtl/ofp_slice.sv $(BENCH_SLICE_OLD)/ofp_slice.sv
	cd $$(realpath $(BENCH_SLICE_OLD)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_slice.sv \
	  < $(CURDIR)/tests/cases/ofp_slice_1.0.1.patch
	@if $(MAKE) --no-print-directory bench-slice BENCH_SLICE_SOURCE=$(BENCH_SLICE_OLD)/ofp_slice.sv \
	    BENCH_SLICE_DIR=$(BENCH_SLICE_OLD)/run > $(BENCH_SLICE_OLD)/make.log 2>&1; then \
	  echo "bench-slice-old: FAIL, the bench passed release 1.0.1's slice unit"; exit 1; fi
	@grep -m 3 'slice unit FAIL' $(BENCH_SLICE_OLD)/run/sim.log \
	  || { echo "bench-slice-old: FAIL, the bench stopped without reporting a fault"; tail -5 $(BENCH_SLICE_OLD)/make.log; exit 1; }
	@echo "bench-slice-old: PASS, the bench fails on release 1.0.1's slice unit"

.PHONY: bench-slice bench-slice-old
