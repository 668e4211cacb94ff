# jabalpur-ofp build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD        := build
THREADS      := 4
CORNERS      := slow typ fast
PICTURE_WIDTH := 700

# Flow partition
ofp_flow_TOP        := ofp_flow
ofp_flow_RTL        := $(addprefix rtl/,ofp_flow.sv ofp_flow_queue.sv ofp_tsmem.sv ofp_window.sv \
                         ofp_refractory.sv ofp_planefit.sv ofp_normflow.sv ofp_flow_outq.sv \
                         ofp_cfg_shadow.sv ofp_mbist.sv ofp_sram_1p.sv ofp_sync.sv ofp_clkgate.sv \
                         ofp_clamp.sv)
ofp_flow_SDC        := constraints/ofp_flow.sdc
ofp_flow_MACRO_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
ofp_flow_MACRO_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
ofp_flow_MACRO_GDS  := $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
ofp_flow_PICTURE    := doc/images/ofp_flow_place.png

include tools/tools.mk

# Write a stage's checksums of its inputs, and touch the file only when they change, so that a
# stage is redone for new content and never for a new date alone
define checksum
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis of one level
define synthesis_rules
$(BUILD)/$(1)/synth.sum: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) \
                         tools/synth.tcl tools/tools.mk FORCE
	$$(checksum)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	rm -rf $(BUILD)/$(1)/synth_stages
	$$(call synthesize,$(1),$$@)

$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth
endef

# Layout of one level through global placement, with its picture and floorplan check
define layout_rules
$(1)_LAYOUT_ENV := PLATFORM_DIR='$(PLATFORM_DIR)' SRAM_DIR='$(SRAM_DIR)' TOP='$$($(1)_TOP)' \
                   NETLIST='$(BUILD)/$(1)/synth.v' SDC='$$($(1)_SDC)' RESULTS='$(BUILD)/$(1)'

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl \
                             flow/$(1)/scan_swap.tcl flow/$(1)/pdn.tcl $$($(1)_MACRO_LEFS) tools/tools.mk FORCE
	$$(checksum)

$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/floorplan.def &: $(BUILD)/$(1)/floorplan.sum
	$$($(1)_LAYOUT_ENV) $$(call layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/floorplan.log)
	grep '^Floorplan:' $(BUILD)/$(1)/floorplan.log

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/floorplan.odb $$($(1)_SDC) flow/$(1)/settings.tcl \
                         flow/$(1)/place.tcl flow/$(1)/scan_stitch.tcl tools/tools.mk FORCE
	$$(checksum)

$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v &: $(BUILD)/$(1)/place.sum
	$$($(1)_LAYOUT_ENV) $$(call layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/place.log)
	grep -E '^(Scan stitch|Placement):' $(BUILD)/$(1)/place.log

$(BUILD)/$(1)/picture.sum: $(BUILD)/$(1)/place.def flow/$(1)/picture.tcl FORCE
	$$(call checksum,width $(PICTURE_WIDTH))

$$($(1)_PICTURE): $(BUILD)/$(1)/picture.sum
	@mkdir -p $$(@D)
	$$($(1)_LAYOUT_ENV) PICTURE_DEF='$(BUILD)/$(1)/place.def' PICTURE='$$@' PICTURE_WIDTH='$(PICTURE_WIDTH)' \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit flow/$(1)/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-picture: $$($(1)_PICTURE)

$(1)-check: $(BUILD)/$(1)/place.def
	$$($(1)_LAYOUT_ENV) CHECK_DEF='$$<' timeout 600 openroad -exit flow/$(1)/check_floorplan.tcl \
	  2>&1 | grep -E '^(PASS|FAIL|Outline|Cells|Floorplan check)'; exit $$$${PIPESTATUS[0]}

$(1)-equivalence: $(BUILD)/$(1)/place.v $(BUILD)/$(1)/synth.v
	$$(call prove,$(1),$(BUILD)/$(1)/place.v)

$(1): $(1)-place $(1)-picture
.PHONY: $(1) $(1)-floorplan $(1)-place $(1)-picture $(1)-check $(1)-equivalence
endef

# Clock tree, routing and GDS of one level
define backend_rules
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb $$($(1)_SDC) flow/$(1)/settings.tcl flow/$(1)/cts.tcl flow/place_gates.tcl \
                       tools/tools.mk FORCE
	$$(checksum)

