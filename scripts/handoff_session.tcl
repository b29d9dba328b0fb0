# Read-back of the hand-off views, one part a session

# Run in OpenROAD by scripts/check_handoff.tcl, with PART, HANDOFF and the
# kit's files in the environment. Every result line starts with "session:".
set part $::env(PART)
set handoff $::env(HANDOFF)
set top pienzara_c2c
set partition c2c_strip
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
puts "session: part $part"

# Bit ports as {name direction} pairs, buses split into bits
proc bit_port_lines {source pairs} {
    foreach {name direction} $pairs {
        puts "session: port $source $name [string tolower $direction]"
    }
}

# Kit, SRAM and partition views that a netlist links against
proc read_kit_slow {} {
    read_liberty $::env(KIT_SLOW_LIB)
    read_liberty $::env(SRAM_SLOW_LIB)
    read_liberty $::env(HANDOFF)/c2c_strip/c2c_strip_slow.lib
    read_lef $::env(KIT_TECH_LEF)
    read_lef $::env(KIT_CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_lef $::env(HANDOFF)/c2c_strip/c2c_strip.lef
}

switch $part {
    lef {
        # Outline and pins of the top's abstract
        read_lef $::env(KIT_TECH_LEF)
        read_lef $handoff/$top/$top.lef
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} { puts "session: error no macro $top in the LEF"; exit 1 }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "session: size %.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        set pairs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                puts "session: supply [$mterm getName] [llength [$mterm getMPins]]"
                continue
            }
            lappend pairs [$mterm getName] [$mterm getIoType]
        }
        bit_port_lines lef $pairs
    }
    liberty {
        # Pins of the top's timing view at each corner
        foreach corner {slow typ fast} {
            read_liberty $handoff/$top/${top}_$corner.lib
            set cell [get_lib_cells -quiet ${top}_$corner/$top]
            if {![llength $cell]} { puts "session: error no cell $top in ${top}_$corner"; exit 1 }
            set pairs {}
            foreach pin [get_lib_pins -of_objects $cell] {
                if {[$pin is_bus]} continue
                lappend pairs [get_name $pin] [get_property $pin direction]
            }
            bit_port_lines $corner $pairs
        }
    }
    netlist {
        # Ports of the top's final netlist
        read_kit_slow
        read_verilog $handoff/$top/$top.v
        link_design $top
        set pairs {}
        foreach port [get_ports *] {
            if {[$port is_bus]} continue
            lappend pairs [get_full_name $port] [get_property $port direction]
        }
        bit_port_lines netlist $pairs
    }
    sdc {
        # One written SDC on its level's final netlist
        set level $::env(LEVEL)
        read_kit_slow
        read_verilog $handoff/$level/$level.v
        link_design $level
        puts "session: reading $::env(SDC)"
        read_sdc $::env(SDC)
        puts "session: read"
        with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
        puts "session: checked"

        # Name each endpoint without a clocked check, and the path delay
        # bound that still holds it, if any
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Warning:* $name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports -quiet $name] }
            set paths [expr {[llength $pin] ? [find_timing_paths -to $pin -path_delay max -group_path_count 1] : {}}]
            if {[llength $paths]} {
                puts [format "session: bounded %s slack %.4f" $name [get_property [lindex $paths 0] slack]]
            } else {
                puts "session: unconstrained $name"
            }
        }
    }
    model {
        # The top's slow timing view in a wrapper, with the top's func constraints
        read_liberty $::env(KIT_SLOW_LIB)
        read_liberty $handoff/$top/${top}_slow.lib
        read_lef $::env(KIT_TECH_LEF)
        read_lef $::env(KIT_CELL_LEF)
        read_lef $handoff/$top/$top.lef
        set cell [get_lib_cells ${top}_slow/$top]
        set buses {}
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[$pin is_bus]} continue
            set name [get_name $pin]
            set base [regsub {\[.*$} $name ""]
            if {[regexp {\[([0-9]+)\]$} $name -> index]} {
                dict set buses $base [expr {max($index, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
            } elseif {![dict exists $buses $base]} {
                dict set buses $base -1
            }
            dict set directions $base [get_property $pin direction]
        }
        set wrapper $::env(WORK)/wrapper.v
        set handle [open $wrapper w]
        puts $handle "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
        dict for {base msb} $buses {
            set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
            puts $handle "  [dict get $directions $base] $range$base;"
        }
        set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
        puts $handle "  $top u_$top ([join $connections {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $wrapper
        link_design ${top}_wrapper

        set ::env(SIGNOFF_MODE) func
        set ::clock_tree_built 1
        foreach sdc $::env(SDC) { read_sdc $sdc }

        # The view's setup and hold checks carry the top's derates, but its
        # clock-to-output arcs do not: the writer derates checks only. The
        # constraints' cell-delay derates, which leave checks alone, are
        # therefore kept on the view's instance, as the top's constraints
        # keep them on the partitions' views.

        foreach clock {clk axi_clk} {
            set words [at_mean_arrival $clock]
            puts "session: reference $clock [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]"
        }
        foreach {group patterns} $::env(PORT_GROUPS) {
            set found {}
            foreach {side direction} {from input to output} {
                set ports [get_ports -quiet -filter "direction == $direction" [split $patterns ,]]
                set slack -
                if {[llength $ports]} {
                    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1]
                    if {[llength $paths]} {
                        set path [lindex $paths 0]
                        set slack [format %.4f [get_property $path slack]]
                        puts "session: path $group $side [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
                        report_checks -$side $ports -path_delay max -format full_clock_expanded -fields {slew cap input_pin} -digits 4
                    }
                }
                lappend found $slack
            }
            puts "session: group $group in_setup [lindex $found 0] out_setup [lindex $found 1]"
        }
    }
    default {
        puts "session: error unknown part $part"
        exit 1
    }
}
puts "session: done"
