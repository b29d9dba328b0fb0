# Flow library: placement and scan stitching

source flow/lib/common.tcl
source flow/lib/ties.tcl
source flow/lib/spares.tcl
source flow/lib/ports.tcl
source scripts/scan_insert.tcl
open_stage floorplan

# Place for wire length alone, to find where the scan flops lie
global_placement -density $place_density

# Give every load of a tie cell a tie cell of its own, beside it
# Synthesis shares one tie cell among thousands of pins, the reset pins of
# the registers without a reset among them, and the timing-driven
# placement then buffered those nets into trees. The flow's timer follows
# no edge on a constant net, while sign-off does: such a tree ended in
# 1.55 ns edges at the slow corner, over the edge limit (strip run 16).
# The separation keeps the repairs from merging the tie cells again. A
# level that sets tie_sharing shares them out again once the cells are
# placed (flow library, tie cells).
repair_tie_fanout -separation 0.5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0.5 sg13g2_tiehi/L_HI

# Stitch the chains by location
scan_stitch $scan_chains $scan_in_format $scan_out_format $scan_domains $scan_avoid_last 40

# Give every port a buffer of its own
buffer_ports
set_opt_config -keep_port_buffers 1

# Place again for timing, with chains, clock gates and port buffers in
global_placement -timing_driven -density $place_density
run_hook place

# Hold each input's first cell beside its pin, where the level asks
if {[info exists hold_input_cells] && $hold_input_cells} {
    hold_input_cells
}

# Add the spare cells among the logic they may serve, where the level asks
if {[info exists spare_groups]} {
    insert_spares $spare_cells $spare_groups
}

# Share each tie cell among neighbouring pins, where the level asks for it
if {[info exists tie_sharing]} {
    share_tie_cells [dict get $tie_sharing fanout] [dict get $tie_sharing span]
}

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
if {[info exists tie_sharing]} { fix_tie_cells }
if {[info exists hold_input_cells] && $hold_input_cells} { fix_input_cells }

estimate_parasitics -placement
report_stage place
if {[info exists tie_sharing]} { report_tie_cells $stage_dir/tie_cells.txt }
if {[info exists spare_groups]} { report_spares $stage_dir/spares.txt }
save_stage place
