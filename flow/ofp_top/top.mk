# Top level: synthesis, floorplan, power grid, placement, junction route, pictures, check and back end

ofp_top_TOP        := ofp_top
ofp_top_RTL        := $(addprefix rtl/,ofp_sync.sv ofp_clamp.sv ofp_clkgate.sv ofp_sram_2p.sv ofp_mbist.sv \
                        ofp_xfer.sv ofp_ring.sv ofp_regs.sv ofp_pwrseq.sv ofp_ev_in.sv ofp_hotpix.sv \
                        ofp_slice.sv ofp_router.sv ofp_iso.sv ofp_flow_arb.sv ofp_accum.sv ofp_stream.sv \
                        ofp_top.sv)
ofp_top_SDC        := constraints/ofp_top.sdc
ofp_top_FLOW_LEF   ?= $(BUILD)/ofp_flow/ofp_flow.lef
ofp_top_FLOW_LIB   ?= $(BUILD)/ofp_flow/ofp_flow_slow.lib
ofp_top_MACRO_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib $(ofp_top_FLOW_LIB)
ofp_top_MACRO_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(ofp_top_FLOW_LEF)
ofp_top_PICTURE    := doc/images/ofp_top_place.png
ofp_top_JUNCTION   := doc/images/ofp_top_junction.png

ofp_top_OUT        := $(BUILD)/ofp_top
ofp_top_SCRIPTS    := flow/ofp_top/settings.tcl
ofp_top_LAYOUT_ENV  = PLATFORM_DIR='$(PLATFORM_DIR)' \
                      LEFS='$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ofp_top_MACRO_LEFS)' \
                      LIBS='$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ofp_top_MACRO_LIBS)' \
                      NETLIST='$(ofp_top_OUT)/synth.v' SDC='$(ofp_top_SDC)' RESULTS='$(ofp_top_OUT)' \
                      THREADS='$(or $(LAYOUT_THREADS),$(THREADS))'

# Pin the layout's thread count, which its results follow
ofp_top_LAYOUT_THREADS := 8
$(addprefix $(ofp_top_OUT)/,floorplan.odb floorplan.def pdn.odb pdn.def place.odb place.def place.v route.odb \
  route.def cts.odb cts.def global_route.odb global_route.guide final.odb final.def final.v): \
  LAYOUT_THREADS = $(ofp_top_LAYOUT_THREADS)

# Synthesis, with the partition as a macro by its timing view
$(eval $(call synthesis_rules,ofp_top))

# Floorplan: outline, partitions, memories, rows, keep-outs and pins
$(ofp_top_OUT)/floorplan.sum: $(ofp_top_OUT)/synth.v $(ofp_top_SCRIPTS) flow/ofp_top/floorplan.tcl \
                              $(ofp_top_MACRO_LEFS) $(ofp_top_MACRO_LIBS) tools/tools.mk FORCE
	$(checksum)

$(ofp_top_OUT)/floorplan.odb $(ofp_top_OUT)/floorplan.def &: $(ofp_top_OUT)/floorplan.sum
	$(ofp_top_LAYOUT_ENV) $(call layout,flow/ofp_top/floorplan.tcl,$(ofp_top_OUT)/floorplan.log)
	grep '^floorplan:' $(ofp_top_OUT)/floorplan.log

# Power grid and supply taps
$(ofp_top_OUT)/pdn.sum: $(ofp_top_OUT)/floorplan.odb $(ofp_top_SCRIPTS) flow/ofp_top/pdn.tcl tools/tools.mk FORCE
	$(checksum)

$(ofp_top_OUT)/pdn.odb $(ofp_top_OUT)/pdn.def &: $(ofp_top_OUT)/pdn.sum
	$(ofp_top_LAYOUT_ENV) $(call layout,flow/ofp_top/pdn.tcl,$(ofp_top_OUT)/pdn.log)
	grep '^pdn:' $(ofp_top_OUT)/pdn.log

# Scan flop swap, global placement, scan stitching, port buffers and design repair
$(ofp_top_OUT)/place.sum: $(ofp_top_OUT)/pdn.odb $(ofp_top_SDC) $(ofp_top_SCRIPTS) flow/ofp_top/place.tcl \
                          flow/ofp_top/scan_stitch.tcl flow/ofp_flow/scan_swap.tcl tools/tools.mk FORCE
	$(checksum)

$(ofp_top_OUT)/place.odb $(ofp_top_OUT)/place.def $(ofp_top_OUT)/place.v &: $(ofp_top_OUT)/place.sum
	$(ofp_top_LAYOUT_ENV) $(call layout,flow/ofp_top/place.tcl,$(ofp_top_OUT)/place.log)
	grep -E '^(scan|place):' $(ofp_top_OUT)/place.log

# Global route, with the congestion at the u_flow2 junction counted
$(ofp_top_OUT)/route.sum: $(ofp_top_OUT)/place.odb $(ofp_top_SDC) $(ofp_top_SCRIPTS) flow/ofp_top/route_junction.tcl \
                          tools/tools.mk FORCE
	$(checksum)

