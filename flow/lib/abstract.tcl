# Flow library: the level's LEF abstract

source flow/lib/common.tcl
read_db $build/finish/final.odb

# Block every layer that the level uses over its area, pins aside
write_abstract_lef -bloat_occupied_layers $stage_dir/block.lef
drop_writer_line $stage_dir/block.lef
puts "flow: wrote $stage_dir/block.lef"
