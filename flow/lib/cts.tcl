# Flow library: clock tree

source flow/lib/common.tcl
open_stage place

# Build the tree
# The kit's cells allow a fanout of 8, which binds the tree's leaves too.
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets follow the tree
read_constraints 1
estimate_parasitics -placement
run_hook cts

# Repair setup and hold against the built tree
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_stage cts
save_stage cts
