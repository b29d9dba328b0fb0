# Netlist simulation in Poppy

include tb/bench.mk

NETSIM_DIR      ?= build/netsim
NETSIM_THREADS  ?= 4
NETSIM_TIMEOUT  ?= 900
NETSIM_LEVELS   ?= c2c_strip pienzara_c2c
NETSIM_STAGE_c2c_strip    ?= finish
NETSIM_STAGE_pienzara_c2c ?= finish
NETSIM_BUILD_pienzara_c2c ?= $(RELEASED_TOP)
SHIFT_PERIOD    := 40

NETSIM_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETSIM_LIBERTY := $(KIT_SLOW_LIB) $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

NETSIM_NETLISTS_c2c_strip    := $(NETSIM_DIR)/c2c_strip/netlist.v
NETSIM_NETLISTS_pienzara_c2c := $(NETSIM_DIR)/c2c_strip/netlist.v $(NETSIM_DIR)/pienzara_c2c/netlist.v
NETSIM_STITCHED_c2c_strip    := c2c_strip=build/c2c_strip/place/place.log
NETSIM_STITCHED_pienzara_c2c := c2c_strip=build/c2c_strip/place/place.log \
                                pienzara_c2c=build/pienzara_c2c/place/place.log
NETSIM_BLOCKS_pienzara_c2c   := u_strip0,u_strip1,u_strip2,u_strip3

comma := ,

# The per-level targets are pattern rules, which make skips for phony targets
.PHONY: scan-sim reset-x-sim netlist-latency netsim-scans netsim-scans-bad netsim-revision netsim-revision-bad netsim-bad \
        scan-sim-bad reset-x-sim-bad netlist-latency-bad

# Netlist of a level, with the design file list for the simulator
# The netlist comes from the layout stage named by NETSIM_STAGE_<level>: the
# finish stage's final.v, or one that laypnr writes from an earlier stage's
# database. NETSIM_BUILD_<level> names the build folder, which for the top
# is the released one after its ECO. No layout file is a prerequisite, so
# these targets never start a layout stage.
netsim-netlist-%:
	@mkdir -p $(NETSIM_DIR)/$*
	@stage=$(NETSIM_STAGE_$*); folder=build/$(or $(NETSIM_BUILD_$*),$*); \
	if [ "$$stage" = finish ]; then source=$$folder/finish/final.v; else source=$$folder/$$stage/$$stage.odb; fi; \
	test -f $$source || { echo "netsim: $$source is missing, so the $* netlist cannot be simulated"; exit 1; }; \
	if [ "$$stage" = finish ]; then \
	  cp $$source $(NETSIM_DIR)/$*/netlist.v; \
	else \
	  NETLIST_DB=$$source NETLIST_OUT=$(NETSIM_DIR)/$*/netlist.v laypnr -exit scripts/write_netlist.tcl \
	    > $(NETSIM_DIR)/$*/netlist.log 2>&1 || { tail -5 $(NETSIM_DIR)/$*/netlist.log; exit 1; }; \
	fi; \
	echo "$* $$stage $$source $$(date -r $$source '+%F %T') sha256 $$(sha256sum < $(NETSIM_DIR)/$*/netlist.v | cut -c1-16)" \
	  > $(NETSIM_DIR)/$*/source.txt; \
	echo "netsim: $* netlist from $$source ($$(date -r $$source '+%F %T'))"
	@printf '%s\n' +define+FUNCTIONAL -nospecify +incdir+tb/scan $(NETSIM_CELLS) $(SRAM_MODELS) \
	  $(NETSIM_NETLISTS_$*) > $(NETSIM_DIR)/$*/design.f

netsim-netlist-pienzara_c2c: netsim-netlist-c2c_strip

# $(call netsim_trace,LEVEL,NETLISTS,OUT): chains of a netlist against the stitching
netsim_trace = python3 scripts/scan_chains.py --top $(TOP_$(1)) $(foreach n,$(2),--netlist $(n)) \
  $(foreach l,$(NETSIM_LIBERTY),--liberty $(l)) $(foreach s,$(NETSIM_STITCHED_$(1)),--stitched $(s)) \
  $(if $(NETSIM_BLOCKS_$(1)),--blocks $(NETSIM_BLOCKS_$(1))) --report $(3).txt --plusargs $(3).f

