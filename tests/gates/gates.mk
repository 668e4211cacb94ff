# Clock-gated register groups: hold with the enable low, shift with the gate open

# Netlists with scan chains, the routed ones unless a placed one is named
ofp_flow_GATES_NETLIST  ?= $(ofp_flow_CHECK_NETLIST)
ofp_top_GATES_NETLIST   ?= $(ofp_top_CHECK_NETLIST)
ofp_flow_GATES_NETLISTS := $(ofp_flow_GATES_NETLIST)
ofp_top_GATES_NETLISTS  := $(ofp_top_GATES_NETLIST) $(ofp_flow_GATES_NETLIST)

# Gated groups, as name:gate pattern:gates:registers (design plan, "Power at the sustained workload")
ofp_flow_GATE_GROUPS := queue:u_queue\.g_entry\[[0-9]+\]\.u_gate:16:512 \
                        capture:u_tsmem\.g_bank\[[0-9]+\]\.u_capture_gate:4:256
ofp_top_GATE_GROUPS  := copy:u_regs\.g_copy\[[0-9]+\]\.u_gate:9:172

# Flops loaded with a fixed value, as pattern=value, so that no gate of a checked group opens in the hold.
# The top's bench stops ring_clk through the hold, and an idle configuration crossing, its request and
# the clk side's copy of it all low, then loads no word.
ofp_flow_GATE_PRESETS :=
ofp_top_GATE_PRESETS  := u_regs\.u_config_xfer\.(request|seen|u_request_sync\.stage[12])([^A-Za-z0-9_.].*)?=0

# Bad inputs: GATES_FORCE_ENABLE names a gate whose enable is forced high through the hold,
# GATES_TIE_TEST_ENABLE one whose test enable is tied low from the start; such a run goes to a folder
# of its own. GATES_ARGS adds plusargs, such as +hold_cycles=N or +pattern_seed=N.
GATES_FORCE_ENABLE    ?=
GATES_TIE_TEST_ENABLE ?=
GATES_ARGS            ?=
GATES_CASE            := $(if $(GATES_FORCE_ENABLE)$(GATES_TIE_TEST_ENABLE),case,run)
GATES_PLUSARGS        := $(if $(GATES_FORCE_ENABLE),'+force_enable=$(GATES_FORCE_ENABLE)') \
                         $(if $(GATES_TIE_TEST_ENABLE),'+tie_test_enable=$(GATES_TIE_TEST_ENABLE)') $(GATES_ARGS)
GATES_SOURCES         := tests/gates/gate_hold.sv tests/gates/gate_faults.svh

# Gate bench of level $(1) on netlists $(2) with memory models $(3), in folder $(4) with plusargs $(5)
define gates_simulation
mkdir -p $(4) && printf '%s\n' +define+FUNCTIONAL +incdir+tests/gates $(CELL_MODELS) $(3) $(2) \
  tests/gates/gate_hold.sv tests/gates/$(1)_gates_tb.sv > $(4)/files.f || exit 1; \
$(call check_simulation,$(4)/files.f,$(1)_gates_tb,$(BUILD)/gates/$(1),$(4)/sim.log,$(5))
endef

# Gates of level $(1) on netlists $(2) with $(3) chains and memory models $(4)
define gates_rules
$(BUILD)/gates/$(1)/chains.txt $(BUILD)/gates/$(1)/chains.svh &: $(2) tests/scan/trace_chains.tcl
	@mkdir -p $(BUILD)/gates/$(1)
	@echo "Gates: tracing the chains of $(1) in $(2)"
	set -o pipefail; LEFS='$(CHECK_LEFS)' NETLISTS='$(2)' TOP='$(1)' CHAINS='$(3)' \
	  CHAIN_FILE='$(BUILD)/gates/$(1)/chains.txt' CHAIN_INCLUDE='$(BUILD)/gates/$(1)/chains.svh' \
	  timeout 600 openroad -exit -no_init tests/scan/trace_chains.tcl 2>&1 | tee $(BUILD)/gates/$(1)/chains.log \
	  | grep --line-buffered -E '^(Trace: (PASS|FAIL|[0-9]+ flops on)|FAIL)' \
	  || { rm -f $(BUILD)/gates/$(1)/chains.txt $(BUILD)/gates/$(1)/chains.svh; exit 1; }

$(BUILD)/gates/$(1)/gates.txt $(BUILD)/gates/$(1)/gates.svh &: $(BUILD)/gates/$(1)/chains.txt tests/gates/trace_gates.tcl \
                                                    tests/gates/gates.mk
	@echo "Gates: tracing the clock gates of $(1)"
	set -o pipefail; LEFS='$(CHECK_LEFS)' NETLISTS='$(2)' TOP='$(1)' GATE_GROUPS='$($(1)_GATE_GROUPS)' \
	  GATE_PRESETS='$($(1)_GATE_PRESETS)' \
	  CHAIN_FILE='$(BUILD)/gates/$(1)/chains.txt' GATE_FILE='$(BUILD)/gates/$(1)/gates.txt' \
	  GATE_INCLUDE='$(BUILD)/gates/$(1)/gates.svh' \
	  timeout 600 openroad -exit -no_init tests/gates/trace_gates.tcl 2>&1 | tee $(BUILD)/gates/$(1)/gates.log \
	  | grep --line-buffered -E '^(Gates|FAIL)' \
	  || { rm -f $(BUILD)/gates/$(1)/gates.txt $(BUILD)/gates/$(1)/gates.svh; exit 1; }

