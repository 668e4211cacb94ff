# Equivalence proofs of the surviving mutants

ifeq ($(origin mutant_equivalence),undefined)
SHELL        := /bin/bash
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS      := 4
include tools/tools.mk
endif
export PDK_ROOT

MUTANT_SCRIPT := tests/mutants/prove_mutant.py
MUTANT_OUT    ?= build/mutant-proofs
MUTANT_JOB_DIR ?= tests/mutants/jobs
MUTANT_JOBS   ?= $(sort $(wildcard $(MUTANT_JOB_DIR)/*.toml))
MUTANT_NAMES  := $(basename $(notdir $(MUTANT_JOBS)))

# Make the mutated copy and prove it, by the job's engine
$(MUTANT_OUT)/%/result.json: $(MUTANT_JOB_DIR)/%.toml $(MUTANT_SCRIPT) tools/tools.mk \
                             $(wildcard rtl/*.sv tests/mutants/units/*.sv tests/mutants/units/*.py)
	@echo "Mutant proof: $*"
	@python3 tests/mutants/units/make_flow_stubs.py --check
	@python3 $(MUTANT_SCRIPT) mutate $< $(@D)
	@field() { python3 $(MUTANT_SCRIPT) field $< $(@D) --key $$1; }; \
	if [ "$$(field engine)" = equivalence ]; then \
	  unit=$$(field unit); libs=$$(field liberty); reset=$$(field reset.port); cycles=$$(field reset.cycles); \
	  gate=$$(python3 $(MUTANT_SCRIPT) sources $< $(@D) --key gate); \
	  gold=$$(python3 $(MUTANT_SCRIPT) sources $< $(@D) --key gold); \
	  $(call mutant_equivalence,$$unit,$$gate,$$libs,$(@D),$$gold,$$reset,$$cycles); \
	else \
	  python3 $(MUTANT_SCRIPT) formal $< $(@D); \
	fi

# Judge every result against its job, and fail on any that differs from the claim
mutant-proofs: $(MUTANT_NAMES:%=$(MUTANT_OUT)/%/result.json)
	@passed=0; failed=0; \
	for name in $(MUTANT_NAMES); do \
	  if python3 $(MUTANT_SCRIPT) judge $(MUTANT_JOB_DIR)/$$name.toml $(MUTANT_OUT)/$$name; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: mutant-proofs
