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

# Write the timing view, and the outline and pins once
write_timing_model -library_name c2c_strip_$corner -cell_name c2c_strip $views/block_$corner.lib
puts "views: wrote $views/block_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/block.lef
    puts "views: wrote $views/block.lef"
}
