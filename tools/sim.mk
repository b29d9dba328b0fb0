# Four-state testbench runs in Poppy
#
# Poppy compiles and runs in one call, and exits 1 on $error. The file and
# run lists come from tb/bench.mk.

include tb/bench.mk

SIM_DIR  ?= $(BENCH_DIR)/sim
SIM_SEED ?= 1

.PHONY: sim-strip sim-top

$(SIM_DIR)/strip.f: $(STRIP_BENCH_FILES)
	@mkdir -p $(SIM_DIR)/strip
	@printf '%s\n' +define+FUNCTIONAL $(STRIP_BENCH_FILES) > $@

$(SIM_DIR)/top.f: $(TOP_BENCH_FILES)
	@mkdir -p $(SIM_DIR)/top
	@printf '%s\n' +define+FUNCTIONAL $(TOP_BENCH_FILES) > $@

# $(1): file list, $(2): bench top, $(3): folder, $(4): runs
define poppy_runs
	@failed=0; \
	for run in $(4); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	  start=$$(date +%s%N); \
	  TMPDIR=/tmp poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) $$args +period_ns=$(BENCH_PERIOD) \
	    > $(3)/$$name.log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(3)/$$name.log && \
	     ! grep -q 'BENCH FAIL' $(3)/$$name.log; then \
	    printf '%-28s pass %6d ms\n' "$$args" $$milliseconds; \
	  else \
	    printf '%-28s FAIL %6d ms  %s\n' "$$args" $$milliseconds "$$(grep -m1 'ERROR\|rror' $(3)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim-strip: $(SIM_DIR)/strip.f
	$(call poppy_runs,$(SIM_DIR)/strip.f,c2c_strip_tb,$(SIM_DIR)/strip,$(STRIP_RUNS))

sim-top: $(SIM_DIR)/top.f
	$(call poppy_runs,$(SIM_DIR)/top.f,pienzara_c2c_tb,$(SIM_DIR)/top,$(TOP_RUNS))
