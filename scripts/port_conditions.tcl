# Drivers and loads of the partition's ports in the routed top

# Run in the layout tool on the top, with TOP_SPEF (slow corner) and OUT in
# the environment. For each port group, the input pin with the slowest edge
# over all instances gives the group's driver and net, and the heaviest net
# on an output pin gives its load.
source flow/lib/common.tcl
read_db build/pienzara_c2c/finish/final.odb
read_constraints 1
stage_settings
read_spef -corner slow $::env(TOP_SPEF)

set groups {
    tap       {tap_*}
    lead      {lead_* edge_lead}
    trail     {trail_*}
    recipe    {cfg_*}
    reset     {rst_n}
    scan_in   {scan_in*}
    scan_en   {scan_en}
    test_mode {test_mode}
    clock     {clk}
    flags     {flag_*}
    status    {stat_*}
    scan_out  {scan_out*}
}

# Read a net's total capacitance at the slow corner
proc net_load {net} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "ports: no capacitance for [get_full_name $net]"
    }
    expr {$high eq "" ? $low : $high}
}

# Find the slowest edge and the heaviest net of each group
set partitions [get_cells -filter "ref_name == c2c_strip" *]
if {[llength $partitions] != 4} {
    puts "ports: FAIL [llength $partitions] instances of c2c_strip, not 4"
    exit 1
}
set out [open $::env(OUT) w]
puts $out [format "%-10s %-6s %-26s %-20s %8s %8s" group dir pin driver net_ff slew_ns]
foreach {group patterns} $groups {
    set worst {}
    foreach inst $partitions {
        foreach pin [get_pins -quiet [get_full_name $inst]/$patterns] {
            set net [get_nets -of_objects $pin]
            set load [expr {[net_load $net] * 1000.0}]
            if {[get_property $pin direction] eq "input"} {
                set slew [get_property $pin slew_max]
                set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
                set cell port
                if {$driver ne ""} {
                    set cell [get_property [get_cells [file dirname [get_full_name $driver]]] ref_name]
                }
                if {$worst eq "" || $slew > [lindex $worst 4]} {
                    set worst [list input [get_full_name $pin] $cell $load $slew]
                }
            } else {
                if {$worst eq "" || $load > [lindex $worst 3]} {
                    set worst [list output [get_full_name $pin] - $load -]
                }
            }
        }
    }
    if {$worst eq ""} {
        puts "ports: FAIL no pin of group $group"
        exit 1
    }
    lassign $worst direction pin cell load slew
    set line [format "%-10s %-6s %-26s %-20s %8.1f %8s" $group $direction $pin $cell $load $slew]
    puts $out $line
    puts "ports: $line"
}
close $out
puts "ports: wrote $::env(OUT)"