$(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/cts.def &: $(BUILD)/$(1)/cts.sum
	$$($(1)_LAYOUT_ENV) $$(call layout,flow/$(1)/cts.tcl,$(BUILD)/$(1)/cts.log)
	grep '^Clock tree:' $(BUILD)/$(1)/cts.log

$(BUILD)/$(1)/global_route.sum: $(BUILD)/$(1)/cts.odb $$($(1)_SDC) flow/$(1)/settings.tcl \
                                flow/$(1)/global_route.tcl tools/tools.mk FORCE
	$$(checksum)

$(BUILD)/$(1)/global_route.odb $(BUILD)/$(1)/global_route.guide &: $(BUILD)/$(1)/global_route.sum
	$$($(1)_LAYOUT_ENV) $$(call layout,flow/$(1)/global_route.tcl,$(BUILD)/$(1)/global_route.log)
	grep '^Global route:' $(BUILD)/$(1)/global_route.log

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/global_route.odb $$($(1)_SDC) flow/$(1)/settings.tcl \
                         flow/$(1)/route.tcl tools/tools.mk FORCE
	$$(checksum)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/route.sum
	$$($(1)_LAYOUT_ENV) $$(call layout,flow/$(1)/route.tcl,$(BUILD)/$(1)/route.log)
	grep '^Route:' $(BUILD)/$(1)/route.log

$(BUILD)/$(1)/gds.sum: $(BUILD)/$(1)/final.def flow/$(1)/stream.py $(PLATFORM_DIR)/sg13g2.lyt \
                       $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS) FORCE
	$$(checksum)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	$$($(1)_LAYOUT_ENV) STREAM_DEF='$(BUILD)/$(1)/final.def' STREAM_GDS='$$@' \
	  STREAM_CELLS='$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS)' \
	  STREAM_LEFS='$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$($(1)_MACRO_LEFS)' \
	  timeout 1800 klayout -b -r flow/$(1)/stream.py > $(BUILD)/$(1)/stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/stream.log; exit 1; }
	grep '^Stream:' $(BUILD)/$(1)/stream.log

$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-global-route: $(BUILD)/$(1)/global_route.odb
$(1)-route: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-gds
endef

# Timing view of one corner of a level, and with the slow one the abstract, from the stage that
# LEVEL_VIEW_STAGE names, in a session that loads that corner alone
define view_rules
$(BUILD)/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(BUILD)/$(1)/$(1).lef) &: $(BUILD)/$(1)/views.sum
	VIEW_STAGE='$$($(1)_VIEW_STAGE)' VIEW_CORNER='$(2)' $$($(1)_LAYOUT_ENV) \
	  $$(call layout,flow/$(1)/views.tcl,$(BUILD)/$(1)/views_$(2).log)
	grep '^Views:' $(BUILD)/$(1)/views_$(2).log
endef

# Abstract and timing views of a level
define views_rules
$(1)_VIEW_STAGE ?= final
$(1)_VIEWS := $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$$($(1)_VIEW_STAGE).odb $$($(1)_SDC) flow/$(1)/settings.tcl \
                         flow/$(1)/views.tcl tools/tools.mk FORCE
	$$(call checksum,stage $$($(1)_VIEW_STAGE))

$(foreach corner,$(CORNERS),$$(eval $$(call view_rules,$(1),$(corner))))

$(1)-views: $$($(1)_VIEWS)

$(1)-placed-views:
	$$(MAKE) $(1)-views $(1)_VIEW_STAGE=place
.PHONY: $(1)-views $(1)-placed-views
endef

# Pin the partition's layout thread count, which its results follow
ofp_flow_LAYOUT_THREADS := 4
$(addprefix $(BUILD)/ofp_flow/,floorplan.odb floorplan.def place.odb place.def place.v cts.odb cts.def \
  global_route.odb global_route.guide final.odb final.def final.v ofp_flow.lef ofp_flow_slow.lib ofp_flow_typ.lib \
  ofp_flow_fast.lib): LAYOUT_THREADS = $(ofp_flow_LAYOUT_THREADS)

$(eval $(call synthesis_rules,ofp_flow))
$(eval $(call layout_rules,ofp_flow))
$(eval $(call backend_rules,ofp_flow))
$(eval $(call views_rules,ofp_flow))

# Top level
include flow/ofp_top/top.mk
include flow/clock_report.mk
include flow/handoff/handoff.mk
include tests/checks.mk
include tests/gates/gates.mk
include tests/powerdown/powerdown.mk
include tests/memory/memory.mk
include tests/status/status.mk
include tests/rules/rules.mk

all: ofp_flow

# Hand-off views and layouts of both levels
layouts: ofp_flow-gds ofp_flow-views ofp_top ofp_top-gds

# Sign-off of both levels from the layouts, the partition first since the top's run reads its
# verdict; then the project's own checks on the final netlists, parasitics and layouts, the hand-off
# views, the simulator's runs outside sign-off's bench and the slice unit's bench, three at a time;
# then the top's utilization as it comes. Each level's verdict line is kept, and the target fails
# unless every one reads SIGNOFF PASS.
SIGNOFF_LEVELS := ofp_flow ofp_top

signoff: layouts
	@mkdir -p $(BUILD)/signoff
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level 2>&1 | tee $(BUILD)/signoff/$$level.log; \
	done
	$(MAKE) -j 3 netlist-checks ofp_top-powerdown ofp_top-powerdown-cases ofp_flow-check ofp_top-check handoff \
	  bench-faults bench-partition-pins bench-quiet-drain bench-latency-jump bench-slice bench-slice-old \
	  bench-scrub bench-scrub-slow bench-scrub-race-old bench-scrub-mutant-105 bench-accesses bench-accesses-old bench-accesses-mutant-100 \
	  bench-accesses-mutant-109 bench-run-status bench-run-status-old rule-wide-space-cases \
	  ofp_flow-gates ofp_flow-gates-bad ofp_top-gates ofp_top-gates-bad
	$(MAKE) ofp_top-utilization
	@for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(tail -1 $(BUILD)/signoff/$$level.log); echo "$$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; [ -z "$$failed" ]

clean:
	rm -rf $(BUILD)/ofp_flow $(BUILD)/ofp_top
.PHONY: all layouts signoff clean

FORCE:
.PHONY: all clean FORCE
