# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff

# Corner views of the cells, and the corner names of the memories' views
handoff_cells_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
handoff_cells_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
handoff_cells_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
handoff_memory_slow := slow_1p08V_125C
handoff_memory_typ  := typ_1p20V_25C
handoff_memory_fast := fast_1p32V_m55C
handoff_kit_lefs   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Parasitics: the kit's nominal extraction rules, the factor on ground and coupling capacitance at
# each corner, and the name and role of each corner in sign-off's figures
handoff_rcx_rules    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
handoff_scale_slow   := 1.12
handoff_scale_typ    := 1.0
handoff_scale_fast   := 0.88
handoff_signoff_slow := slow_1p08V_125C slow
handoff_signoff_typ  := typ_1p20V_25C typical
handoff_signoff_fast := fast_1p32V_m40C fast
SPEF_TOLERANCE_PS    := 20
SPEF_TIMEOUT         ?= 1800

# Levels
ofp_flow_HANDOFF_MEMORY    := RM_IHPSG13_1P_1024x64_c2_bm_bist
ofp_flow_HANDOFF_PARTS     :=
ofp_flow_HANDOFF_MODES     := func
ofp_flow_HANDOFF_SUPPLIES  := VDD VSS
ofp_top_HANDOFF_MEMORY     := RM_IHPSG13_2P_1024x32_c2_bm_bist
ofp_top_HANDOFF_PARTS      := ofp_flow
ofp_top_HANDOFF_MODES      := func parked shift
ofp_top_HANDOFF_SUPPLIES   := VDD VDD_FLOW VSS

# Modes that sign-off times each level in
ofp_flow_SIGNOFF_MODES := func shift
ofp_top_SIGNOFF_MODES  := func parked shift

# Views that level $(1) reads at corner $(2): those its layout read, and the hand-off ones
handoff_layout_libs = $(handoff_cells_$(2)) $(SRAM_DIR)/lib/$($(1)_HANDOFF_MEMORY)_$(handoff_memory_$(2)).lib \
                      $(foreach part,$($(1)_HANDOFF_PARTS),$(BUILD)/$(part)/$(part)_$(2).lib)
handoff_libs        = $(handoff_cells_$(2)) $(SRAM_DIR)/lib/$($(1)_HANDOFF_MEMORY)_$(handoff_memory_$(2)).lib \
                      $(foreach part,$($(1)_HANDOFF_PARTS),$(HANDOFF)/$(part)/$(part)_$(2).lib)
handoff_layout_lefs = $(handoff_kit_lefs) $($(1)_MACRO_LEFS)
handoff_lefs        = $(handoff_kit_lefs) $(SRAM_DIR)/lef/$($(1)_HANDOFF_MEMORY).lef \
                      $(foreach part,$($(1)_HANDOFF_PARTS),$(HANDOFF)/$(part)/$(part).lef)

# Cell and memory abstracts of level $(1) and its partitions, to link their netlists flat
handoff_flat_lefs   = $(handoff_kit_lefs) $(SRAM_DIR)/lef/$($(1)_HANDOFF_MEMORY).lef \
                      $(foreach part,$($(1)_HANDOFF_PARTS),$(SRAM_DIR)/lef/$($(part)_HANDOFF_MEMORY).lef)

# Constraints file of mode $(2) of level $(1), without the mode's name where the level has one mode
handoff_sdc = $(HANDOFF)/$(1)/$(1)$(if $(word 2,$($(1)_HANDOFF_MODES)),_$(2)).sdc

# Stop on any message of the layout tool in log $(1) between a line that begins with $(2) and the
# next that begins with $(3)
define handoff_quiet
awk -v open='$(2)' -v shut='$(3)' 'index($$0, open) == 1 { inside = 1; next } index($$0, shut) == 1 { inside = 0 } \
  inside && /^\[(WARNING|ERROR)/ { print; bad = 1 } END { exit bad }' $(1) \
  || { echo "$(1): the reader above spoke between '$(2)' and '$(3)'"; exit 1; }
