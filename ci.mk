# Continuous integration

CI_OUT  := build/ci
CI_JOBS ?= 6

.PHONY: ci ci-function ci-function-eco1 ci-function-eco2 ci-layout ci-flow ci-gate ci-early ci-equiv ci-floorplan ci-netsim

# Run the function checks beside the layout steps, which follow one another
ci:
	$(MAKE) -j 2 ci-function ci-layout
	@echo "ci: every step passed"

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) ci-gate
	$(MAKE) ci-equiv
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	$(MAKE) ci-netsim

# Check the lock, the design descriptions, the benches, coverage and
# mutants, and run the benches in the four-state simulator, for both levels
# and for the ECOs' patched copies; compare the partition with its released
# RTL and see that comparison fail on a rotation off by one
ci-function:
	$(MAKE) sim-strip sim-top sim-bad window-compare window-compare-bad
	@echo "ci: function checks of c2c_strip"
	signoff run signoff/c2c_strip.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/c2c_strip_function
	@echo "ci: function checks of pienzara_c2c"
	signoff run signoff/pienzara_c2c.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pienzara_c2c_function
	$(MAKE) ci-function-eco1
	$(MAKE) ci-function-eco2

ci-function-eco1:
	$(MAKE) eco1-src sim-top-eco1
	@echo "ci: function checks of the ECO's patched copy"
	signoff run signoff/pienzara_c2c_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pienzara_c2c_eco1_function

# ECO 2's patched copy (REVISION at 0x018); these checks take only the
# sources, not the patched copy's synthesis
ci-function-eco2:
	$(MAKE) eco2-src sim-top-eco2
	@echo "ci: function checks of ECO 2's patched copy"
	signoff run signoff/pienzara_c2c_eco2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pienzara_c2c_eco2_function

# Build the partition through detailed routing and its views, the top on
# them, ECO 1 on the finished top and ECO 2 on ECO 1
ci-flow:
	@echo "ci: flow of c2c_strip"
	$(MAKE) finish-c2c_strip abstract-c2c_strip
	@echo "ci: flow of pienzara_c2c"
	$(MAKE) finish-pienzara_c2c
	@echo "ci: ECO 1 on pienzara_c2c"
	$(MAKE) build/pienzara_c2c_eco1/finish/final.odb
	@echo "ci: ECO 2 on ECO 1, in metal"
	$(MAKE) build/pienzara_c2c_eco2/finish/final.odb build/pienzara_c2c_eco2/synth/netlist.v

# Hold the routed levels and both ECOs to slack, router violations and
# open nets
ci-gate:
	tclsh scripts/flow_gate.tcl "c2c_strip pienzara_c2c" route
	tclsh scripts/flow_gate.tcl "pienzara_c2c_eco1 pienzara_c2c_eco2" finish
	@echo "ci: the flow gate must fail on its bad case"
	! tclsh scripts/flow_gate.tcl c2c_strip route tests/cases/flow_gate tests/cases/flow_gate/pending

# Judge constraints on the placed layouts, and on the ECOs' layouts
ci-early:
	signoff run signoff/c2c_strip.toml --early build/c2c_strip/place/place.def --out $(CI_OUT)/c2c_strip_early
	signoff run signoff/pienzara_c2c.toml --early build/pienzara_c2c/place/place.def --out $(CI_OUT)/pienzara_c2c_early
	signoff run signoff/pienzara_c2c_eco1.toml --early build/pienzara_c2c_eco1/finish/final.def --out $(CI_OUT)/pienzara_c2c_eco1_early
	signoff run signoff/pienzara_c2c_eco2.toml --early build/pienzara_c2c_eco2/finish/final.def --out $(CI_OUT)/pienzara_c2c_eco2_early

# Prove the routed netlists equal to their RTL, the ECOs' to their patched
# RTL, and see the proof fail on a changed gate
ci-equiv: equiv-c2c_strip equiv-pienzara_c2c equiv-pienzara_c2c_eco1 equiv-pienzara_c2c_eco2 equiv-bad-c2c_strip

# Hold the placed layouts and the released top's layout to the floorplan
# and scan targets
ci-floorplan: check-c2c_strip check-bad-floorplan check-bad-utilization check-pienzara_c2c check-bad-floorplan-top check-pienzara_c2c_eco2

# Shift every chain, reset from an unknown state, run the top bench's scans
# and registers runs and measure the latency on the routed netlists, the
# top's after ECO 2
ci-netsim:
	$(MAKE) scan-sim reset-x-sim netsim-scans netsim-revision netlist-latency NETSIM_STAGE_c2c_strip=route
