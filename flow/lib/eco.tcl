# Flow library: an ECO round on the finished layout

# The level's ECO file gives the edit as the proc eco_edit, which returns
# the nets whose pins it changed or moved. Every other wire stays.
source flow/lib/common.tcl
read_db $build/finish/final.odb
read_constraints 1
stage_settings
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX)
report_stage before

source flow/$level/eco.tcl
if {[info procs eco_edit] eq ""} {
    error "eco: flow/$level/eco.tcl defines no eco_edit"
}

# Open an incremental routing session and make the edit
# Cells that stood before the edit are locked while the new ones are
# legalized, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set touched [eco_edit]
detailed_placement
foreach name $locked {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement

# Drop the wires of the touched nets, then route them again
foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 0
puts "eco: [llength $touched] nets touched, [detailed_route_num_drvs] router violations"

# Fill and save, then time the result
filler_placement $fill_cells
global_connect
write_db $stage_dir/final.odb.[pid]
file rename -force $stage_dir/final.odb.[pid] $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX)
report_stage eco [list router_violations [detailed_route_num_drvs] unrouted_nets [unrouted_nets]]
