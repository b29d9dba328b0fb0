# Testbench builds and runs in Verilator
#
# Included by the project Makefile and run from the repository root. The
# guard lets tools/sim.mk include it too.

ifndef BENCH_MK
BENCH_MK := tb/bench.mk

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 6.6667

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS    := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS    := tb/models/sg13g2_slgcp_1.v
MODEL_FILES    := model/c2c_model_pkg.sv

STRIP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/strip/*.sv))
TOP_RTL   = $(STRIP_RTL) $(sort $(wildcard rtl/top/*.sv))

STRIP_BENCH_FILES = $(MODEL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(STRIP_RTL) tb/c2c_strip_tb.sv
TOP_BENCH_FILES   = $(MODEL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(TOP_RTL) tb/pienzara_c2c_tb.sv

# One word a run; commas stand for the spaces between its plusargs.
STRIP_RUNS := +test=workload +test=recipe +test=clamp +test=edge +test=inspection +test=taps \
              +test=overrun +test=reset +test=random,+seed=1 +test=random,+seed=2 \
              +test=random,+seed=3
TOP_RUNS   := +test=workload +test=scans +test=commit_sweep +test=commit_inflight \
              +test=resets +test=burst +test=backpressure +test=mirror +test=early_line \
              +test=eol_runs +test=registers +test=random,+seed=1

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
                   -DFUNCTIONAL

.PHONY: bench-strip bench-top

$(BENCH_DIR)/strip/Vc2c_strip_tb: $(STRIP_BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/strip
	TMPDIR=/tmp verilator $(VERILATOR_FLAGS) --top-module c2c_strip_tb \
	  -Mdir $(BENCH_DIR)/strip/obj -o ../Vc2c_strip_tb $(STRIP_BENCH_FILES) \
	  > $(BENCH_DIR)/strip/build.log 2>&1 || { tail -30 $(BENCH_DIR)/strip/build.log; exit 1; }

$(BENCH_DIR)/top/Vpienzara_c2c_tb: $(TOP_BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/top
	TMPDIR=/tmp verilator $(VERILATOR_FLAGS) --top-module pienzara_c2c_tb \
	  -Mdir $(BENCH_DIR)/top/obj -o ../Vpienzara_c2c_tb $(TOP_BENCH_FILES) \
	  > $(BENCH_DIR)/top/build.log 2>&1 || { tail -30 $(BENCH_DIR)/top/build.log; exit 1; }

# Run every entry of a run list and fail if any run fails. A run passes when
# its last line of its own (Verilator's closing report aside) is BENCH PASS.
# $(1): folder, $(2): binary, $(3): runs
define bench_runs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(3); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	  start=$$(date +%s%N); \
	  $(2) $$args +period_ns=$(BENCH_PERIOD) > $(1)/$$name.log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(1)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error' $(1)/$$name.log; then \
	    printf '%-28s pass %6d ms\n' "$$args" $$milliseconds; \
	  else \
	    printf '%-28s FAIL %6d ms  %s\n' "$$args" $$milliseconds "$$(grep -m1 'ERROR\|%Error' $(1)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "runs together: $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench-strip: $(BENCH_DIR)/strip/Vc2c_strip_tb
	$(call bench_runs,$(BENCH_DIR)/strip,$(BENCH_DIR)/strip/Vc2c_strip_tb,$(STRIP_RUNS))

bench-top: $(BENCH_DIR)/top/Vpienzara_c2c_tb
	$(call bench_runs,$(BENCH_DIR)/top,$(BENCH_DIR)/top/Vpienzara_c2c_tb,$(TOP_RUNS))

endif
