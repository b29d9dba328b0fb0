# Parasitics of a routed layout by corner

# Run in OpenROAD with DEF, SPEF_PREFIX, KIT_TECH_LEF, KIT_CELL_LEF,
# MACRO_LEFS and KIT_RCX in the environment. Writes PREFIX.slow.spef,
# PREFIX.typ.spef and PREFIX.fast.spef.
set def $::env(DEF)
set prefix $::env(SPEF_PREFIX)
puts "parasitics: extracting $def"
if {![file exists $def]} {
    puts "parasitics: FAIL $def is missing"
    exit 1
}

# Read the layout
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $prefix.raw

# Write each corner
# The rules are nominal only, so the max RC and min RC corners take the
# wire capacitance times 1.12 and 0.88, with the resistance unchanged.
set handle [open $prefix.raw]
set text [read $handle]
close $handle
file delete $prefix.raw
set at [string first "*C_UNIT 1 PF" $text]
if {$at < 0 || [string first "*D_NET" $text] < 0} {
    puts "parasitics: FAIL the written file has no nets or an unknown capacitance unit"
    exit 1
}
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set handle [open $prefix.$corner.spef.tmp w]
    puts -nonewline $handle [string replace $text $at [expr {$at + 11}] "*C_UNIT $scale PF"]
    close $handle
    file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
    puts "parasitics: wrote $prefix.$corner.spef, capacitance times $scale"
}
