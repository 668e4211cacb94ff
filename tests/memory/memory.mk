# Stamp memory benches

# Both benches drive the flow partition alone, in the simulator, and read the four stamp banks inside
# it. bench-scrub measures, for every word of every bank, the cycles between consecutive scrub reads
# under the busiest bank schedule, at the smallest and the largest UNIT_CYCLES, and fails above the
# 10,000 cycles of the interface specification ("Stamp scrub"). Its events race the scrub, and it
# fails a scrub write that zeroes a lane which an event wrote to the word since the scrub's read, or
# a run in which no scrub write was raced (design review, case 25). bench-accesses counts the reads and
# writes of each event slot at the macro pins and fails unless every event takes 3 or 6 reads by the
# lane of c-1 and one write, none when dropped, and that each bank's scrub reads keep to one every 10
# cycles ("Stamp memory accesses"). It also fails a bank whose capture gate opens other than in the
# cycle after a read of its macro or of the memory test (plan, "Power at the sustained workload").
# SCRUB_TSMEM and ACCESS_TSMEM pick another stamp memory unit; the -slow, -old and -mutant targets
# rebuild one from a patch in tests/cases and pass only when the bench fails on it with a reported fault.

# Kit models, then the partition's sources with the stamp memory unit as a parameter
MEMORY_KIT_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                     $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MEMORY_RTL_BEFORE := $(addprefix rtl/,ofp_sync.sv ofp_clkgate.sv ofp_clamp.sv ofp_sram_1p.sv ofp_mbist.sv \
                       ofp_cfg_shadow.sv ofp_flow_queue.sv)
MEMORY_RTL_AFTER  := $(addprefix rtl/,ofp_window.sv ofp_refractory.sv ofp_planefit.sv ofp_normflow.sv \
                       ofp_flow_outq.sv ofp_flow.sv)

# Write the file list of bench $(2) with stamp memory unit $(1) to $(3)
define memory_files
printf '%s\n' +define+FUNCTIONAL $(MEMORY_KIT_MODELS) $(abspath $(MEMORY_RTL_BEFORE) $(1) $(MEMORY_RTL_AFTER) $(2)) > $(3)
endef

# Scrub sweep, one run for each UNIT_CYCLES:STAMP_SHIFT pair
SCRUB_TSMEM    ?= rtl/ofp_tsmem.sv
SCRUB_DIR      ?= $(BUILD)/bench-scrub
SCRUB_ARGS     ?=
SCRUB_SETTINGS := 1:0 255:7
SCRUB_BOUND    := 10000
SCRUB_SOURCES  := $(MEMORY_RTL_BEFORE) $(MEMORY_RTL_AFTER) tests/memory/ofp_scrub_tb.sv

define scrub_run
bench-scrub-unit$(1): $$(SCRUB_TSMEM) $$(SCRUB_SOURCES)
	@mkdir -p $$(SCRUB_DIR)
	@echo "Scrub sweep: UNIT_CYCLES $(1), STAMP_SHIFT $(2), $$(SCRUB_TSMEM), log in $$(SCRUB_DIR)/unit$(1).log"
	$$(call memory_files,$$(SCRUB_TSMEM),tests/memory/ofp_scrub_tb.sv,$$(SCRUB_DIR)/unit$(1).f)
	$$(call check_simulation,$$(SCRUB_DIR)/unit$(1).f,ofp_scrub_tb,tests/memory,$$(SCRUB_DIR)/unit$(1).log,\
	  +unit_cycles=$(1) +stamp_shift=$(2) $$(SCRUB_ARGS))
	@log=$$(SCRUB_DIR)/unit$(1).log; \
	worst=$$$$(sed -n 's/^FIGURE scrub_worst_interval_cycles \([0-9][0-9]*\)$$$$/\1/p' $$$$log | tail -n 1); \
	if [ -z "$$$$worst" ]; then echo "bench-scrub UNIT_CYCLES $(1): FAIL, no interval figure in $$$$log"; exit 1; fi; \
	races=$$$$(sed -n 's/^FIGURE scrub_races \([0-9][0-9]*\)$$$$/\1/p' $$$$log | tail -n 1); \
	if [ -z "$$$$races" ]; then echo "bench-scrub UNIT_CYCLES $(1): FAIL, no race figure in $$$$log"; exit 1; fi; \
	echo "bench-scrub UNIT_CYCLES $(1): worst interval $$$$worst cycles, at most $(SCRUB_BOUND) allowed"; \
	echo "bench-scrub UNIT_CYCLES $(1): $$$$races scrub writes raced by event writes to their word"; \
	if [ "$$$$worst" -gt $(SCRUB_BOUND) ] || [ "$$$$races" -eq 0 ] || grep -q '^scrub sweep FAIL' $$$$log \
	    || [ "$$$$(tail -n 1 $$$$log)" != 'scrub sweep: PASS' ]; then \
	  echo "bench-scrub UNIT_CYCLES $(1): FAIL"; exit 1; fi; \
	echo "bench-scrub UNIT_CYCLES $(1): PASS"

