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
report_stage global_route_first
run_hook global_route_first

# Route the design repair's buffers before the setup repair reads them
# Left unrouted on the partition, they set the setup repair's full timing
# 0.95 ns below its own steps, and its finishing step then added 975
# buffers (run record "Design repair on the global routes").
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup_margin $global_route_setup_margin -hold_margin $hold_margin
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

# The value of a level's step, or the default where the level has none
proc hook_value {name default} {
    global level
    if {[info procs eco_$name] eq "" && [file exists flow/$level/eco.tcl]} {
        source flow/$level/eco.tcl
    }
    if {[info procs eco_$name] eq ""} { return $default }
    return [eco_$name]
}

# Repair on the extracted wires of each corner, routing each change
# Every round reads the slow corner at max RC and the fast one at min RC,
# as sign-off does, so the routed margins only cover what a round's own
# routing adds.
# A level may also ask for a round until its clocks stand balanced on the
# extracted wires, and make its own changes ahead of a round's repairs.
set round 0
while 1 {
    corner_parasitics
    report_stage routed_$round [list limit_violations [limit_violations]]
    if {[sta::worst_slack -max] >= $routed_setup_margin && [sta::worst_slack -min] >= $routed_hold_margin
        && [limit_violations] == 0 && [hook_value routed_clocks_met 1]} break
    if {$round == $routed_rounds} {
        puts "flow: the routed repair ends after $round rounds short of its margins"
        break
    }
    incr round
    global_route -start_incremental
    run_hook routed_round
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
    }
    puts "flow: [detailed_route_num_drvs] router violations after round $round"
}

check_antennas -report_file $stage_dir/antenna.rpt
report_stage route [list router_violations [detailed_route_num_drvs] unrouted_nets [unrouted_nets] \
    limit_violations [limit_violations] routed_rounds $round hold_buffers [llength [hold_buffers]]]
run_hook route
save_stage route
