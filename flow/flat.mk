# Flat timing, port budgets and TopMetal2 spacing

FLAT_TOP       := pienzara_c2c
FLAT_TOP_BUILD ?= $(RELEASED_TOP)
FLAT_PARTITION := c2c_strip
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= slow fast
FLAT_THREADS   ?= 4
FLAT_OUT       ?= build/flat
FLAT_PENDING   ?= signoff/pending
FLAT_PYTHON    ?= $(or $(PYTHON_EXE),python3)
TM2_LAYOUT     ?= build/$(FLAT_TOP_BUILD)/finish/final.gds

flat_runs := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)-$(c)))

.PHONY: parasitics port-conditions flat budgets tm2-spacing check-bad-flat check-bad-budgets check-bad-tm2-spacing \
        check-bad-port-conditions \
        $(addprefix flat-,$(flat_runs))

# Parasitics of each finished level
# The finish stage writes each corner's parasitics as sign-off extracts
# them, beside the netlist that stands for its database.
flat_spef = build/$(1)/finish/parasitics.$(2).spef

parasitics: $(foreach l,$(FLAT_TOP_BUILD) $(FLAT_PARTITION),$(foreach c,$(FLAT_CORNERS),$(call flat_spef,$(l),$(c))))

define flat_parasitics_rule
build/%/finish/parasitics.$(1).spef: build/%/finish/final.v
	test -s $$@
endef
$(foreach c,slow typ fast,$(eval $(call flat_parasitics_rule,$(c))))

# Drivers and loads of the partition's ports in the routed top
# The table gives every pin of the four instances at the slow corner on
# sign-off's parasitics; the check compares each group's worst pin with
# the drivers and loads that the partition's constraints state.
PORTS_TABLE := $(FLAT_OUT)/port_conditions.tsv
ports_check = $(FLAT_PYTHON) scripts/port_conditions.py $(1) --drive-sdc $(word 2,$(SDC_$(FLAT_PARTITION))) \
              --load-sdc $(word 1,$(SDC_$(FLAT_PARTITION))) --liberty $(KIT_SLOW_LIB)

$(PORTS_TABLE): build/$(FLAT_TOP_BUILD)/finish/final.v $(call flat_spef,$(FLAT_TOP_BUILD),slow) scripts/port_conditions.tcl \
                $(call macro_libs,$(FLAT_TOP),slow)
	mkdir -p $(FLAT_OUT)
	$(call layout,scripts/port_conditions.tcl,$(FLAT_TOP),ports,$(FLAT_OUT)/port_conditions.log,CORNER=slow TOP_DB=build/$(FLAT_TOP_BUILD)/finish/final.odb \
	  TOP_SPEF=$(call flat_spef,$(FLAT_TOP_BUILD),slow) OUT=$@)

port-conditions: $(PORTS_TABLE) scripts/port_conditions.py $(SDC_$(FLAT_PARTITION))
	set -o pipefail; $(call ports_check,$(PORTS_TABLE)) | tee $(FLAT_OUT)/port_conditions.txt

# The check must fail on the same table with the scan outputs loaded by
# 433 fF and the tap inputs driven by sg13g2_buf_1
check-bad-port-conditions: $(PORTS_TABLE) scripts/port_conditions.py tests/cases/port_conditions_bad.awk
	awk -f tests/cases/port_conditions_bad.awk $(PORTS_TABLE) > $(FLAT_OUT)/port_conditions_bad.tsv
	if $(call ports_check,$(FLAT_OUT)/port_conditions_bad.tsv) > $(FLAT_OUT)/port_conditions_bad.log 2>&1; then \
	  cat $(FLAT_OUT)/port_conditions_bad.log; echo "check-bad-port-conditions: the check passed exceeded conditions"; exit 1; fi
	cat $(FLAT_OUT)/port_conditions_bad.log
	grep -q "^ports: scan_out .* load .* FAIL$$" $(FLAT_OUT)/port_conditions_bad.log
	grep -q "^ports: tap .* driver .* FAIL$$" $(FLAT_OUT)/port_conditions_bad.log

# One flat timing session a mode and corner
# The partition's netlist stands in each instance, so only the kit's and
# the SRAMs' Liberty is read, never the partition's timing view.
flat_libs   = $(if $(filter slow,$(1)),$(KIT_SLOW_LIB),$(KIT_FAST_LIB)) $(call macro_libs,$(FLAT_PARTITION),$(1))
flat_inputs = build/$(FLAT_TOP_BUILD)/finish/final.v build/$(FLAT_PARTITION)/finish/final.v \
              $(call flat_spef,$(FLAT_TOP_BUILD),$(1)) $(call flat_spef,$(FLAT_PARTITION),$(1)) \
              $(call macro_libs,$(FLAT_PARTITION),$(1))

# $(call flat_session,MODE,CORNER,EXTRA_SDC,OUT,PENDING)
flat_session = mkdir -p $(4) && \
	$(call layout_command,scripts/flat_timing.tcl,$(FLAT_TOP),flat,$(4)/flat.log,MODE=$(1) CORNER=$(2) \
	  THREADS=$(FLAT_THREADS) LIBS="$(call flat_libs,$(2))" TOP=$(FLAT_TOP) PARTITION=$(FLAT_PARTITION) \
	  TOP_NETLIST=build/$(FLAT_TOP_BUILD)/finish/final.v PARTITION_NETLIST=build/$(FLAT_PARTITION)/finish/final.v \
	  TOP_SPEF=$(call flat_spef,$(FLAT_TOP_BUILD),$(2)) PARTITION_SPEF=$(call flat_spef,$(FLAT_PARTITION),$(2)) \
	  SDC="$(SDC_$(FLAT_TOP)) $(3)" PENDING=$(5) OUT=$(4))

