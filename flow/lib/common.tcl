# Flow library: session set-up

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set build  build/$level
set stage_dir $build/$stage
file mkdir $stage_dir
puts "flow: $level, stage $stage"

set_thread_count $::env(THREADS)

# Read the kit and the macros at the slow and fast corners, or at the one
# corner that a session for a timing view names
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set key [string toupper $corner]
    read_liberty -corner $corner $::env(KIT_${key}_LIB)
    foreach lib $::env(MACRO_${key}_LIBS) { read_liberty -corner $corner $lib }
}
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Level settings
source flow/$level/setup.tcl

# Read the level's constraints
# Once the clock tree stands, the port budgets follow its mean arrival,
# so every stage from the tree on reads them with the tree built.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    foreach sdc $::sdc_files { read_sdc $sdc }
    port_hold_margins
}

# Tighten the hold of ports by the level's margins, in the flow only
proc port_hold_margins {} {
    if {![info exists ::port_hold_margins]} return
    foreach {clock patterns direction min_delay margin} $::port_hold_margins {
        set ports [get_ports -filter "direction == $direction" $patterns]
        if {![llength $ports]} { error "flow: no $direction port matches $patterns" }
        if {$direction eq "input"} {
            set_input_delay {*}[at_mean_arrival $clock] -min [expr {$min_delay - $margin}] $ports
        } else {
            set_output_delay {*}[at_mean_arrival $clock] -min [expr {$min_delay - $margin}] $ports
        }
    }
}

# Settings that every layout stage shares
proc stage_settings {} {
    source $::env(KIT_RC)
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_extraction_rules_file $::env(KIT_RCX)
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the routed wires at each corner as sign-off does
# The router's own extraction read the strip's worst slack 22 to 63 ps
# away from sign-off's, so OpenROAD's extractor writes the parasitics from
# a DEF of the layout, with the kit's rules and capacitance spread.
proc corner_parasitics {} {
    set def $::stage_dir/parasitics.def
    set prefix $::stage_dir/parasitics
    write_def $def
    set log $::stage_dir/parasitics.log
    if {[catch {exec env DEF=$def SPEF_PREFIX=$prefix openroad -no_splash -exit -threads $::env(THREADS) \
            scripts/corner_parasitics.tcl > $log 2>@1}]} {
        error "flow: extraction failed, see $log"
    }
    foreach corner $::corners {
        read_spef -corner $corner $prefix.$corner.spef
    }

    # Read the constraints again on the extracted wires
    # The port budgets count from the register that the mean clock arrival
    # names, which sign-off picks with its parasitics read. Picked on the
    # earlier wires, it read the top's rec_tready path 64 ps apart.
    read_constraints 1
}

# Count the slew, capacitance and fanout limits that are broken
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Open the database of an earlier stage
proc open_stage {name {tree_built 0}} {
    global build
    read_db $build/$name/$name.odb
    read_constraints $tree_built
    stage_settings
}

# Save a stage as database and as DEF, for tools that read no database
proc save_stage {name} {
    global build
    write_db $build/$name/$name.odb.[pid]
    write_def $build/$name/$name.def
    file rename -force $build/$name/$name.odb.[pid] $build/$name/$name.odb
    puts "flow: saved $build/$name/$name.odb"
}

# Report timing, area and checks of a step into the stage's folder
proc report_stage {label {extra {}}} {
    set base $::stage_dir/$label
    set worst_setup [sta::worst_slack -max]
    set worst_hold [sta::worst_slack -min]
    set lines [list \
        [format "step %s" $label] \
        [format "setup_wns_ns %.3f" [expr {min(0.0, $worst_setup)}]] \
        [format "setup_worst_ns %.3f" $worst_setup] \
        [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]] \
        [format "hold_worst_ns %.3f" $worst_hold] \
        [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]] \
        [format "cell_area_um2 %.0f" [cell_area]] \
        [format "instances %d" [llength [[ord::get_db_block] getInsts]]]]
    foreach {name value} $extra { lappend lines "$name $value" }
    set out [open $base.txt w]
    puts $out [join $lines \n]
    close $out
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $base.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $base.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt
    puts "flow: [join $lines {, }]"
}

# Signal nets with two pins or more that have no routed wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

# Standard-cell area, without macros and filler
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {$area / double($dbu * $dbu)}
}

# Drop the writer's own first comment line from a written view
# The views are committed beside the project's sources, which name no
# tool; views/README.rst names the stage that writes them.
proc drop_writer_line {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set first [string range $text 0 [string first \n $text]]
    if {[regexp {^(#|/\*).*generated-by} $first]} {
        set handle [open $path w]
        puts -nonewline $handle [string range $text [string length $first] end]
        close $handle
    }
}

# Buffers that hold repair has added
proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Move each clock gate to the middle of the registers that it clocks and
# legalize, so that its branch of the tree starts among them
proc place_gates_at_registers {gate_master} {
    set moved 0
    foreach gate [instances_of $gate_master] {
        set sinks {}
        foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$term getInst] ne $gate} { lappend sinks [$term getInst] }
        }
        if {[llength $sinks] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            set box [$sink getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $gate setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        incr moved
    }
    detailed_placement
    puts "flow: $moved clock gates moved to the middle of their registers"
}

# Run a level's own step after a stage, if its ECO file has one
proc run_hook {name} {
    global level
    if {[info procs eco_$name] eq "" && [file exists flow/$level/eco.tcl]} {
        source flow/$level/eco.tcl
    }
    if {[info procs eco_$name] ne ""} {
        puts "flow: running the step eco_$name of $level"
        eco_$name
    }
}
