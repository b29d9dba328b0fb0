# ECO 2: the spliced layout, its views and timing

source flow/lib/common.tcl
source flow/lib/spares.tcl
read_def $stage_dir/final.def
read_constraints 1
stage_settings

# Save the layout and its netlist
write_db $stage_dir/final.odb.[pid]
file rename -force $stage_dir/final.odb.[pid] $stage_dir/final.odb
write_verilog -remove_cells $fill_cells $stage_dir/final.v
puts "flow: saved $stage_dir/final.odb"

# Check the new wires and list the spares
check_antennas -report_file $stage_dir/antenna.rpt
report_spares $stage_dir/spares.txt

# Time the layout on each corner's extracted wires
corner_parasitics
set record [open $stage_dir/router_violations.txt]
set violations [string trim [read $record]]
close $record
set list [open $stage_dir/nets.txt]
set routed [llength [split [string trim [read $list]] \n]]
close $list
report_stage finish [list router_violations $violations unrouted_nets [unrouted_nets] \
    limit_violations [limit_violations] hold_buffers [llength [hold_buffers]] eco_nets_routed $routed]

# Report the paths through the fix
set eco_nets [get_nets eco2_*]
report_checks -through $eco_nets -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $stage_dir/eco_paths.setup.rpt
report_checks -through $eco_nets -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $stage_dir/eco_paths.hold.rpt
foreach path_delay {max min} {
    set paths [find_timing_paths -through $eco_nets -path_delay $path_delay -group_path_count 1]
    if {![llength $paths]} { error "eco: no timed path runs through the new nets" }
    puts [format "eco: worst %s slack through the new nets %.3f ns" $path_delay [get_property [lindex $paths 0] slack]]
}
