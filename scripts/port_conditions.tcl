# Drivers, loads and edges at the partition's pins in the routed top

# Run in the layout tool on the finished top, with TOP_DB, TOP_SPEF (slow corner,
# as sign-off extracts it) and OUT in the environment. Writes one line for
# each connected pin of each instance of the partition: the instance, pin,
# port group, direction, the cell and pin that drive the net (inputs), the
# load outside the partition's own pin and that pin's own capacitance in
# fF, and the edge at the pin in ns (inputs). scripts/port_conditions.py compares them with the
# partition's constraints.
source flow/lib/common.tcl
read_db $::env(TOP_DB)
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

proc fail {message} {
    puts "ports: FAIL $message"
    exit 1
}

proc pin_group {name} {
    set base [regsub {\[.*$} $name ""]
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { return $group }
        }
    }
    return ""
}

set partitions [get_cells -filter "ref_name == c2c_strip" *]
if {[llength $partitions] != 4} { fail "[llength $partitions] instances of c2c_strip, not 4" }

set out [open $::env(OUT).tmp w]
puts $out [join {instance pin group direction driver_cell driver_pin load_ff own_ff slew_ns} \t]
set count 0
foreach inst $partitions {
    foreach pin [get_pins [get_full_name $inst]/*] {
        set name [get_property $pin name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set group [pin_group $name]
        if {$group eq ""} {
            # Supply pins carry no group; any other pin must have one
            if {[string match VDD* $name] || [string match VSS* $name]} continue
            fail "pin [get_full_name $pin] is in no port group"
        }
        set own [get_property [get_lib_pins c2c_strip/$name] capacitance]
        set total [get_property $net capacitance]
        if {![string is double -strict $own] || ![string is double -strict $total]} {
            fail "no capacitance at [get_full_name $pin]"
        }
        set load [expr {($total - $own) * 1000.0}]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] == 1} {
                set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
                set driver_pin [get_property $drivers lib_pin_name]
            } elseif {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]]} {
                set driver_cell port
                set driver_pin [get_full_name [get_ports -of_objects $net]]
            } else {
                fail "[llength $drivers] drivers on the net of [get_full_name $pin]"
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} { fail "no edge at [get_full_name $pin]" }
            set slew [format %.4f $slew]
        } else {
            set driver_cell -
            set driver_pin -
            set slew -
        }
        puts $out [join [list [get_full_name $inst] $name $group $direction $driver_cell $driver_pin \
            [format %.1f $load] [format %.1f [expr {$own * 1000.0}]] $slew] \t]
        incr count
    }
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
puts "ports: $count pins of [llength $partitions] instances written to $::env(OUT)"
