# Flow library: the level's timing view at one corner

# The session holds one corner and reads the constraints without the port
# drivers: a driving cell on the clock port would count into every arc of
# the view, and the top level adds its own.
source flow/lib/common.tcl
source flow/lib/view_clock.tcl
read_db $build/finish/final.odb
set ::clock_tree_built 1
foreach sdc $view_sdc_files { read_sdc $sdc }
read_spef -corner $::env(CORNER) $build/finish/parasitics.$::env(CORNER).spef

write_timing_model -corner $::env(CORNER) -library_name ${top}_$::env(CORNER) -cell_name $top \
    $stage_dir/block_$::env(CORNER).lib
drop_writer_line $stage_dir/block_$::env(CORNER).lib
if {[info exists view_clock_port]} {
    set_clock_tree_path $stage_dir/block_$::env(CORNER).lib [port_register_insertion $view_clock_port $view_skip_ports]
}
puts "flow: wrote $stage_dir/block_$::env(CORNER).lib"