$(ofp_top_OUT)/route.odb $(ofp_top_OUT)/route.def &: $(ofp_top_OUT)/route.sum
	$(ofp_top_LAYOUT_ENV) $(call layout,flow/ofp_top/route_junction.tcl,$(ofp_top_OUT)/route.log)
	grep -E '^route:|GRT-0096|^Total ' $(ofp_top_OUT)/route.log

# Pictures of the placed layout and of the junction's congestion
$(ofp_top_OUT)/picture.sum: $(ofp_top_OUT)/place.def flow/ofp_top/picture.tcl flow/ofp_top/congestion_picture.tcl \
                            $(ofp_top_SCRIPTS) FORCE
	$(call checksum,width $(PICTURE_WIDTH))

$(ofp_top_PICTURE): $(ofp_top_OUT)/picture.sum
	@mkdir -p $(@D)
	$(ofp_top_LAYOUT_ENV) PICTURE_DEF='$(ofp_top_OUT)/place.def' PICTURE='$@' PICTURE_WIDTH='$(PICTURE_WIDTH)' \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit flow/ofp_top/picture.tcl > $(ofp_top_OUT)/picture.log 2>&1 \
	  || { tail -20 $(ofp_top_OUT)/picture.log; exit 1; }

$(ofp_top_JUNCTION): $(ofp_top_OUT)/picture.sum
	@mkdir -p $(@D)
	$(ofp_top_LAYOUT_ENV) PICTURE_DEF='$(ofp_top_OUT)/place.def' PICTURE='$@' PICTURE_WIDTH='$(PICTURE_WIDTH)' \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init flow/ofp_top/congestion_picture.tcl \
	  > $(ofp_top_OUT)/junction.log 2>&1 || { tail -20 $(ofp_top_OUT)/junction.log; exit 1; }
	test -s $@

# Picture of the routed layout, with the partitions' own cells hidden inside their abstracts
ofp_top_ROUTED_PICTURE := doc/images/ofp_top_routed.png

$(ofp_top_OUT)/routed_picture.sum: $(ofp_top_OUT)/final.def flow/ofp_top/picture.tcl $(ofp_top_SCRIPTS) FORCE
	$(call checksum,width $(PICTURE_WIDTH))

$(ofp_top_ROUTED_PICTURE): $(ofp_top_OUT)/routed_picture.sum
	@mkdir -p $(@D)
	$(ofp_top_LAYOUT_ENV) PICTURE_DEF='$(ofp_top_OUT)/final.def' PICTURE='$@' PICTURE_WIDTH='$(PICTURE_WIDTH)' \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit flow/ofp_top/picture.tcl > $(ofp_top_OUT)/routed_picture.log 2>&1 \
	  || { tail -20 $(ofp_top_OUT)/routed_picture.log; exit 1; }

ofp_top-routed-picture: $(ofp_top_ROUTED_PICTURE)
.PHONY: ofp_top-routed-picture

ofp_top-floorplan: $(ofp_top_OUT)/floorplan.odb
ofp_top-pdn: $(ofp_top_OUT)/pdn.odb
ofp_top-place: $(ofp_top_OUT)/place.odb
ofp_top-junction: $(ofp_top_OUT)/route.odb
ofp_top-picture: $(ofp_top_PICTURE) $(ofp_top_JUNCTION)

# Hold the placed design to the floorplan and scan targets; misses listed in tb/pending are reported
ofp_top-check: $(ofp_top_OUT)/place.def
	$(ofp_top_LAYOUT_ENV) CHECK_DEF='$<' CHECK_PENDING='tb/pending' timeout 600 openroad -exit \
	  flow/ofp_top/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|MISS|Outline|Cells|Floorplan check)'; \
	  exit $${PIPESTATUS[0]}

# Placement read by unit, and the worst paths at slow from the placement's wires (a report, written
# beside the database; UNITS_STAGE picks a later stage's database)
UNITS_STAGE ?= place
ofp_top-units: $(ofp_top_OUT)/$(UNITS_STAGE).odb
	$(ofp_top_LAYOUT_ENV) UNITS_ODB='$<' $(call layout,flow/ofp_top/units.tcl,$(ofp_top_OUT)/units_$(UNITS_STAGE).log)
	grep '^units:' $(ofp_top_OUT)/units_$(UNITS_STAGE).log > $(ofp_top_OUT)/units_$(UNITS_STAGE).rpt
	grep -q '^units: done' $(ofp_top_OUT)/units_$(UNITS_STAGE).rpt
	cat $(ofp_top_OUT)/units_$(UNITS_STAGE).rpt
.PHONY: ofp_top-units

