# Sign-off of every level

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-build signoff-c2c_strip signoff-pienzara_c2c signoff-pienzara_c2c_eco1 signoff-pienzara_c2c_eco2 signoff-own signoff-bad

# Run every part, and fail at the end if any part failed
signoff:
	$(MAKE) -k signoff-build signoff-c2c_strip signoff-pienzara_c2c signoff-pienzara_c2c_eco1 signoff-pienzara_c2c_eco2 \
	  signoff-own signoff-bad
	@echo "signoff: every level and every own check passed"

# Build both levels to GDS and their views, the top on the finished
# partition's views, then ECO 1 on the top, ECO 2 on ECO 1, and the
# released top's views
signoff-build:
	$(MAKE) finish-c2c_strip abstract-c2c_strip
	$(MAKE) finish-pienzara_c2c
	$(MAKE) eco1
	$(MAKE) eco2 abstract-pienzara_c2c_eco2

# Run the sign-off command at each level, the partition first
signoff-c2c_strip: signoff-build
	signoff run signoff/c2c_strip.toml -j $(SIGNOFF_JOBS)

signoff-pienzara_c2c: signoff-build signoff-c2c_strip
	signoff run signoff/pienzara_c2c.toml -j $(SIGNOFF_JOBS)

signoff-pienzara_c2c_eco1: signoff-build signoff-pienzara_c2c
	signoff run signoff/pienzara_c2c_eco1.toml -j $(SIGNOFF_JOBS)

signoff-pienzara_c2c_eco2: signoff-build signoff-pienzara_c2c_eco1
	signoff run signoff/pienzara_c2c_eco2.toml -j $(SIGNOFF_JOBS)

# Run the project's own checks on the finished partition and the released
# top, and the four-state runs of the frozen RTL and both patched copies
signoff-own: signoff-build
	$(MAKE) -k flat budgets port-conditions handoff check-handoff tm2-spacing scan-sim reset-x-sim \
	  netsim-scans netsim-revision netlist-latency sim-strip sim-top sim-top-eco1 sim-top-eco2 check-c2c_strip \
	  check-pienzara_c2c_eco2 equiv-c2c_strip equiv-pienzara_c2c_eco1 equiv-pienzara_c2c_eco2 window-compare

# See each own check fail on its bad case
signoff-bad:
	$(MAKE) -k check-bad-floorplan check-bad-utilization check-bad-floorplan-top check-bad-flat check-bad-budgets \
	  check-bad-port-conditions check-bad-tm2-spacing check-bad-handoff netsim-bad sim-bad equiv-bad-c2c_strip window-compare-bad
	@echo "signoff: the flow gate must fail on its bad case"
	! tclsh scripts/flow_gate.tcl c2c_strip route tests/cases/flow_gate tests/cases/flow_gate/pending
