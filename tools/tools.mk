# Tool command lines

# Versions in use: tools/README.rst
SYNTH_TIMEOUT   ?= 1800
LAYOUT_TIMEOUT  ?= 3600
PROOF_TIMEOUT   ?= 3600
PROOF_WALL      ?= 3000

comma := ,
space := $(subst ,, )

# Synthesize level $(1) into $(2), with its stages for the equivalence check beside it
define synthesize
SYNTH_TOP='$($(1)_TOP)' \
SYNTH_SOURCES='$(abspath $($(1)_RTL))' \
SYNTH_SDC='$(abspath $($(1)_SDC))' \
SYNTH_NETLIST='$(abspath $(2))' \
SYNTH_STAGES='$(abspath $(dir $(2))synth_stages)' \
SYNTH_MACRO_LIBS='$($(1)_MACRO_LIBS)' \
SYNTH_MACRO_LEFS='$($(1)_MACRO_LEFS)' \
SYNTH_THREADS='$(THREADS)' \
PLATFORM_DIR='$(PLATFORM_DIR)' \
timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
  || { tail -40 $(dir $(2))synth.log; exit 1; }
grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(dir $(2))synth.log
endef

# Run layout script $(1) of a level, logging to $(2)
define layout
timeout $(LAYOUT_TIMEOUT) laypnr -threads $(or $(LAYOUT_THREADS),$(THREADS)) -exit $(1) > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }
endef

# Prove the placed netlist $(2) of level $(1) equal to its RTL, with the scan chains held off and
# their outputs taken off both sides. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with its inputs one below.
define prove
work=$$(cd $(dir $(2)) && pwd -P)/eqcheck && rm -rf $$work && mkdir -p $$work/in && \
gatesyn ref --top $($(1)_TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach lib,$($(1)_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $$work/in/ref.found -o $$work/in/ref.v $(abspath $($(1)_RTL)) > $$work/ref.log 2>&1 \
  || { tail -40 $$work/ref.log; exit 1; }; \
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out;)/$$1wire$$2/m' \
  $(2) > $$work/in/net.v && \
cp -r $(dir $(2))synth_stages $$work/in/stages && \
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$($(1)_TOP)'" \
  "verilog_design2_top: '$($(1)_TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $($(1)_MACRO_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(PROOF_WALL)" \
  "report_json: report.json" \
  > $$work/job.yaml && \
cd $$work && timeout $(PROOF_TIMEOUT) eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -20 eqcheck.log; exit $$status
endef

# Simulate bench $(2) from file list $(1) in four states, with includes from $(3) and the cell models'
# timing off, logging to $(4); $(5) adds options, such as a second top
SIM_TIMEOUT ?= 1800

define check_simulation
set -o pipefail; start=$$(date +%s); \
timeout $(SIM_TIMEOUT) poppy sim -f $(1) +incdir+$(3) -nospecify --top $(2) $(5) --seed 1 \
  --threads $(THREADS) 2>&1 | tee $(4); status=$$?; \
echo "Simulation: $(2) ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Start the cells' sequential tables from seeded random values rather than unknown, for a bench in which
# every unknown must come from the bench itself
SIM_RANDOM_START := -initreg random:1

# Script that a timing session sources to time as sign-off's timer does
SIGNOFF_TIMER_SETUP := tools/signoff_timer.tcl

# Run timing script $(1) in the layout tool with environment $(4), logging to $(2) and showing the lines
# that begin with $(3)
define timing_session
set -o pipefail; $(4) timeout $(LAYOUT_TIMEOUT) laypnr -threads $(THREADS) -exit $(1) 2>&1 | tee $(2) \
  | grep --line-buffered -E '^$(3)'
endef

# Stop early when a tool of this layer is missing
LAYER_TOOLS := gatesyn laypnr poppy eqcheck

tool-check:
	@for tool in $(LAYER_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing required tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
.PHONY: tool-check

# Mutant proofs
#
# Synthesize the mutated unit $(1) from sources $(2) with macro libraries $(3) (a shell word list) into folder $(4), and prove
# the netlist against the original sources $(5) after reset $(6) held for $(7) cycles. The verdict goes
# to $(4)/result.json as equivalent, different or undecided; a refused job or a crash stops the recipe.
MUTANT_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

define mutant_equivalence
work=$$(mkdir -p $(4) && cd $(4) && pwd -P)/equivalence && rm -rf $$work $(4)/result.json && mkdir -p $$work/in && \
start=$$(date +%s) && \
libraries=$$(for lib in $(3); do printf ' --lib %s' $$lib; done); \
listed=$$(for lib in $(3); do printf ", '%s'" $$lib; done); \
timeout $(SYNTH_TIMEOUT) gatesyn --top $(1) --lib $(MUTANT_LIB) $$libraries \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity --threads $(THREADS) --stages $$work/in/stages \
  -o $$work/in/net.v $(2) > $$work/synth.log 2>&1 || { tail -20 $$work/synth.log; exit 1; }; \
gatesyn ref --top $(1) --lib $(MUTANT_LIB) $$libraries --findings $$work/in/ref.found \
  -o $$work/in/ref.v $(5) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: ['$(MUTANT_LIB)'$$listed]" \
  "mode: replace" \
  "reset: {$(6): 0}" \
  "reset_cycles: $(7)" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(PROOF_WALL)" \
  "report_json: report.json" \
  > $$work/job.yaml && \
(cd $$work && timeout $(PROOF_TIMEOUT) eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
case $$status in 0) verdict=equivalent ;; 1) verdict=different ;; 2|124) verdict=undecided ;; \
  *) tail -20 $$work/eqcheck.log; echo "equivalence check stopped with $$status"; exit 1 ;; esac; \
python3 -c 'import json, sys; report = json.load(open(sys.argv[3])) if sys.argv[5] != "undecided" else {}; \
  json.dump({"outcome": sys.argv[5], "seconds": int(sys.argv[4]), "log": sys.argv[2], "why": report.get("why", ""), \
  "tool": "equivalence check of the synthesized mutant, mode replace"}, open(sys.argv[1], "w"), indent=1)' \
  $(4)/result.json $$work/eqcheck.log $$work/report.json $$(( $$(date +%s) - start )) $$verdict
endef