endef

# Fail on a missing or empty file among $(1)
define handoff_present
for file in $(1); do test -s $$file || { echo "handoff: missing or empty: $$file"; exit 1; }; done
endef

# One corner's timing view of level $(1) at corner $(2), and with the slow one the abstract
define handoff_view_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(HANDOFF)/$(1)/$(1).lef) &: $(HANDOFF)/$(1)/work/final.odb \
    $($(1)_SDC) flow/$(1)/views.tcl flow/$(1)/settings.tcl flow/handoff/outline.tcl
	VIEW_STAGE=final VIEW_CORNER='$(2)' RESULTS='$(HANDOFF)/$(1)/work' SDC='$($(1)_SDC)' \
	  PLATFORM_DIR='$(PLATFORM_DIR)' SRAM_DIR='$(SRAM_DIR)' THREADS='$(THREADS)' \
	  LEFS='$(call handoff_layout_lefs,$(1))' VIEW_LIBS='$(call handoff_layout_libs,$(1),$(2))' \
	  $$(call layout,flow/$(1)/views.tcl,$(HANDOFF)/$(1)/work/views_$(2).log)
	grep '^Views:' $(HANDOFF)/$(1)/work/views_$(2).log
	cp $(HANDOFF)/$(1)/work/$(1)_$(2).lib $(HANDOFF)/$(1)/
	$(if $(filter slow,$(2)),cp $(HANDOFF)/$(1)/work/$(1).lef $(HANDOFF)/$(1)/)
endef

# Constraints of level $(1) in mode $(2), resolved on the final layout
define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2)): $(HANDOFF)/$(1)/work/final.odb $($(1)_SDC) flow/handoff/sdc.tcl
	SIGNOFF_MODE='$(2)' SDC='$($(1)_SDC)' SDC_OUT='$$@' VIEW_DB='$(HANDOFF)/$(1)/work/final.odb' \
	  PLATFORM_DIR='$(PLATFORM_DIR)' LEFS='$(call handoff_layout_lefs,$(1))' \
	  LIBS='$(call handoff_layout_libs,$(1),slow)' \
	  $$(call layout,flow/handoff/sdc.tcl,$(HANDOFF)/$(1)/work/sdc_$(2).log)
	grep '^SDC:' $(HANDOFF)/$(1)/work/sdc_$(2).log
endef

# Parasitics of level $(1) at corner $(2). The layout tool's own extraction gives some 3% more
# capacitance than sign-off's, which took 120 ps off the partition's slow setup slack, so OpenROAD
# extracts instead, as sign-off does. It can't read the layout tool's database and reads the DEF.
define handoff_spef_rules
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF)/$(1)/work/final.def $(call handoff_layout_lefs,$(1)) \
    $(handoff_rcx_rules) flow/handoff/spef.tcl
	TOP='$(1)' CORNER='$(2)' CAPACITANCE_SCALE='$(handoff_scale_$(2))' DEF='$(HANDOFF)/$(1)/work/final.def' \
	  LEFS='$(call handoff_layout_lefs,$(1))' RULES='$(handoff_rcx_rules)' SPEF='$$@' \
	  timeout $(SPEF_TIMEOUT) openroad -no_splash -threads $(THREADS) -exit flow/handoff/spef.tcl \
	  > $(HANDOFF)/$(1)/work/spef_$(2).log 2>&1 || { tail -20 $(HANDOFF)/$(1)/work/spef_$(2).log; exit 1; }
	grep '^SPEF: $(1) $(2),' $(HANDOFF)/$(1)/work/spef_$(2).log
endef

