# Four-state testbench runs in Poppy
#
# Poppy compiles and runs in one call, and exits 1 on $error. The file and
# run lists come from tb/bench.mk.

include tb/bench.mk

SIM_DIR     ?= $(BENCH_DIR)/sim
SIM_SEED    ?= 1
SIM_PENDING ?= signoff/pending

.PHONY: sim-strip sim-top sim-top-eco1 sim-top-eco2 sim-bad

$(SIM_DIR)/strip.f: $(STRIP_BENCH_FILES)
	@mkdir -p $(SIM_DIR)/strip
	@printf '%s\n' +define+FUNCTIONAL $(STRIP_BENCH_FILES) > $@

$(SIM_DIR)/top.f: $(TOP_BENCH_FILES)
	@mkdir -p $(SIM_DIR)/top
	@printf '%s\n' +define+FUNCTIONAL $(TOP_BENCH_FILES) > $@

# A run that fails and stands in the pending list under
# fourstate-LEVEL-RUN is a listed miss; a listed run that passes fails, so
# that its row is removed.
# $(1): file list, $(2): bench top, $(3): folder, $(4): runs, $(5): level
define poppy_runs
	@failed=0; listed=0; \
	for run in $(4); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	  key=fourstate-$(5)-$$(echo $$name | sed 's/^test-//'); \
	  row=$$(grep -m1 "^$$key[[:space:]]" $(SIM_PENDING) 2>/dev/null); \
	  start=$$(date +%s%N); \
	  TMPDIR=/tmp poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) $$args +period_ns=$(BENCH_PERIOD) \
	    > $(3)/$$name.log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(3)/$$name.log && \
	     ! grep -q 'BENCH FAIL' $(3)/$$name.log; then \
	    if [ -n "$$row" ]; then \
	      printf '%-28s pass %6d ms  but listed as %s: remove the row\n' "$$args" $$milliseconds $$key; \
	      failed=$$((failed + 1)); \
	    else \
	      printf '%-28s pass %6d ms\n' "$$args" $$milliseconds; \
	    fi; \
	  elif [ -n "$$row" ]; then \
	    printf '%-28s FAIL %6d ms  listed as %s  %s\n' "$$args" $$milliseconds $$key "$$(grep -m1 'ERROR\|rror' $(3)/$$name.log)"; \
	    listed=$$((listed + 1)); \
	  else \
	    printf '%-28s FAIL %6d ms  %s\n' "$$args" $$milliseconds "$$(grep -m1 'ERROR\|rror' $(3)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed failed, $$listed listed misses"; \
	[ $$failed -eq 0 ]
endef

sim-strip: $(SIM_DIR)/strip.f
	$(call poppy_runs,$(SIM_DIR)/strip.f,c2c_strip_tb,$(SIM_DIR)/strip,$(STRIP_RUNS),strip)

sim-top: $(SIM_DIR)/top.f
	$(call poppy_runs,$(SIM_DIR)/top.f,pienzara_c2c_tb,$(SIM_DIR)/top,$(TOP_RUNS),top)

# The top's runs on the ECO's patched copy, listed under fourstate-eco1-top
$(SIM_DIR)/top_eco1.f: $(ECO1_TOP_BENCH_FILES)
	@mkdir -p $(SIM_DIR)/top_eco1
	@printf '%s\n' +define+FUNCTIONAL $(ECO1_TOP_BENCH_FILES) > $@

sim-top-eco1: $(SIM_DIR)/top_eco1.f
	$(call poppy_runs,$(SIM_DIR)/top_eco1.f,pienzara_c2c_tb,$(SIM_DIR)/top_eco1,$(ECO1_TOP_RUNS),eco1-top)

# The top's runs on ECO 2's patched copy, listed under fourstate-eco2-top
$(SIM_DIR)/top_eco2.f: $(ECO2_TOP_BENCH_FILES)
	@mkdir -p $(SIM_DIR)/top_eco2
	@printf '%s\n' +define+FUNCTIONAL $(ECO2_TOP_BENCH_FILES) > $@

sim-top-eco2: $(SIM_DIR)/top_eco2.f
	$(call poppy_runs,$(SIM_DIR)/top_eco2.f,pienzara_c2c_tb,$(SIM_DIR)/top_eco2,$(ECO2_TOP_RUNS),eco2-top)

# Without the pending list the top's runs must fail
sim-bad: $(SIM_DIR)/top.f
	@if $(MAKE) --no-print-directory sim-top SIM_PENDING=/dev/null; then \
	  echo "sim-bad: the top's runs passed without the pending list"; exit 1; fi
	@echo "sim-bad: the top's runs fail without the pending list, as they must"
