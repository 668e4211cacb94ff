# Run status bench

# bench-run-status drives the whole top in the simulator through a bring-up with a test of the partition
# memories. It fails a STATUS read sent 2,400 cycles or more after BIST_START that shows RUN before the
# test is done and every partition has cleared its banks, then loads a new configuration at the first
# read that shows RUN, as a driver following the interface specification ("Registers", "Memory test")
# does, and fails unless the tensor of the next slice matches the reference model with that
# configuration. It also fails RUN read as 1 while a park is pending, or as 0 once the park is cleared.
# BENCH_STATUS_PWRSEQ picks another power sequencer. bench-run-status-old runs the bench on release 2.1's
# sequencer, rebuilt from tests/cases/ofp_pwrseq_2.1.patch, and passes only when the bench fails there
# with a reported fault.
BENCH_STATUS_PWRSEQ ?= rtl/ofp_pwrseq.sv
BENCH_STATUS_DIR    ?= $(BUILD)/bench-run-status
BENCH_STATUS_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                       $(SRAM_DIR)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                       $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_STATUS_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_STATUS_BENCH  := model/ofp_model_pkg.sv tb/ofp_regulator.sv tests/status/ofp_run_status_tb.sv

bench-run-status: $(filter-out rtl/ofp_pwrseq.sv,$(BENCH_STATUS_RTL)) $(BENCH_STATUS_PWRSEQ) $(BENCH_STATUS_BENCH)
	@mkdir -p $(BENCH_STATUS_DIR)
	@echo "Run status: $(BENCH_STATUS_PWRSEQ), log in $(BENCH_STATUS_DIR)/sim.log"
	printf '%s\n' +define+FUNCTIONAL $(BENCH_STATUS_MODELS) \
	  $(abspath $(patsubst rtl/ofp_pwrseq.sv,$(BENCH_STATUS_PWRSEQ),$(BENCH_STATUS_RTL)) $(BENCH_STATUS_BENCH)) \
	  > $(BENCH_STATUS_DIR)/files.f
	$(call check_simulation,$(BENCH_STATUS_DIR)/files.f,ofp_run_status_tb,tests/status,$(BENCH_STATUS_DIR)/sim.log)
	@if [ "$$(tail -n 1 $(BENCH_STATUS_DIR)/sim.log)" = 'BENCH PASS' ] && grep -qx 'run status: PASS' $(BENCH_STATUS_DIR)/sim.log \
	    && ! grep -q -e 'run status FAIL' -e 'BENCH FAIL' $(BENCH_STATUS_DIR)/sim.log; then \
	  echo "bench-run-status: PASS"; else echo "bench-run-status: FAIL"; exit 1; fi

BENCH_STATUS_OLD := $(BUILD)/bench-run-status-old

bench-run-status-old: rtl/ofp_pwrseq.sv tests/cases/ofp_pwrseq_2.1.patch $(BENCH_STATUS_RTL) $(BENCH_STATUS_BENCH)
	@rm -rf $(BENCH_STATUS_OLD) && mkdir -p $(BENCH_STATUS_OLD)
	cp rtl/ofp_pwrseq.sv $(BENCH_STATUS_OLD)/ofp_pwrseq.sv
	cd $$(realpath $(BENCH_STATUS_OLD)) && patch --batch --fuzz=0 --no-backup-if-mismatch ofp_pwrseq.sv \
	  < $(CURDIR)/tests/cases/ofp_pwrseq_2.1.patch
	@if $(MAKE) --no-print-directory bench-run-status BENCH_STATUS_PWRSEQ=$(BENCH_STATUS_OLD)/ofp_pwrseq.sv \
	    BENCH_STATUS_DIR=$(BENCH_STATUS_OLD)/run > $(BENCH_STATUS_OLD)/make.log 2>&1; then \
	  echo "bench-run-status-old: FAIL, the bench passed release 2.1's sequencer"; exit 1; fi
	@grep -m 3 'run status FAIL' $(BENCH_STATUS_OLD)/run/sim.log \
	  || { echo "bench-run-status-old: FAIL, the bench stopped without reporting a fault"; tail -5 $(BENCH_STATUS_OLD)/make.log; exit 1; }
	@echo "bench-run-status-old: PASS, the bench fails on release 2.1's sequencer"

.PHONY: bench-run-status bench-run-status-old