# Worst slacks of level $(1) in sign-off mode $(2) at corner $(3), on the netlist with physical cells
# and the corner's parasitics, in a session of that corner alone
define handoff_spef_timing_rules
$(HANDOFF)/$(1)/work/spef_$(2)_$(3).txt: $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF)/$(1)/$(1)_physical.v $($(1)_SDC) \
    $(call handoff_layout_lefs,$(1)) $(call handoff_layout_libs,$(1),$(3)) flow/handoff/check_spef.tcl \
    $(SIGNOFF_TIMER_SETUP)
	@$$(call handoff_present,$$(filter-out %.tcl,$$^))
	$$(call timing_session,flow/handoff/check_spef.tcl,$(HANDOFF)/$(1)/work/check_spef_$(2)_$(3).log,Check SPEF:,\
	  TOP='$(1)' SIGNOFF_MODE='$(2)' CORNER='$(3)' SIGNOFF_CORNER='$(word 1,$(handoff_signoff_$(3)))' \
	  SIGNOFF_ROLE='$(word 2,$(handoff_signoff_$(3)))' SPEF='$(HANDOFF)/$(1)/$(1)_$(3).spef' \
	  NETLIST='$(HANDOFF)/$(1)/$(1)_physical.v' SDC='$($(1)_SDC)' RESULT='$$@' TIMER_SETUP='$(SIGNOFF_TIMER_SETUP)' \
	  LEFS='$(call handoff_layout_lefs,$(1))' LIBS='$(call handoff_layout_libs,$(1),$(3))')
endef

# Every hand-off view of level $(1), from its final layout, which is read and never rebuilt
define handoff_rules
$(1)_HANDOFF_INPUTS := $(addprefix $(BUILD)/$(1)/,final.odb final.def final.v final.gds gds.sum) \
                       $(foreach part,$($(1)_HANDOFF_PARTS),$(BUILD)/$(part)/$(part).lef \
                         $(foreach corner,$(CORNERS),$(BUILD)/$(part)/$(part)_$(corner).lib))
$(1)_HANDOFF_VIEWS  := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v _physical.v .lef .upf _scan_chains.txt \
                         $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) \
                       $(foreach mode,$($(1)_HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))
$(1)_HANDOFF_CHECKS := $(addprefix $(HANDOFF)/$(1)/work/,upf.ok views.ok access.ok netlist.ok physical.ok gds.ok \
                         chains.ok spef.ok)
$(1)_SPEF_TIMING    := $(foreach mode,$($(1)_SIGNOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/work/spef_$(mode)_$(corner).txt))

# Record the content of the layout files, so that a new layout alone renews the copies
$(HANDOFF)/$(1)/work/inputs.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_HANDOFF_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi

