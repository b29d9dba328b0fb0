# Parasitics of a finished level

# Run in the layout tool with LEVEL, CORNER, DB, SPEF, KIT_RCX and THREADS
# in the environment.
set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DB)
set spef $::env(SPEF)
set_thread_count $::env(THREADS)
puts "parasitics: $level at the $corner corner from $database"

# Spread of the wire capacitance around the kit's rules
# The kit's extraction rules are nominal only, so the max RC and min RC
# corners take their capacitance times 1.12 and 0.88, the spread that
# sign-off timing gives them.
set capacitance_scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]

if {![file exists $database]} {
    puts "parasitics: FAIL $database is missing"
    exit 1
}
read_db $database
file mkdir [file dirname $spef]
set raw $spef.[pid]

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
