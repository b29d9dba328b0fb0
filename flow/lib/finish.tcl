# Flow library: fill, final views and sign-off timing of the layout

source flow/lib/common.tcl
source flow/lib/ties.tcl
source flow/lib/spares.tcl
open_stage route 1

# Fill the rows with filler cells alone
# Decap cells break the kit's Metal1 rule M1.b, so none are placed.
filler_placement $fill_cells
check_placement
global_connect

# Save the layout before extraction, which drops the router's patches
write_db $stage_dir/final.odb.[pid]
file rename -force $stage_dir/final.odb.[pid] $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
puts "flow: saved $stage_dir/final.odb"

# Time the layout on each corner's extracted wires
corner_parasitics
report_stage finish [list limit_violations [limit_violations] hold_buffers [llength [hold_buffers]]]
check_antennas -report_file $stage_dir/antenna.rpt
if {[info exists tie_sharing]} { report_tie_cells $stage_dir/tie_cells.txt }
if {[info exists spare_groups]} { report_spares $stage_dir/spares.txt }

# Report the worst slack inside the level for each port group
proc worst_slack_of {direction ports delay} {
    if {![llength $ports]} { return "-" }
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.3f [get_property [lindex $paths 0] slack]
}

set out [open $stage_dir/ports.txt w]
puts $out [format "%-8s %10s %10s %10s %10s" group in_setup in_hold out_setup out_hold]
foreach {group patterns} $port_groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    puts $out [format "%-8s %10s %10s %10s %10s" $group \
        [worst_slack_of from $inputs max] [worst_slack_of from $inputs min] \
        [worst_slack_of to $outputs max] [worst_slack_of to $outputs min]]
}
close $out
puts "flow: wrote $stage_dir/ports.txt"