# Copy the layout. The layout may be redone meanwhile, so hold each copy to the recorded content,
# and the GDS to the DEF it was streamed from.
$(HANDOFF)/$(1)/work/final.odb $(HANDOFF)/$(1)/work/final.def $(HANDOFF)/$(1)/work/final.v \
    $(HANDOFF)/$(1)/$(1).gds &: $(HANDOFF)/$(1)/work/inputs.sum
	cp $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/work/
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	@for pair in final.odb:work/final.odb final.def:work/final.def final.v:work/final.v final.gds:$(1).gds; do \
	  want=$$$$(grep " $(BUILD)/$(1)/$$$${pair%%:*}$$$$" $$< | cut -c1-64); \
	  have=$$$$(sha256sum < $(HANDOFF)/$(1)/$$$${pair#*:} | cut -c1-64); \
	  test "$$$$want" = "$$$$have" || { echo "handoff: $(BUILD)/$(1)/$$$${pair%%:*} changed while it was copied"; exit 1; }; \
	done
	@grep -q "^$$$$(sha256sum < $(HANDOFF)/$(1)/work/final.def | cut -c1-64) " $(BUILD)/$(1)/gds.sum \
	  || { echo "handoff: $(BUILD)/$(1)/final.gds was not streamed from this final.def"; exit 1; }
	@echo "handoff: $(1) layout copied"

# Netlists with and without physical cells
$(addprefix $(HANDOFF)/$(1)/$(1),.v _physical.v) &: \
    $(HANDOFF)/$(1)/work/final.odb flow/handoff/netlists.tcl flow/handoff/outline.tcl
	TOP='$(1)' HANDOFF='$(HANDOFF)/$(1)' VIEW_DB='$(HANDOFF)/$(1)/work/final.odb' \
	  LEFS='$(call handoff_layout_lefs,$(1))' \
	  $$(call layout,flow/handoff/netlists.tcl,$(HANDOFF)/$(1)/work/netlists.log)
	grep '^Netlists:' $(HANDOFF)/$(1)/work/netlists.log

$(foreach corner,$(CORNERS),$$(eval $$(call handoff_spef_rules,$(1),$(corner))))
$(foreach mode,$($(1)_SIGNOFF_MODES),$(foreach corner,$(CORNERS),$$(eval $$(call handoff_spef_timing_rules,$(1),$(mode),$(corner)))))
$(foreach corner,$(CORNERS),$$(eval $$(call handoff_view_rules,$(1),$(corner))))
$(foreach mode,$($(1)_HANDOFF_MODES),$$(eval $$(call handoff_sdc_rules,$(1),$(mode))))

# Power intent, read on the final netlist
$(HANDOFF)/$(1)/$(1).upf: upf/$(1).upf
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/work/upf.ok: $(HANDOFF)/$(1)/$(1).upf $(HANDOFF)/$(1)/work/final.v flow/handoff/upf_check.tcl
	TOP='$(1)' UPF='$(HANDOFF)/$(1)/$(1).upf' NETLIST='$(HANDOFF)/$(1)/work/final.v' \
	  UPF_BACK='$(HANDOFF)/$(1)/work/$(1)_read_back.upf' UPF_REPORT='$(HANDOFF)/$(1)/$(1)_isolation.rpt' \
	  LEFS='$(call handoff_layout_lefs,$(1))' LIBS='$(call handoff_layout_libs,$(1),slow)' \
	  $$(call layout,flow/handoff/upf_check.tcl,$(HANDOFF)/$(1)/work/upf_check.log)
	@$$(call handoff_quiet,$(HANDOFF)/$(1)/work/upf_check.log,UPF check: reading,UPF check: done reading)
	grep '^UPF check:' $(HANDOFF)/$(1)/work/upf_check.log
	touch $$@

# Read the views back: abstract and timing views against the layout
$(HANDOFF)/$(1)/work/views.ok: $(addprefix $(HANDOFF)/$(1)/$(1),.lef $(foreach corner,$(CORNERS),_$(corner).lib)) \
    $(HANDOFF)/$(1)/work/final.odb flow/handoff/check_views.tcl flow/handoff/outline.tcl
	@$$(call handoff_present,$$(filter-out %.tcl,$$^))
	TOP='$(1)' HANDOFF='$(HANDOFF)/$(1)' VIEW_DB='$(HANDOFF)/$(1)/work/final.odb' CORNERS='$(CORNERS)' \
	  LEFS='$(call handoff_layout_lefs,$(1))' \
	  REFERENCE_LIBS='$(foreach corner,$(CORNERS),$(handoff_cells_$(corner)))' \
	  $$(call layout,flow/handoff/check_views.tcl,$(HANDOFF)/$(1)/work/check_views.log)
	grep '^Check views:' $(HANDOFF)/$(1)/work/check_views.log
	touch $$@

# The abstract alone in a chip, whose router must reach every pin inside the bounding box
$(HANDOFF)/$(1)/work/access.ok: $(HANDOFF)/$(1)/$(1).lef flow/handoff/check_access.tcl
	@$$(call handoff_present,$(HANDOFF)/$(1)/$(1).lef)
	TOP='$(1)' HANDOFF='$(HANDOFF)/$(1)' WORK='$(HANDOFF)/$(1)/work' KIT_LEFS='$(handoff_kit_lefs)' \
	  SIGNAL_LAYERS='Metal2-Metal5' \
	  $$(call layout,flow/handoff/check_access.tcl,$(HANDOFF)/$(1)/work/check_access.log)
	grep '^Check access:' $(HANDOFF)/$(1)/work/check_access.log
	touch $$@

# The netlist without physical cells, with every mode's constraints
$(HANDOFF)/$(1)/work/netlist.ok: $(HANDOFF)/$(1)/$(1).v \
    $(foreach mode,$($(1)_HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode))) \
    $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),slow) flow/handoff/check_netlist.tcl
	@$$(call handoff_present,$$(filter-out %.tcl,$$^))
	TOP='$(1)' HANDOFF='$(HANDOFF)/$(1)' NETLIST='$(HANDOFF)/$(1)/$(1).v' PHYSICAL=0 \
	  SUPPLIES='$($(1)_HANDOFF_SUPPLIES)' SPEF_CORNERS= \
	  SDC_FILES='$(foreach mode,$($(1)_HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))' \
	  LEFS='$(call handoff_lefs,$(1))' LIBS='$(call handoff_libs,$(1),slow)' \
	  $$(call layout,flow/handoff/check_netlist.tcl,$(HANDOFF)/$(1)/work/check_netlist.log)
	grep '^Check netlist:' $(HANDOFF)/$(1)/work/check_netlist.log
	touch $$@

