# Continuous integration

CI_OUT  := build/ci
CI_JOBS ?= 6

.PHONY: ci ci-function ci-layout ci-flow ci-gate ci-early ci-equiv ci-floorplan ci-netsim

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
# mutants, and run the benches in the four-state simulator
ci-function:
	$(MAKE) sim-strip sim-top sim-bad
	@echo "ci: function checks of c2c_strip"
	signoff run signoff/c2c_strip.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/c2c_strip_function
	@echo "ci: function checks of pienzara_c2c"
	signoff run signoff/pienzara_c2c.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pienzara_c2c_function

# Build both levels at full size through detailed routing
ci-flow:
	@echo "ci: flow of c2c_strip"
	$(MAKE) route-c2c_strip
	@echo "ci: flow of pienzara_c2c"
	$(MAKE) route-pienzara_c2c

# Hold the routed levels to slack, router violations and open nets
ci-gate:
	tclsh scripts/flow_gate.tcl "c2c_strip pienzara_c2c" route
	@echo "ci: the flow gate must fail on its bad case"
	! tclsh scripts/flow_gate.tcl c2c_strip route tests/cases/flow_gate tests/cases/flow_gate/pending

# Judge constraints on the placed layouts
ci-early:
	$(MAKE) views-c2c_strip
	signoff run signoff/c2c_strip.toml --early build/c2c_strip/place/place.def --out $(CI_OUT)/c2c_strip_early
	signoff run signoff/pienzara_c2c.toml -D strip_views=build/pienzara_c2c/partition --early build/pienzara_c2c/place/place.def --out $(CI_OUT)/pienzara_c2c_early

# Prove the routed netlists equal to the RTL, and see the proof fail on a
# changed gate
ci-equiv: equiv-c2c_strip equiv-pienzara_c2c equiv-bad-c2c_strip

# Hold the placed layouts to the floorplan and scan targets
ci-floorplan: check-c2c_strip check-bad-floorplan check-pienzara_c2c check-bad-floorplan-top

# Shift every chain, reset from an unknown state, and measure the latency
# on the routed netlists
ci-netsim:
	$(MAKE) scan-sim reset-x-sim netlist-latency NETSIM_STAGE_c2c_strip=route NETSIM_STAGE_pienzara_c2c=route
