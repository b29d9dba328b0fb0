# Early views of the partition

# Read the partition's layout and the timing of one corner
# One corner a session, since a view written with several loaded takes
# the slow clock-to-output at every corner.
set corner $::env(CORNER)
set stage $::env(PARTITION_STAGE)
set views $::env(VIEWS)
file mkdir $views
puts "views: c2c_strip from its $stage stage, $corner corner"

switch $corner {
    slow { set kit_lib $::env(KIT_SLOW_LIB); set macro_libs $::env(MACRO_SLOW_LIBS) }
    fast { set kit_lib $::env(KIT_FAST_LIB); set macro_libs $::env(MACRO_FAST_LIBS) }
    typ  { set kit_lib $::env(KIT_TYP_LIB);  set macro_libs $::env(MACRO_TYP_LIBS) }
    default { error "views: unknown corner $corner" }
}
read_liberty $kit_lib
foreach lib $macro_libs { read_liberty $lib }
read_db build/c2c_strip/$stage/$stage.odb

# Read the partition's constraints without the port drivers
# The top's own cells drive these ports, so a driving cell here would be
# counted twice in every arc of the view.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc constraints/c2c_strip.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(KIT_RC)
estimate_parasitics -placement

# Gate area of each input pin of the kit's cells, from its LEF
proc kit_gate_areas {} {
    set areas {}
    set cell ""
    set pin ""
    set file [open $::env(KIT_CELL_LEF)]
    foreach line [split [read $file] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> cell]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            dict set areas $cell/$pin [expr {[dict exists $areas $cell/$pin] ? [dict get $areas $cell/$pin] + $area : $area}]
        }
    }
    close $file
    return $areas
}

# Give each input pin of the view the gate area behind it
# An abstract of an unrouted stage has no antenna figures, so the top's
# antenna repair would take the partition's inputs for no gates at all and
# leave long wires into them, which sign-off, reading the finished view,
# fails. Inside wires are not counted; the finished view adds them.
proc add_gate_areas {lef} {
    set areas [kit_gate_areas]
    set gates {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set total 0.0
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $areas $key]} { set total [expr {$total + [dict get $areas $key]}] }
        }
        if {$total > 0} { dict set gates [$bterm getName] $total }
    }
    set file [open $lef]
    set text [read $file]
    close $file
    set out {}
    set pin ""
    set added 0
    foreach line [split $text \n] {
        lappend out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*PORT} $line]} { set pin "" }
        if {$pin ne "" && [regexp {^\s*USE SIGNAL} $line] && [dict exists $gates $pin]} {
            lappend out "    ANTENNAMODEL OXIDE1 ;"
            lappend out [format "    ANTENNAGATEAREA %.4f ;" [dict get $gates $pin]]
            incr added
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $out \n]
    close $file
    puts "views: gate areas on $added of [dict size $gates] input pins"
    if {$added != [dict size $gates]} { error "views: [dict size $gates] input pins have gates, $added took their area" }
}

# Write the timing view, and the outline and pins once
write_timing_model -library_name c2c_strip_$corner -cell_name c2c_strip $views/block_$corner.lib
source flow/lib/view_clock.tcl
set_clock_tree_path $views/block_$corner.lib [port_register_insertion clk {scan_* test_mode rst_n}]
puts "views: wrote $views/block_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/block.lef
    add_gate_areas $views/block.lef
    puts "views: wrote $views/block.lef"
}