# The netlist with physical cells, with every corner's parasitics, which name the diodes' pins too
$(HANDOFF)/$(1)/work/physical.ok: $(HANDOFF)/$(1)/$(1)_physical.v \
    $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),slow) flow/handoff/check_netlist.tcl
	@$$(call handoff_present,$$(filter-out %.tcl,$$^))
	TOP='$(1)' HANDOFF='$(HANDOFF)/$(1)' NETLIST='$(HANDOFF)/$(1)/$(1)_physical.v' PHYSICAL=1 \
	  SUPPLIES='$($(1)_HANDOFF_SUPPLIES)' SPEF_CORNERS='$(CORNERS)' SDC_FILES= \
	  LEFS='$(call handoff_lefs,$(1))' LIBS='$(call handoff_libs,$(1),slow)' \
	  $$(call layout,flow/handoff/check_netlist.tcl,$(HANDOFF)/$(1)/work/check_physical.log)
	@$$(call handoff_quiet,$(HANDOFF)/$(1)/work/check_physical.log,Check netlist: reading,Check netlist: done reading)
	grep '^Check netlist:' $(HANDOFF)/$(1)/work/check_physical.log
	touch $$@

# Each corner's parasitics timed as sign-off times them, within SPEF_TOLERANCE_PS of sign-off's worst
# setup and hold slack in every mode. Sign-off's report must be of the same final DEF, which it names
# as its configuration does ($(1)_REPORT_LAYOUT, where a build view links the layout under another name).
$(1)_REPORT_LAYOUT ?= $(BUILD)/$(1)/final.def

$(HANDOFF)/$(1)/work/spef.ok: $$($(1)_SPEF_TIMING) $(HANDOFF)/$(1)/work/final.def flow/handoff/compare_spef.tcl \
    $(wildcard $(BUILD)/signoff/$(1)/report.json)
	@rm -f $$@
	set -o pipefail; TOP='$(1)' REPORT='$(BUILD)/signoff/$(1)/report.json' LAYOUT='$$($(1)_REPORT_LAYOUT)' \
	  LAYOUT_COPY='$(HANDOFF)/$(1)/work/final.def' RESULTS='$$($(1)_SPEF_TIMING)' TOLERANCE_PS='$(SPEF_TOLERANCE_PS)' \
	  CORNER_NAMES='$(foreach corner,$(CORNERS),$(corner) $(word 1,$(handoff_signoff_$(corner))))' \
	  tclsh flow/handoff/compare_spef.tcl 2>&1 | tee $(HANDOFF)/$(1)/work/compare_spef.log
	touch $$@

