# Flow library: the level's timing view at one corner

# The session holds one corner and reads the constraints without the port
# drivers: a driving cell on the clock port would count into every arc of
# the view, and the top level adds its own.
source flow/lib/common.tcl
read_db $build/finish/final.odb
set ::clock_tree_built 1
foreach sdc $view_sdc_files { read_sdc $sdc }
read_spef -corner $::env(CORNER) $build/finish/parasitics.$::env(CORNER).spef

write_timing_model -corner $::env(CORNER) -library_name ${top}_$::env(CORNER) -cell_name $top \
    $stage_dir/block_$::env(CORNER).lib
drop_writer_line $stage_dir/block_$::env(CORNER).lib
puts "flow: wrote $stage_dir/block_$::env(CORNER).lib"
