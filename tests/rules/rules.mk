# The project's own layout deck against drawn cases

# rule-wide-space-cases draws small TopMetal2 layouts, runs the TopMetal2 wide-line space deck that
# sign-off runs as the project's own on each, and fails unless every case gives the markers it must:
# the cases at 4.0 um must be flagged and those at 5.0 um, or over a run of 50 um, must not.
RULE_CASES_DIR ?= $(BUILD)/rules/wide_space

rule-wide-space-cases: signoff/rules/topmetal2_wide_space.drc tests/rules/wide_space_cases.py
	@mkdir -p $(RULE_CASES_DIR)
	set -o pipefail; timeout 600 klayout -b -r tests/rules/wide_space_cases.py \
	  -rd deck=signoff/rules/topmetal2_wide_space.drc -rd out=$(RULE_CASES_DIR) 2>&1 | tee $(RULE_CASES_DIR)/cases.log
	grep -qx 'wide space cases: PASS' $(RULE_CASES_DIR)/cases.log

.PHONY: rule-wide-space-cases