# $(call netsim_sim,LOG,FILES,BENCH,ARGUMENTS): one run of the simulator
netsim_sim = TMPDIR=/tmp timeout $(NETSIM_TIMEOUT) poppy sim $(2) --top $(3) --seed 1 \
  --threads $(NETSIM_THREADS) $(4) > $(1) 2>&1

# $(call netsim_run,NAME,LOG,FILES,BENCH,ARGUMENTS)
# A run passes when the simulator exits 0 within the time-out and the bench's
# last line of its own is BENCH PASS.
define netsim_run
	@echo "netsim: $(1) running"
	@start=$$(date +%s%N); \
	$(call netsim_sim,$(2),$(3),$(4),$(5)); status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^ERROR:\|^  *Time:\|^poppy:' $(2) | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR\|BENCH FAIL' $(2); then \
	  printf 'netsim: %-34s pass %6d ms\n' "$(1)" $$milliseconds; \
	else \
	  [ $$status -eq 124 ] && echo "netsim: $(1) timed out after $(NETSIM_TIMEOUT) s"; \
	  printf 'netsim: %-34s FAIL %6d ms  %s\n' "$(1)" $$milliseconds "$$(grep -m1 'ERROR\|rror' $(2))"; \
	  exit 1; \
	fi
endef

# $(call netsim_must_fail,NAME,LOG,FILES,BENCH,ARGUMENTS,PATTERN)
# A failing case passes only when the bench fails and its log holds PATTERN,
# so that a crash or a compile error never counts as the expected failure.
define netsim_must_fail
	@echo "netsim: $(1) must fail"
	@if $(call netsim_sim,$(2),$(3),$(4),$(5)); then \
	  echo "netsim: $(1) passed a faulty netlist"; exit 1; fi
	@grep -q 'BENCH FAIL' $(2) || { echo "netsim: $(1) ended without a verdict"; tail -5 $(2); exit 1; }
	@grep -m1 '$(6)' $(2) || { echo "netsim: $(1) failed, but not on '$(6)'"; exit 1; }
	@echo "netsim: $(1) failed as it must"
endef

# Scan shift
# Both clock ports carry the 25 MHz shift clock. The bench takes the chain
# lengths that the tracer counted and checks that each pattern leaves
# scan_out after exactly that many cycles.
scan-sim: $(foreach l,$(NETSIM_LEVELS),scan-sim-$(l))
	@echo "scan-sim: every chain of $(NETSIM_LEVELS) shifts"

scan-sim-%: netsim-netlist-%
	@echo "netsim: chains of $*"
	$(call netsim_trace,$*,$(NETSIM_NETLISTS_$*),$(NETSIM_DIR)/$*/chains)
	$(call netsim_run,$* scan shift,$(NETSIM_DIR)/$*/shift.log,-f $(NETSIM_DIR)/$*/design.f -f $(NETSIM_DIR)/$*/chains.f tb/scan/$*_scan_tb.sv,$*_scan_tb,+test=shift +period_ns=$(SHIFT_PERIOD))
	@echo "netsim: $* $$(grep -c '^shift: chain .* 0 wrong$$' $(NETSIM_DIR)/$*/shift.log) chains shifted after exactly their length"

# Outputs after reset, from an unknown start
reset-x-sim: $(foreach l,$(NETSIM_LEVELS),reset-x-sim-$(l))
	@echo "reset-x-sim: no control output of $(NETSIM_LEVELS) is unknown after reset"

reset-x-sim-%: netsim-netlist-%
	$(call netsim_run,$* outputs after reset,$(NETSIM_DIR)/$*/reset.log,-f $(NETSIM_DIR)/$*/design.f tb/scan/$*_scan_tb.sv,$*_scan_tb,+test=reset +period_ns=$(BENCH_PERIOD))
	@grep '^reset: control' $(NETSIM_DIR)/$*/reset.log | sed 's/^reset:/netsim: $*:/'

# The top bench's scans run on the released top's netlist, with the
# bench of the ECO's patched copy, in which no output may be unknown
# after reset
netsim-scans: netsim-netlist-pienzara_c2c
	$(call netsim_run,pienzara_c2c scans,$(NETSIM_DIR)/pienzara_c2c/scans.log,-f $(NETSIM_DIR)/pienzara_c2c/design.f $(ECO1_SRC)/model/c2c_model_pkg.sv $(ECO1_SRC)/tb/pienzara_c2c_tb.sv,pienzara_c2c_tb,+test=scans +period_ns=$(BENCH_PERIOD))

