# Flow library: floorplan, scan flops and power grid

source flow/lib/common.tcl
source scripts/scan_insert.tcl

# Read the synthesized netlist
read_verilog $build/synth/netlist.v
link_design $top
read_constraints

# Make the outline and the rows
lassign $core_margin bottom top_margin left right
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top_margin}]]

# Lay the tracks on the cells' pin grid
# The kit's own tracks miss the cell pins, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 0 -y_offset 0
stage_settings

# Snap a length to a grid, downwards
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Place ports in a row along one edge, on the tracks of the edge's layer
# start and pitch run along the edge in microns; ports keep the order given.
proc place_edge_pins {ports edge start pitch} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set position $start
    foreach port $ports {
        switch $edge {
            north { set layer $pin_layer_vertical;   set at [list [snap $position 0.48] $die_height] }
            south { set layer $pin_layer_vertical;   set at [list [snap $position 0.48] 0] }
            west  { set layer $pin_layer_horizontal; set at [list 0 [snap $position 0.42]] }
            east  { set layer $pin_layer_horizontal; set at [list $die_width [snap $position 0.42]] }
        }
        place_pin -pin_name $port -layer $layer -location $at -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

# Bits of the ports that match a pattern, in index order
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Macros, pins and blockages of the level
source flow/$level/floorplan.tcl

# Keep rows off the macros and their halos
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Swap the flops for scan flops
# This must come before the power grid: the kit's scan replacement fails
# once the grid is built, and the odb swap follows the same order.
scan_replace_flops $scan_enable

# Place the cells that the level puts by hand, now with their final masters
if {[info procs place_level_cells] ne ""} {
    place_level_cells
}

# Build the power grid, from the level's own script where it has one
if {[file exists flow/$level/pdn.tcl]} {
    source flow/$level/pdn.tcl
} else {
    source flow/lib/pdn.tcl
}
run_hook floorplan

report_design_area
save_stage floorplan