.PHONY: bench-scrub-unit$(1)
endef

$(foreach setting,$(SCRUB_SETTINGS),$(eval $(call scrub_run,$(word 1,$(subst :, ,$(setting))),$(word 2,$(subst :, ,$(setting))))))

bench-scrub: $(foreach setting,$(SCRUB_SETTINGS),bench-scrub-unit$(word 1,$(subst :, ,$(setting))))
	@echo "bench-scrub: PASS"

# Scrub sweep on a unit paced at 11 cycles, a sweep of 10,560, on which the bench must fail
SCRUB_SLOW := $(BUILD)/bench-scrub-slow

bench-scrub-slow: rtl/ofp_tsmem.sv tests/cases/ofp_tsmem_scrub_pace_11.patch $(SCRUB_SOURCES)
	@rm -rf $(SCRUB_SLOW) && mkdir -p $(SCRUB_SLOW)
	cp rtl/ofp_tsmem.sv $(SCRUB_SLOW)/ofp_tsmem.sv
	cd $$(realpath $(SCRUB_SLOW)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_tsmem.sv \
	  < $(CURDIR)/tests/cases/ofp_tsmem_scrub_pace_11.patch
	@echo "Scrub sweep on the unit paced at 11 cycles: log in $(SCRUB_SLOW)/make.log"
	@if $(MAKE) --no-print-directory -k bench-scrub SCRUB_TSMEM=$(SCRUB_SLOW)/ofp_tsmem.sv \
	    SCRUB_DIR=$(SCRUB_SLOW)/run > $(SCRUB_SLOW)/make.log 2>&1; then \
	  echo "bench-scrub-slow: FAIL, the bench passed the unit paced at 11 cycles"; exit 1; fi
	@grep -E '^bench-scrub UNIT_CYCLES' $(SCRUB_SLOW)/make.log || true
	@faults=$$(grep -h -E '^scrub sweep FAIL bank [0-9]+ word [0-9]+: (visited again after|not visited again)' \
	  $(SCRUB_SLOW)/run/unit*.log | head -n 3); \
	if [ -z "$$faults" ]; then echo "bench-scrub-slow: FAIL, the bench stopped without reporting a word over the bound"; \
	  tail -5 $(SCRUB_SLOW)/make.log; exit 1; fi; \
	echo "$$faults"
	@echo "bench-scrub-slow: PASS, the bench fails on the unit paced at 11 cycles"

# Scrub sweep on top mutant 105 of the control draw, which drops a due read whose bank is busy; the
# sign-off bench cannot see a late scrub, so this bench is the mutant's failing test
SCRUB_MUTANT := $(BUILD)/bench-scrub-mutant-105

bench-scrub-mutant-105: rtl/ofp_tsmem.sv tests/cases/ofp_tsmem_mutant_105.patch $(SCRUB_SOURCES)
	@rm -rf $(SCRUB_MUTANT) && mkdir -p $(SCRUB_MUTANT)
	cp rtl/ofp_tsmem.sv $(SCRUB_MUTANT)/ofp_tsmem.sv
	cd $$(realpath $(SCRUB_MUTANT)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_tsmem.sv \
	  < $(CURDIR)/tests/cases/ofp_tsmem_mutant_105.patch
	@echo "Scrub sweep on top mutant 105: log in $(SCRUB_MUTANT)/make.log"
	@if $(MAKE) --no-print-directory -k bench-scrub SCRUB_TSMEM=$(SCRUB_MUTANT)/ofp_tsmem.sv \
	    SCRUB_DIR=$(SCRUB_MUTANT)/run > $(SCRUB_MUTANT)/make.log 2>&1; then \
	  echo "bench-scrub-mutant-105: FAIL, the bench passed the mutant"; exit 1; fi
	@grep -E '^bench-scrub UNIT_CYCLES' $(SCRUB_MUTANT)/make.log || true
	@faults=$$(grep -h -E '^scrub sweep FAIL bank [0-9]+ word [0-9]+: (visited again after|not visited again)' \
	  $(SCRUB_MUTANT)/run/unit*.log | head -n 3); \
	if [ -z "$$faults" ]; then echo "bench-scrub-mutant-105: FAIL, the bench stopped without reporting a word over the bound"; \
	  tail -5 $(SCRUB_MUTANT)/make.log; exit 1; fi; \
	echo "$$faults"
	@echo "bench-scrub-mutant-105: PASS, the bench fails on the mutant"

# Scrub sweep on a unit whose scrub zeroes every lane that it found stale, also a lane that an event
# wrote after the scrub's read, on which the bench must fail at every setting
SCRUB_RACE_OLD := $(BUILD)/bench-scrub-race-old
SCRUB_UNITS    := $(foreach setting,$(SCRUB_SETTINGS),$(word 1,$(subst :, ,$(setting))))

bench-scrub-race-old: rtl/ofp_tsmem.sv tests/cases/ofp_tsmem_scrub_race.patch $(SCRUB_SOURCES)
	@rm -rf $(SCRUB_RACE_OLD) && mkdir -p $(SCRUB_RACE_OLD)
	cp rtl/ofp_tsmem.sv $(SCRUB_RACE_OLD)/ofp_tsmem.sv
	cd $$(realpath $(SCRUB_RACE_OLD)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_tsmem.sv \
	  < $(CURDIR)/tests/cases/ofp_tsmem_scrub_race.patch
	@echo "Scrub sweep on the unit without the scrub's guard: log in $(SCRUB_RACE_OLD)/make.log"
	@if $(MAKE) --no-print-directory -k bench-scrub SCRUB_TSMEM=$(SCRUB_RACE_OLD)/ofp_tsmem.sv \
	    SCRUB_DIR=$(SCRUB_RACE_OLD)/run > $(SCRUB_RACE_OLD)/make.log 2>&1; then \
	  echo "bench-scrub-race-old: FAIL, the bench passed the unit without the scrub's guard"; exit 1; fi
	@grep -E '^bench-scrub UNIT_CYCLES' $(SCRUB_RACE_OLD)/make.log || true
	@for unit in $(SCRUB_UNITS); do \
	  faults=$$(grep -h -E '^scrub sweep FAIL bank [0-9]+ word [0-9]+: scrub write zeroes lane [0-3], which an event' \
	    $(SCRUB_RACE_OLD)/run/unit$$unit.log 2>/dev/null | head -n 2); \
	  if [ -z "$$faults" ]; then \
	    echo "bench-scrub-race-old: FAIL, the bench stopped at UNIT_CYCLES $$unit without reporting a zeroed event lane"; \
	    tail -5 $(SCRUB_RACE_OLD)/make.log; exit 1; fi; \
	  echo "$$faults"; \
	done
	@echo "bench-scrub-race-old: PASS, the bench fails on the unit without the scrub's guard"

# Memory accesses of each event slot
ACCESS_TSMEM   ?= rtl/ofp_tsmem.sv
ACCESS_DIR     ?= $(BUILD)/bench-accesses
ACCESS_ARGS    ?=
ACCESS_SOURCES := $(MEMORY_RTL_BEFORE) $(MEMORY_RTL_AFTER) tests/memory/ofp_access_tb.sv

bench-accesses: $(ACCESS_TSMEM) $(ACCESS_SOURCES)
	@mkdir -p $(ACCESS_DIR)
	@echo "Memory accesses per event: $(ACCESS_TSMEM), log in $(ACCESS_DIR)/sim.log"
	$(call memory_files,$(ACCESS_TSMEM),tests/memory/ofp_access_tb.sv,$(ACCESS_DIR)/files.f)
	$(call check_simulation,$(ACCESS_DIR)/files.f,ofp_access_tb,tests/memory,$(ACCESS_DIR)/sim.log,$(ACCESS_ARGS))
	@if grep -q '^memory accesses FAIL' $(ACCESS_DIR)/sim.log \
	    || [ "$$(tail -n 1 $(ACCESS_DIR)/sim.log)" != 'memory accesses: PASS' ]; then \
	  echo "bench-accesses: FAIL"; exit 1; fi; \
	echo "bench-accesses: PASS"

# Memory accesses on a unit that reads two words a row for every event, on which the bench must fail
ACCESS_OLD := $(BUILD)/bench-accesses-old

bench-accesses-old: rtl/ofp_tsmem.sv tests/cases/ofp_tsmem_two_words.patch $(ACCESS_SOURCES)
	@rm -rf $(ACCESS_OLD) && mkdir -p $(ACCESS_OLD)
	cp rtl/ofp_tsmem.sv $(ACCESS_OLD)/ofp_tsmem.sv
	cd $$(realpath $(ACCESS_OLD)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_tsmem.sv \
	  < $(CURDIR)/tests/cases/ofp_tsmem_two_words.patch
	@echo "Memory accesses on the unit that reads two words a row: log in $(ACCESS_OLD)/make.log"
	@if $(MAKE) --no-print-directory bench-accesses ACCESS_TSMEM=$(ACCESS_OLD)/ofp_tsmem.sv \
	    ACCESS_DIR=$(ACCESS_OLD)/run > $(ACCESS_OLD)/make.log 2>&1; then \
	  echo "bench-accesses-old: FAIL, the bench passed the unit that reads two words a row"; exit 1; fi
	@grep -m 3 -E '^memory accesses FAIL event [0-9]+ .*: [0-9]+ reads, [0-9]+ expected' $(ACCESS_OLD)/run/sim.log \
	  || { echo "bench-accesses-old: FAIL, the bench stopped without reporting an event's reads"; \
	       tail -5 $(ACCESS_OLD)/make.log; exit 1; }
	@echo "bench-accesses-old: PASS, the bench fails on the unit that reads two words a row"

# Memory accesses on partition mutant 100 of the control draw, whose inverted scrub tick reads each bank
# far more often than once every 10 cycles; no outcome shows it, so this bench is the mutant's failing test
ACCESS_MUTANT := $(BUILD)/bench-accesses-mutant-100

bench-accesses-mutant-100: rtl/ofp_tsmem.sv tests/cases/ofp_tsmem_mutant_100.patch $(ACCESS_SOURCES)
	@rm -rf $(ACCESS_MUTANT) && mkdir -p $(ACCESS_MUTANT)
	cp rtl/ofp_tsmem.sv $(ACCESS_MUTANT)/ofp_tsmem.sv
	cd $$(realpath $(ACCESS_MUTANT)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_tsmem.sv \
	  < $(CURDIR)/tests/cases/ofp_tsmem_mutant_100.patch
	@echo "Memory accesses on partition mutant 100: log in $(ACCESS_MUTANT)/make.log"
	@if $(MAKE) --no-print-directory bench-accesses ACCESS_TSMEM=$(ACCESS_MUTANT)/ofp_tsmem.sv \
	    ACCESS_DIR=$(ACCESS_MUTANT)/run > $(ACCESS_MUTANT)/make.log 2>&1; then \
	  echo "bench-accesses-mutant-100: FAIL, the bench passed the mutant"; exit 1; fi
	@grep -E '^memory accesses: scrub rate' $(ACCESS_MUTANT)/run/sim.log || true
	@rate=$$(grep -E '^memory accesses FAIL bank [0-9]+: [0-9]+ scrub reads in [0-9]+ cycles accepting events' \
	  $(ACCESS_MUTANT)/run/sim.log | head -n 4); \
	closest=$$(grep -E '^memory accesses FAIL bank [0-9]+: scrub reads [0-9]+ cycles apart' \
	  $(ACCESS_MUTANT)/run/sim.log | head -n 4); \
	if [ -z "$$rate" ] || [ -z "$$closest" ]; then \
	  echo "bench-accesses-mutant-100: FAIL, the bench stopped without reporting the scrub's rate and spacing"; \
	  tail -5 $(ACCESS_MUTANT)/make.log; exit 1; fi; \
	echo "$$rate"; echo "$$closest"
	@echo "bench-accesses-mutant-100: PASS, the bench fails on the mutant"

# Memory accesses on top mutant 109 of the second draw, whose bank 2 capture gate opens in every cycle;
# the word it captures is the same, so no output shows it and this bench is the mutant's failing test
ACCESS_MUTANT_109 := $(BUILD)/bench-accesses-mutant-109

bench-accesses-mutant-109: rtl/ofp_tsmem.sv tests/cases/ofp_tsmem_mutant_109.patch $(ACCESS_SOURCES)
	@rm -rf $(ACCESS_MUTANT_109) && mkdir -p $(ACCESS_MUTANT_109)
	cp rtl/ofp_tsmem.sv $(ACCESS_MUTANT_109)/ofp_tsmem.sv
	cd $$(realpath $(ACCESS_MUTANT_109)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_tsmem.sv \
	  < $(CURDIR)/tests/cases/ofp_tsmem_mutant_109.patch
	@echo "Memory accesses on top mutant 109: log in $(ACCESS_MUTANT_109)/make.log"
	@if $(MAKE) --no-print-directory bench-accesses ACCESS_TSMEM=$(ACCESS_MUTANT_109)/ofp_tsmem.sv \
	    ACCESS_DIR=$(ACCESS_MUTANT_109)/run > $(ACCESS_MUTANT_109)/make.log 2>&1; then \
	  echo "bench-accesses-mutant-109: FAIL, the bench passed the mutant"; exit 1; fi
	@grep -E '^memory accesses: bank [0-9]+ captured in' $(ACCESS_MUTANT_109)/run/sim.log || true
	@faults=$$(grep -E '^memory accesses FAIL bank 2: capture enable 1 in cycle [0-9]+ after a cycle with read 0$$' \
	  $(ACCESS_MUTANT_109)/run/sim.log | head -n 3); \
	if [ -z "$$faults" ]; then \
	  echo "bench-accesses-mutant-109: FAIL, the bench stopped without reporting bank 2's capture gate"; \
	  tail -5 $(ACCESS_MUTANT_109)/make.log; exit 1; fi; \
	echo "$$faults"
	@others=$$(grep -E '^memory accesses FAIL bank [013]: capture enable' $(ACCESS_MUTANT_109)/run/sim.log | head -n 3); \
	if [ -n "$$others" ]; then echo "$$others"; \
	  echo "bench-accesses-mutant-109: FAIL, the bench reported a capture gate that the mutant leaves alone"; exit 1; fi
	@echo "bench-accesses-mutant-109: PASS, the bench fails on the mutant"

.PHONY: bench-scrub bench-scrub-slow bench-scrub-mutant-105 bench-scrub-race-old bench-accesses bench-accesses-old \
        bench-accesses-mutant-100 bench-accesses-mutant-109