$(1)_GATES_INPUTS := $(BUILD)/gates/$(1)/chains.svh $(BUILD)/gates/$(1)/gates.svh $(GATES_SOURCES) \
                     tests/gates/$(1)_gates_tb.sv

$(1)-gates: $$($(1)_GATES_INPUTS)
	@echo "Gates: $(1), log in $(BUILD)/gates/$(1)/$(GATES_CASE)/sim.log"
	$$(call gates_simulation,$(1),$(2),$(4),$(BUILD)/gates/$(1)/$(GATES_CASE),$(GATES_PLUSARGS))
	@grep -E '^gates: (shift in|hold at the flops|shift out), group ' $(BUILD)/gates/$(1)/$(GATES_CASE)/sim.log
	@if grep -q '^gates: PASS' $(BUILD)/gates/$(1)/$(GATES_CASE)/sim.log \
	    && ! grep -q 'FAIL' $(BUILD)/gates/$(1)/$(GATES_CASE)/sim.log; then \
	  echo "$(1)-gates: PASS"; else echo "$(1)-gates: FAIL"; exit 1; fi

.PHONY: $(1)-gates
endef

$(eval $(call gates_rules,ofp_flow,$(ofp_flow_GATES_NETLISTS),2,$(FLOW_MODELS)))
$(eval $(call gates_rules,ofp_top,$(ofp_top_GATES_NETLISTS),12,$(TOP_MODELS)))

# Bad inputs of each level, as plusarg:gate. Each case runs in a folder of its own and passes only
# when the bench fails on it and reports the fault on that gate: a hold fault for a forced enable, a
# shift fault for a tied test enable.
ofp_flow_GATES_BAD := force_enable:u_queue.g_entry[5].u_gate force_enable:u_tsmem.g_bank[2].u_capture_gate \
                      tie_test_enable:u_queue.g_entry[11].u_gate tie_test_enable:u_tsmem.g_bank[1].u_capture_gate
ofp_top_GATES_BAD  := force_enable:u_regs.g_copy[2].u_gate tie_test_enable:u_regs.g_copy[7].u_gate
gates_pattern         = $(subst .,\.,$(subst [,\[,$(subst ],\],$(1))))
force_enable_FAULT    = gates: hold at the flops FAIL, gate $(call gates_pattern,$(1)) of group .*
tie_test_enable_FAULT = gates: shift in FAIL, chain [0-9]+ breaks at edge [0-9]+, place [0-9]+ of [0-9]+: .*, behind gate $(call gates_pattern,$(1))

gates_case = $(subst .,-,$(subst [,-,$(subst ],,$(subst :,-,$(1)))))

# Bad input $(3) on gate $(4) of level $(1), on netlists $(2) with memory models $(5)
define gates_bad_rule
$(1)-gates-bad-$(call gates_case,$(3)-$(4)): $$($(1)_GATES_INPUTS)
	@echo "Gates bad input: $(1), $(3) on $(4), log in $(BUILD)/gates/$(1)/bad-$(call gates_case,$(3)-$(4))/sim.log"
	@if ( $$(call gates_simulation,$(1),$(2),$(5),$(BUILD)/gates/$(1)/bad-$(call gates_case,$(3)-$(4)),'+$(3)=$(4)' $(GATES_ARGS)) ) \
	    > $(BUILD)/gates/$(1)/bad-$(call gates_case,$(3)-$(4)).log 2>&1; then \
	  echo "$(1)-gates-bad: FAIL, the bench passed with $(3) on $(4)"; exit 1; fi
	@grep -E '^(gates: bad input|Simulation:)' $(BUILD)/gates/$(1)/bad-$(call gates_case,$(3)-$(4)).log
	@grep -E -x '$(call $(3)_FAULT,$(4))' $(BUILD)/gates/$(1)/bad-$(call gates_case,$(3)-$(4))/sim.log \
	  || { echo "$(1)-gates-bad: FAIL, $(3) on $(4) stopped the bench without its fault reported"; \
	       tail -5 $(BUILD)/gates/$(1)/bad-$(call gates_case,$(3)-$(4)).log; exit 1; }
	@echo "$(1)-gates-bad: $(3) on $(4) fails as it should"

.PHONY: $(1)-gates-bad-$(call gates_case,$(3)-$(4))
endef

$(foreach case,$(ofp_flow_GATES_BAD),$(eval $(call gates_bad_rule,ofp_flow,$(ofp_flow_GATES_NETLISTS),$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(FLOW_MODELS))))
$(foreach case,$(ofp_top_GATES_BAD),$(eval $(call gates_bad_rule,ofp_top,$(ofp_top_GATES_NETLISTS),$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(TOP_MODELS))))

ofp_flow-gates-bad: $(foreach case,$(ofp_flow_GATES_BAD),ofp_flow-gates-bad-$(call gates_case,$(case)))
	@echo "ofp_flow-gates-bad: PASS, $(words $(ofp_flow_GATES_BAD)) bad inputs each failed with its fault reported"
ofp_top-gates-bad: $(foreach case,$(ofp_top_GATES_BAD),ofp_top-gates-bad-$(call gates_case,$(case)))
	@echo "ofp_top-gates-bad: PASS, $(words $(ofp_top_GATES_BAD)) bad inputs each failed with its fault reported"

.PHONY: ofp_flow-gates-bad ofp_top-gates-bad
