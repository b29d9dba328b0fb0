# Parasitics of a finished level

# Run in the layout tool with LEVEL, CORNER, DB, SPEF and THREADS in the
# environment. ESTIMATE=1 takes the wires from the placement of a level that
# is not routed yet, for early flat timing; it needs LIBS and KIT_RC.
set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DB)
set spef $::env(SPEF)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set_thread_count $::env(THREADS)
puts "parasitics: $level at the $corner corner from $database"

# Spread of the wire capacitance around the kit's rules
# The kit's extraction rules are nominal only. Its other rule sets lie
# about 12% on either side, and that spread gives the max RC and min RC
# corners, as in sign-off timing.
set capacitance_scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]

if {![file exists $database]} {
    puts "parasitics: FAIL $database is missing"
    exit 1
}
read_db $database
file mkdir [file dirname $spef]
set raw $spef.[pid]

if {$estimate} {
    # Estimate from the placement
    define_corners $corner
    foreach lib $::env(LIBS) { read_liberty -corner $corner $lib }
    source $::env(KIT_RC)
    estimate_parasitics -placement -spef_file $raw
    puts "parasitics: estimated from the placement"
} else {
    # Extract the routed wires with the kit's rules
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
        puts "parasitics: FAIL $database has no routed net"
        exit 1
    }
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $raw
    puts "parasitics: extracted $routed routed nets"
}

# Scale the capacitance unit to the corner
set handle [open $raw]
set text [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
    file delete $raw
    puts "parasitics: FAIL the written file has no nets or an unknown capacitance unit"
    exit 1
}
set at [string first "*C_UNIT 1 PF" $text]
set text [string replace $text $at [expr {$at + 11}] "*C_UNIT $capacitance_scale PF"]
set handle [open $raw w]
puts -nonewline $handle $text
close $handle
file rename -force $raw $spef
puts "parasitics: wrote $spef with capacitance times $capacitance_scale"
