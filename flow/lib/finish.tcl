# Flow library: fill, final views and sign-off timing of the layout

source flow/lib/common.tcl
open_stage route 1

# Fill the rows with filler cells alone
# Decap cells break the kit's Metal1 rule M1.b, so none are placed.
filler_placement $fill_cells
check_placement
global_connect

# Save the layout before extraction, which drops the router's patches
write_db $stage_dir/final.odb.[pid]
file rename -force $stage_dir/final.odb.[pid] $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
puts "flow: saved $stage_dir/final.odb"

# Time the layout on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX)
report_stage finish
check_antennas -report_file $stage_dir/antenna.rpt
