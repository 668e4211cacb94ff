# Clock tree reports of both levels

# Stage and folder of the database read; CLOCK_RESULTS names another build's folder of the level,
# whose partition views the top then reads from the folder ofp_flow beside it
CLOCK_STAGE   ?= final
CLOCK_RESULTS ?=

ofp_flow_CLOCK_RESULTS = $(or $(CLOCK_RESULTS),$(BUILD)/ofp_flow)
ofp_top_CLOCK_RESULTS  = $(or $(CLOCK_RESULTS),$(BUILD)/ofp_top)
ofp_top_CLOCK_VIEWS    = $(dir $(abspath $(ofp_top_CLOCK_RESULTS)))ofp_flow

ofp_flow_CLOCK_ENV = $(ofp_flow_LAYOUT_ENV)
ofp_top_CLOCK_ENV  = PLATFORM_DIR='$(PLATFORM_DIR)' SDC='$(ofp_top_SDC)' THREADS='$(THREADS)' \
  LIBS='$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib $(ofp_top_CLOCK_VIEWS)/ofp_flow_slow.lib' \
  FAST_LIBS='$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib $(ofp_top_CLOCK_VIEWS)/ofp_flow_fast.lib'

# Report the clock tree of level $(1) from its database of CLOCK_STAGE
define clock_report_rules
$(1)-clock-report:
	@mkdir -p $(BUILD)/$(1)
	$$($(1)_CLOCK_ENV) CLOCK_LEVEL='$(1)' CLOCK_STAGE='$$(CLOCK_STAGE)' \
	  CLOCK_DATABASE='$$($(1)_CLOCK_RESULTS)/$$(CLOCK_STAGE).odb' \
	  CLOCK_REPORT='$(BUILD)/$(1)/clock_$$(CLOCK_STAGE).rpt' \
	  $$(call layout,flow/clock_report.tcl,$(BUILD)/$(1)/clock_$$(CLOCK_STAGE).log)
	grep '^Clock report:' $(BUILD)/$(1)/clock_$$(CLOCK_STAGE).log

.PHONY: $(1)-clock-report
endef

$(eval $(call clock_report_rules,ofp_flow))
$(eval $(call clock_report_rules,ofp_top))