# The summary is the run's result: a run that fails leaves none, so that
# nothing copies a summary older than its inputs.
define flat_run_rule
$(FLAT_OUT)/$(1)_$(2)/summary.txt: $(call flat_inputs,$(2)) scripts/flat_timing.tcl $(SDC_$(FLAT_TOP)) $(FLAT_PENDING)
	@echo "flat: $(1) at the $(2) corner, log in $(FLAT_OUT)/$(1)_$(2)/flat.log"
	@$$(call flat_session,$(1),$(2),,$(FLAT_OUT)/$(1)_$(2),$(FLAT_PENDING)); status=$$$$?; \
	  grep "^flat:" $(FLAT_OUT)/$(1)_$(2)/flat.log || tail -20 $(FLAT_OUT)/$(1)_$(2)/flat.log; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@; fi; exit $$$$status
flat-$(1)-$(2): $(FLAT_OUT)/$(1)_$(2)/summary.txt
endef
$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(eval $(call flat_run_rule,$(m),$(c)))))

# Every mode and corner, going on past a failing run
flat:
	@status=0; for run in $(flat_runs); do $(MAKE) --no-print-directory flat-$$run || status=1; done; \
	  echo "flat: summary"; \
	  for run in $(flat_runs); do grep -h -E "^flat: (PASS|OPEN|FAIL) $$run " $(FLAT_OUT)/$${run/-/_}/flat.log \
	    || echo "flat: FAIL $$run did not finish"; done; \
	  exit $$status

# Port budgets of every instance against the partition's constraints
# The table is kept beside the runs for the hand-off.
$(FLAT_OUT)/budgets.txt: $(foreach r,$(flat_runs),$(FLAT_OUT)/$(subst -,_,$(r))/summary.txt) scripts/budget_check.tcl \
                         $(SDC_$(FLAT_PARTITION)) $(FLAT_PENDING)
	set -o pipefail; tclsh scripts/budget_check.tcl $(FLAT_OUT) "$(SDC_$(FLAT_PARTITION))" $(FLAT_PENDING) "$(flat_runs)" \
	  | tee $(FLAT_OUT)/budgets.txt.tmp
	mv $(FLAT_OUT)/budgets.txt.tmp $(FLAT_OUT)/budgets.txt

budgets: $(FLAT_OUT)/budgets.txt
	cat $(FLAT_OUT)/budgets.txt

# TopMetal2 spacing of wide lines on the top
tm2-spacing:
	$(FLAT_PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT) --top $(FLAT_TOP) --map $(PLATFORM)/sg13g2.map \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call macro_lefs,$(FLAT_TOP)))

# Each check must fail on its bad case
# A setup uncertainty of 4 ns leaves every register path short of time.
check-bad-flat: $(call flat_inputs,slow) scripts/flat_timing.tcl tests/cases/flat_late_clock.sdc
	if $(call flat_session,func,slow,tests/cases/flat_late_clock.sdc,$(FLAT_OUT)/bad_func_slow,/dev/null); then \
	  echo "check-bad-flat: flat timing passed a clock it can't meet"; exit 1; fi
	grep "^flat:" $(FLAT_OUT)/bad_func_slow/flat.log
	grep -q "^flat: FAIL flat-func-slow-setup" $(FLAT_OUT)/bad_func_slow/flat.log

# The bad case has tap inputs and flag outputs over their budget, with the
# flags on its own pending list.
check-bad-budgets: scripts/budget_check.tcl tests/cases/budget_late_ports/func_slow/ports.tsv
	mkdir -p $(FLAT_OUT)
	if tclsh scripts/budget_check.tcl tests/cases/budget_late_ports "$(SDC_$(FLAT_PARTITION))" \
	  tests/cases/budget_late_ports/pending func-slow > $(FLAT_OUT)/bad_budgets.log 2>&1; then \
	  cat $(FLAT_OUT)/bad_budgets.log; echo "check-bad-budgets: the check passed ports over their budget"; exit 1; fi
	cat $(FLAT_OUT)/bad_budgets.log
	grep -q "^budgets: FAIL budget-func-slow-tap" $(FLAT_OUT)/bad_budgets.log
	grep -q "^budgets: OPEN budget-func-slow-flag" $(FLAT_OUT)/bad_budgets.log

check-bad-tm2-spacing: scripts/tm2_spacing.py tests/cases/tm2_spacing_bad.def
	mkdir -p $(FLAT_OUT)
	if $(FLAT_PYTHON) scripts/tm2_spacing.py tests/cases/tm2_spacing_bad.def --lef $(KIT_TECH_LEF) \
	  --map $(PLATFORM)/sg13g2.map > $(FLAT_OUT)/bad_tm2.log 2>&1; then \
	  cat $(FLAT_OUT)/bad_tm2.log; echo "check-bad-tm2-spacing: the check passed lines 3 um apart"; exit 1; fi
	cat $(FLAT_OUT)/bad_tm2.log
	grep -q "^tm2: FAIL 1 violation of TM2.bR" $(FLAT_OUT)/bad_tm2.log
