# Flow library: global and detailed routing

source flow/lib/common.tcl
open_stage cts 1

# Route globally
# Metal1 carries the cell pins and Metal2 most of their access, so the
# router is given less of both; the upper layers keep most of theirs.
foreach {layer share} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion

# Repair limits and timing on the global routes, then route again around
# the changes
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage global_route
run_hook global_route

# Protect gates from long wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
puts "flow: [detailed_route_num_drvs] router violations"

# Repair timing on extracted wires, routing each change
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(KIT_RCX)] -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
puts "flow: [detailed_route_num_drvs] router violations after repair"

# Repair limits with their margins on extracted wires, and route the changes
# The routed repair acts only on limits that are broken on the flow's
# extraction, while sign-off's slow corner reads wires about a tenth
# heavier. A buffer left at 268 fF of its 300 fF limit read 302 fF there.
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX)
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
puts "flow: [detailed_route_num_drvs] router violations after the limit repair"

check_antennas -report_file $stage_dir/antenna.rpt
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX)
report_stage route [list router_violations [detailed_route_num_drvs] unrouted_nets [unrouted_nets]]
run_hook route
save_stage route