# The top bench's registers run, which holds ECO 2's REVISION checks, on the
# released top's netlist with the bench of ECO 2's patched copy. It passes
# only on ECO 2's top; on ECO 1's, where 0x018 is unmapped, it fails as
# netsim-revision-bad shows. The value comes from the patched bench, and
# the run names it.
netsim_revision_value = sed -n "s/^ *localparam logic \[31:0\] REVISION_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/0x\1/p" \
                        $(ECO2_SRC)/tb/pienzara_c2c_tb.sv

netsim-revision: netsim-netlist-pienzara_c2c $(ECO2_SRC)/patches.txt
	@value=$$($(netsim_revision_value)); \
	test -n "$$value" || { echo "netsim: no REVISION_VALUE in $(ECO2_SRC)/tb/pienzara_c2c_tb.sv"; exit 1; }; \
	echo "netsim: REVISION must read $$value"
	$(call netsim_run,pienzara_c2c registers (REVISION),$(NETSIM_DIR)/pienzara_c2c/registers.log,-f $(NETSIM_DIR)/pienzara_c2c/design.f $(ECO2_SRC)/model/c2c_model_pkg.sv $(ECO2_SRC)/tb/pienzara_c2c_tb.sv,pienzara_c2c_tb,+test=registers +period_ns=$(BENCH_PERIOD))
	@grep '^\[[0-9]*\] REVISION checked' $(NETSIM_DIR)/pienzara_c2c/registers.log | sed 's/^/netsim: /'

# Flag latency of the strip's workload run on its netlist
netlist-latency: netsim-netlist-c2c_strip
	$(call netsim_run,c2c_strip workload,$(NETSIM_DIR)/c2c_strip/workload.log,-f $(NETSIM_DIR)/c2c_strip/design.f $(MODEL_FILES) tb/c2c_strip_tb.sv,c2c_strip_tb,+test=workload +period_ns=$(BENCH_PERIOD))
	@figure=$$(sed -n 's/^FIGURE flag_latency_cycles //p' $(NETSIM_DIR)/c2c_strip/workload.log); \
	if [ "$$figure" != 11 ]; then echo "netlist-latency: flag latency '$$figure', expected 11"; exit 1; fi; \
	echo "netlist-latency: c2c_strip flag latency $$figure cycles on the $(NETSIM_STAGE_c2c_strip) netlist"

