# Flow library: placement and scan stitching

source flow/lib/common.tcl
source scripts/scan_insert.tcl
open_stage floorplan

# Place for wire length alone, to find where the scan flops lie
global_placement -density $place_density

# Stitch the chains by location
scan_stitch $scan_chains $scan_in_format $scan_out_format $scan_domains $scan_avoid_last 40

# Give every port a buffer of its own
buffer_ports
set_opt_config -keep_port_buffers 1

# Place again for timing, with chains, clock gates and port buffers in
global_placement -timing_driven -density $place_density
run_hook place

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