# The GDS, against the final DEF's outline
$(HANDOFF)/$(1)/work/gds.ok: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/work/final.def flow/handoff/check_gds.py
	@$$(call handoff_present,$$(filter-out %.py,$$^))
	GDS='$(HANDOFF)/$(1)/$(1).gds' TOP='$(1)' DEF='$(HANDOFF)/$(1)/work/final.def' \
	  timeout 1800 klayout -b -r flow/handoff/check_gds.py > $(HANDOFF)/$(1)/work/check_gds.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/work/check_gds.log; exit 1; }
	grep '^Check GDS:' $(HANDOFF)/$(1)/work/check_gds.log
	touch $$@

# Scan chains, traced in the final layout with each partition's chains spliced in
$(1)_CHAIN_PARTS := $(foreach part,$($(1)_HANDOFF_PARTS),$(HANDOFF)/$(part)/$(part)_scan_chains.txt)

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF)/$(1)/work/final.odb $$($(1)_CHAIN_PARTS) \
    flow/handoff/scan_chains.tcl flow/handoff/chain_table.tcl
	TOP='$(1)' VIEW_DB='$(HANDOFF)/$(1)/work/final.odb' LEFS='$(call handoff_layout_lefs,$(1))' CHAINS_OUT='$$@' \
	  PART_CHAINS='$(foreach part,$($(1)_HANDOFF_PARTS),$(part) $(HANDOFF)/$(part)/$(part)_scan_chains.txt)' \
	  $$(call layout,flow/handoff/scan_chains.tcl,$(HANDOFF)/$(1)/work/scan_chains.log)
	grep '^Scan chains:' $(HANDOFF)/$(1)/work/scan_chains.log

# Read the chains back against the routed netlists of the level and its partitions, linked flat
$(1)_CHAIN_NETLISTS := $(HANDOFF)/$(1)/work/final.v $(foreach part,$($(1)_HANDOFF_PARTS),$(HANDOFF)/$(part)/work/final.v)
$(1)_CHAIN_CHECK_ENV = TOP='$(1)' NETLISTS='$$($(1)_CHAIN_NETLISTS)' LEFS='$(call handoff_flat_lefs,$(1))'

$(HANDOFF)/$(1)/work/chains.ok: $(HANDOFF)/$(1)/$(1)_scan_chains.txt $$($(1)_CHAIN_NETLISTS) \
    flow/handoff/check_chains.tcl flow/handoff/chain_table.tcl
	@$$(call handoff_present,$$(filter-out %.tcl,$$^))
	$$($(1)_CHAIN_CHECK_ENV) CHAINS='$(HANDOFF)/$(1)/$(1)_scan_chains.txt' \
	  $$(call layout,flow/handoff/check_chains.tcl,$(HANDOFF)/$(1)/work/check_chains.log)
	grep '^Check chains:' $(HANDOFF)/$(1)/work/check_chains.log
	touch $$@

# The same check on another table, named by CHAINS_CASE, to see it fail on a disturbed one such as
# tests/scan/swap_flops.py writes
$(1)-chains-case: $$($(1)_CHAIN_NETLISTS) flow/handoff/check_chains.tcl flow/handoff/chain_table.tcl
	@test -s '$$(CHAINS_CASE)' || { echo "handoff: CHAINS_CASE names no table"; exit 1; }
	$$($(1)_CHAIN_CHECK_ENV) CHAINS='$$(CHAINS_CASE)' \
	  $$(call layout,flow/handoff/check_chains.tcl,$(HANDOFF)/$(1)/work/check_chains_case.log)
	grep '^Check chains:' $(HANDOFF)/$(1)/work/check_chains_case.log

.PHONY: $(1)-chains-case

$(1)-handoff: $$($(1)_HANDOFF_CHECKS)
	@$$(call handoff_present,$$($(1)_HANDOFF_VIEWS))
	@echo "handoff: $(1) views in $(HANDOFF)/$(1) checked"
.PHONY: $(1)-handoff
endef

$(eval $(call handoff_rules,ofp_flow))
$(eval $(call handoff_rules,ofp_top))

upf-check: $(HANDOFF)/ofp_flow/work/upf.ok $(HANDOFF)/ofp_top/work/upf.ok

handoff: ofp_flow-handoff ofp_top-handoff
.PHONY: upf-check handoff