# The scans run must fail on release 1.1's top, whose record and read
# data registers have no reset
netsim-scans-bad: netsim-netlist-pienzara_c2c
	@mkdir -p $(NETSIM_DIR)/bad
	sed 's|^$(NETSIM_DIR)/pienzara_c2c/netlist.v$$|build/pienzara_c2c/finish/final.v|' $(NETSIM_DIR)/pienzara_c2c/design.f \
	  > $(NETSIM_DIR)/bad/frozen_top.f
	grep -q '^build/pienzara_c2c/finish/final.v$$' $(NETSIM_DIR)/bad/frozen_top.f
	$(call netsim_must_fail,scans on release 1.1's top,$(NETSIM_DIR)/bad/frozen_top_scans.log,-f $(NETSIM_DIR)/bad/frozen_top.f $(ECO1_SRC)/model/c2c_model_pkg.sv $(ECO1_SRC)/tb/pienzara_c2c_tb.sv,pienzara_c2c_tb,+test=scans +period_ns=$(BENCH_PERIOD),^ERROR.*unknown after reset)

# The registers run of ECO 2's bench must fail on ECO 1's routed netlist of
# the same build, where 0x018 is unmapped and answers SLVERR with 0
netsim-revision-bad: netsim-netlist-pienzara_c2c $(ECO2_SRC)/patches.txt
	@mkdir -p $(NETSIM_DIR)/bad
	sed 's|^$(NETSIM_DIR)/pienzara_c2c/netlist.v$$|build/pienzara_c2c_eco1/finish/final.v|' $(NETSIM_DIR)/pienzara_c2c/design.f \
	  > $(NETSIM_DIR)/bad/eco1_top.f
	grep -q '^build/pienzara_c2c_eco1/finish/final.v$$' $(NETSIM_DIR)/bad/eco1_top.f
	$(call netsim_must_fail,registers on ECO 1's top,$(NETSIM_DIR)/bad/eco1_top_registers.log,-f $(NETSIM_DIR)/bad/eco1_top.f $(ECO2_SRC)/model/c2c_model_pkg.sv $(ECO2_SRC)/tb/pienzara_c2c_tb.sv,pienzara_c2c_tb,+test=registers +period_ns=$(BENCH_PERIOD),^ERROR.*REVISION (0x018))

# Failing cases, each on a faulty copy of the strip's netlist, and the
# released tops before each ECO
netsim-bad: scan-sim-bad reset-x-sim-bad netlist-latency-bad netsim-scans-bad netsim-revision-bad
	@echo "netsim-bad: every netlist check failed on its faulty netlist"

netsim_bad      := $(NETSIM_DIR)/bad
netsim_faults    = python3 scripts/scan_faults.py $(1) --netlist $(NETSIM_DIR)/c2c_strip/netlist.v --top c2c_strip \
                   $(foreach l,$(NETSIM_LIBERTY),--liberty $(l)) --out $(netsim_bad)/$(2).v
netsim_bad_files = $(subst $(NETSIM_DIR)/c2c_strip/netlist.v,$(netsim_bad)/$(1).v,$(shell cat $(NETSIM_DIR)/c2c_strip/design.f))

# A flop left out of a chain fails the tracer; a flop whose scan enable is
# tied low keeps the chain's shape, so only the shift run finds it.
scan-sim-bad: netsim-netlist-c2c_strip
	@mkdir -p $(netsim_bad)
	$(call netsim_faults,skip-flop,skip_flop)
	@echo "netsim: chain tracer must fail"
	@if $(call netsim_trace,c2c_strip,$(netsim_bad)/skip_flop.v,$(netsim_bad)/skip_flop) > $(netsim_bad)/skip_flop.log 2>&1; then \
	  echo "netsim: the chain tracer passed a broken chain"; exit 1; fi
	@grep -m1 'flops in the netlist, [0-9]* stitched' $(netsim_bad)/skip_flop.log \
	  || { echo "netsim: the chain tracer failed, but not on the chain length"; tail -3 $(netsim_bad)/skip_flop.log; exit 1; }
	@echo "netsim: chain tracer failed as it must"
	$(call netsim_faults,drop-enable,drop_enable)
	$(call netsim_trace,c2c_strip,$(netsim_bad)/drop_enable.v,$(netsim_bad)/drop_enable) > $(netsim_bad)/drop_enable_trace.log
	$(call netsim_must_fail,scan shift on a dead scan enable,$(netsim_bad)/drop_enable.log,$(call netsim_bad_files,drop_enable) -f $(netsim_bad)/drop_enable.f tb/scan/c2c_strip_scan_tb.sv,c2c_strip_scan_tb,+test=shift +period_ns=$(SHIFT_PERIOD),^ERROR.*chain 2: bit)

# A flag register without reset that holds its value stays unknown
reset-x-sim-bad: netsim-netlist-c2c_strip
	@mkdir -p $(netsim_bad)
	$(call netsim_faults,hold-output --port flag_valid,hold_output)
	$(call netsim_must_fail,outputs after reset on a register without reset,$(netsim_bad)/hold_output.log,$(call netsim_bad_files,hold_output) tb/scan/c2c_strip_scan_tb.sv,c2c_strip_scan_tb,+test=reset +period_ns=$(BENCH_PERIOD),^ERROR.*control output unknown)

# One more register on every flag output makes the latency 12
netlist-latency-bad: netsim-netlist-c2c_strip
	@mkdir -p $(netsim_bad)
	$(call netsim_faults,delay-outputs --ports 'flag_.*',late_flags)
	$(call netsim_must_fail,workload with late flags,$(netsim_bad)/late_flags.log,$(call netsim_bad_files,late_flags) $(MODEL_FILES) tb/c2c_strip_tb.sv,c2c_strip_tb,+test=workload +period_ns=$(BENCH_PERIOD),^ERROR.*latency 12$(comma) expected 11)