# Logic cells over the rows, at placement and on the routed top, as they come
ofp_top-utilization: $(ofp_top_OUT)/place.def $(ofp_top_OUT)/final.def flow/ofp_top/utilization.tcl
	@rm -f $(ofp_top_OUT)/utilization.log
	@for def in $(ofp_top_OUT)/place.def $(ofp_top_OUT)/final.def; do \
	  $(ofp_top_LAYOUT_ENV) UTIL_DEF="$$def" timeout 600 openroad -exit flow/ofp_top/utilization.tcl \
	    > $(ofp_top_OUT)/utilization_run.log 2>&1; status=$$?; \
	  cat $(ofp_top_OUT)/utilization_run.log >> $(ofp_top_OUT)/utilization.log; \
	  line=$$(grep -m 1 -E '^Utilization: .*%$$' $(ofp_top_OUT)/utilization_run.log); \
	  if [ $$status != 0 ] || [ -z "$$line" ]; then \
	    echo "ofp_top-utilization: FAIL for $$def"; tail -5 $(ofp_top_OUT)/utilization_run.log; exit 1; fi; \
	  echo "$$line"; \
	done
.PHONY: ofp_top-utilization

ofp_top: ofp_top-place ofp_top-junction ofp_top-picture
.PHONY: ofp_top ofp_top-floorplan ofp_top-pdn ofp_top-place ofp_top-junction ofp_top-picture ofp_top-check

# Back end: both corners, with the memory's and the partition's fast views beside the slow ones
ofp_top_FAST_LIBS    := $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(BUILD)/ofp_flow/ofp_flow_fast.lib
ofp_top_BACKEND_ENV  := $(ofp_top_LAYOUT_ENV) \
                        FAST_LIBS='$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ofp_top_FAST_LIBS)'
ofp_top_BACKEND_DEPS := $(ofp_top_SDC) $(ofp_top_SCRIPTS) $(ofp_top_MACRO_LEFS) $(ofp_top_MACRO_LIBS) \
                        $(ofp_top_FAST_LIBS) tools/tools.mk
ofp_top_MACRO_GDS    := $(BUILD)/ofp_flow/final.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds

# Clock tree, memory clock branch, and setup and hold repair
$(ofp_top_OUT)/cts.sum: $(ofp_top_OUT)/place.odb $(ofp_top_BACKEND_DEPS) flow/ofp_top/cts.tcl flow/place_gates.tcl FORCE
	$(checksum)

$(ofp_top_OUT)/cts.odb $(ofp_top_OUT)/cts.def &: $(ofp_top_OUT)/cts.sum
	$(ofp_top_BACKEND_ENV) $(call layout,flow/ofp_top/cts.tcl,$(ofp_top_OUT)/cts.log)
	grep '^Clock tree:' $(ofp_top_OUT)/cts.log

# Partition diodes, global route, antenna and timing repair
$(ofp_top_OUT)/global_route.sum: $(ofp_top_OUT)/cts.odb $(ofp_top_BACKEND_DEPS) flow/ofp_top/global_route.tcl FORCE
	$(checksum)

$(ofp_top_OUT)/global_route.odb $(ofp_top_OUT)/global_route.guide &: $(ofp_top_OUT)/global_route.sum
	$(ofp_top_BACKEND_ENV) $(call layout,flow/ofp_top/global_route.tcl,$(ofp_top_OUT)/global_route.log)
	grep -E '^Global route:|^Total ' $(ofp_top_OUT)/global_route.log

# Detailed route, hold repair on extracted wires and fill
$(ofp_top_OUT)/final_route.sum: $(ofp_top_OUT)/global_route.odb $(ofp_top_BACKEND_DEPS) flow/ofp_top/route.tcl FORCE
	$(checksum)

$(ofp_top_OUT)/final.odb $(ofp_top_OUT)/final.def $(ofp_top_OUT)/final.v &: $(ofp_top_OUT)/final_route.sum
	$(ofp_top_BACKEND_ENV) $(call layout,flow/ofp_top/route.tcl,$(ofp_top_OUT)/final_route.log)
	grep '^Route:' $(ofp_top_OUT)/final_route.log

# GDS merge with the cells, the memory and the routed partition
$(ofp_top_OUT)/gds.sum: $(ofp_top_OUT)/final.def flow/ofp_top/stream.py $(PLATFORM_DIR)/sg13g2.lyt \
                        $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ofp_top_MACRO_GDS) $(ofp_top_MACRO_LEFS) FORCE
	$(checksum)

$(ofp_top_OUT)/final.gds: $(ofp_top_OUT)/gds.sum
	PLATFORM_DIR='$(PLATFORM_DIR)' TOP='$(ofp_top_TOP)' STREAM_DEF='$(ofp_top_OUT)/final.def' STREAM_GDS='$@' \
	  STREAM_CELLS='$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ofp_top_MACRO_GDS)' \
	  STREAM_LEFS='$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ofp_top_MACRO_LEFS)' \
	  timeout 1800 klayout -b -r flow/ofp_top/stream.py > $(ofp_top_OUT)/stream.log 2>&1 \
	  || { tail -20 $(ofp_top_OUT)/stream.log; exit 1; }
	grep '^Stream:' $(ofp_top_OUT)/stream.log

ofp_top-cts: $(ofp_top_OUT)/cts.odb
ofp_top-global-route: $(ofp_top_OUT)/global_route.odb
ofp_top-route: $(ofp_top_OUT)/final.odb
ofp_top-gds: $(ofp_top_OUT)/final.gds
.PHONY: ofp_top-cts ofp_top-global-route ofp_top-route ofp_top-gds
