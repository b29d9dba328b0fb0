# Flow library: the level's constraints of one mode, resolved

# The session reads the finished netlist, its slow wires and the level's
# constraints with the tree built, so that each port budget is written
# against the register that the mean clock arrival names.
source flow/lib/common.tcl
set mode $::env(SIGNOFF_MODE)

# Read the netlist and its wires
read_verilog $build/finish/final.v
link_design $top
read_spef -corner slow $build/finish/parasitics.slow.spef

# Read the constraints of the mode
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }

# Write them with every figure resolved
set sdc $stage_dir/$mode.sdc
write_sdc -digits 6 $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M} $text]} { error "constraints: $sdc still sources a file" }
puts "flow: wrote $sdc"
