# Comparison of the working strip with release 1.5 in Poppy

include tb/bench.mk

COMPARE_DIR     ?= build/window_compare
COMPARE_SEEDS   ?= 1 2 3
COMPARE_THREADS ?= 4
COMPARE_TIMEOUT ?= 300
RELEASED_COMMIT := 37012d0
RELEASED_RTL     = $(sort $(wildcard tests/window_compare/released/*.sv))
COMPARE_BENCH   := tests/window_compare/window_compare_tb.sv

# The bad case reaches the recipe through the environment, so that quotes
# in the expression need no escaping.
WINDOW_BAD_SED  ?= s/, head_next)/, head)/
WINDOW_BAD_FILE ?= rtl/strip/offset_accum.sv
export WINDOW_BAD_SED WINDOW_BAD_FILE

.PHONY: window-compare window-compare-bad window-compare-released

# $(call compare_sim,FILE LIST,SEED,LOG): one run, the simulator's status kept
compare_sim = TMPDIR=/tmp timeout $(COMPARE_TIMEOUT) poppy sim -f $(1) --top window_compare_tb --seed $(2) \
  --threads $(COMPARE_THREADS) +seed=$(2) > $(3) 2>&1

# $(call compare_files,RTL): file list of the bench with the released copies
compare_files = printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(RELEASED_RTL) $(1) $(COMPARE_BENCH)

# Check the committed released copies against a fresh generation where the
# checkout holds the released commit
window-compare-released:
	@mkdir -p $(COMPARE_DIR)
	@test -n "$(RELEASED_RTL)" || { echo "window-compare: tests/window_compare/released holds no released copy"; exit 1; }
	@if git cat-file -e '$(RELEASED_COMMIT)^{commit}' 2> /dev/null; then \
	  scripts/released_rtl.sh $(COMPARE_DIR)/released > $(COMPARE_DIR)/released.log 2>&1 \
	    || { cat $(COMPARE_DIR)/released.log; exit 1; }; \
	  diff -r tests/window_compare/released $(COMPARE_DIR)/released \
	    || { echo "window-compare: the committed released copies differ from scripts/released_rtl.sh's output"; exit 1; }; \
	  echo "window-compare: the committed released copies equal a fresh generation from commit $(RELEASED_COMMIT)"; \
	else \
	  echo "window-compare: commit $(RELEASED_COMMIT) is not in this checkout's history, so the regeneration check was not run and the committed released copies are used as they stand"; \
	fi

# Every seed must print WINDOW COMPARE PASS and exit 0
window-compare: window-compare-released
	@$(call compare_files,$(STRIP_RTL)) > $(COMPARE_DIR)/working.f
	@failed=0; \
	for seed in $(COMPARE_SEEDS); do \
	  log=$(COMPARE_DIR)/seed_$$seed.log; \
	  start=$$(date +%s%N); \
	  $(call compare_sim,$(COMPARE_DIR)/working.f,$$seed,$$log); status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  counts=$$(grep -m1 '^window compare: [0-9]* cycles' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^WINDOW COMPARE PASS$$' $$log && ! grep -q 'WINDOW COMPARE FAIL' $$log; then \
	    printf 'window-compare: seed %-4s pass %6d ms  %s\n' $$seed $$milliseconds "$${counts#window compare: }"; \
	  else \
	    [ $$status -eq 124 ] && echo "window-compare: seed $$seed timed out after $(COMPARE_TIMEOUT) s"; \
	    printf 'window-compare: seed %-4s FAIL %6d ms  exit %d  %s\n' $$seed $$milliseconds $$status \
	      "$$(grep -m1 'MISMATCH\|too little\|rror' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "window-compare: $(words $(COMPARE_SEEDS)) seeds, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bench must fail on a mismatch, not on a compile error, with the bad
# case applied to a copy of the working RTL
compare_bad_dir := $(COMPARE_DIR)/bad
compare_bad_seed = $(firstword $(COMPARE_SEEDS))

window-compare-bad: window-compare-released
	@case "$$WINDOW_BAD_FILE" in rtl/strip/*.sv|rtl/common/*.sv) ;; \
	  *) echo "window-compare-bad: $$WINDOW_BAD_FILE is not a strip source"; exit 1;; esac
	@test -f "$$WINDOW_BAD_FILE" || { echo "window-compare-bad: $$WINDOW_BAD_FILE is missing"; exit 1; }
	@rm -rf $(compare_bad_dir)
	@mkdir -p $(compare_bad_dir)/rtl
	@cp -r rtl/strip rtl/common $(compare_bad_dir)/rtl/
	@sed -i -e "$$WINDOW_BAD_SED" $(compare_bad_dir)/$$WINDOW_BAD_FILE
	@if cmp -s $$WINDOW_BAD_FILE $(compare_bad_dir)/$$WINDOW_BAD_FILE; then \
	  echo "window-compare-bad: '$$WINDOW_BAD_SED' changed nothing in $$WINDOW_BAD_FILE, so the bad case no longer applies"; \
	  exit 1; fi
	@echo "window-compare-bad: '$$WINDOW_BAD_SED' on $$WINDOW_BAD_FILE changed $$(diff $$WINDOW_BAD_FILE \
	  $(compare_bad_dir)/$$WINDOW_BAD_FILE | grep -c '^>') lines"
	@$(call compare_files,$(addprefix $(compare_bad_dir)/,$(STRIP_RTL))) > $(compare_bad_dir)/bad.f
	@log=$(compare_bad_dir)/seed_$(compare_bad_seed).log; \
	$(call compare_sim,$(compare_bad_dir)/bad.f,$(compare_bad_seed),$$log); status=$$?; \
	counts=$$(grep -m1 '^window compare: [0-9]* cycles' $$log); \
	mismatches=$$(echo "$$counts" | sed -n 's/.*, \([0-9]*\) mismatches$$/\1/p'); \
	grep -m3 'MISMATCH' $$log; \
	[ -n "$$counts" ] && echo "$$counts"; \
	if [ $$status -eq 0 ]; then \
	  echo "window-compare-bad: the bench passed the bad case"; exit 1; fi; \
	if ! grep -q '^window compare: seed' $$log || [ -z "$$counts" ]; then \
	  echo "window-compare-bad: the bench did not run to its report (exit $$status)"; grep -m5 'rror' $$log; exit 1; fi; \
	if ! grep -q '^WINDOW COMPARE FAIL$$' $$log || [ "$${mismatches:-0}" -eq 0 ]; then \
	  echo "window-compare-bad: the bench failed without a mismatch (exit $$status)"; exit 1; fi; \
	echo "window-compare-bad: the bench failed the bad case on $$mismatches mismatches (exit $$status), as it must"
