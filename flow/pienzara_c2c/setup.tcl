# pienzara_c2c settings

set top pienzara_c2c
set sdc_files {constraints/pienzara_c2c.sdc constraints/pienzara_c2c_drive.sdc}

# Partition outline, from the LEF view that the level reads
set partition_master c2c_strip
set partition_width ""
foreach lef $::env(MACRO_LEFS) {
    set file [open $lef]
    set text [read $file]
    close $file
    if {[regexp {MACRO c2c_strip\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> partition_width partition_height]} break
}
if {$partition_width eq ""} {
    error "setup: no view of c2c_strip among $::env(MACRO_LEFS)"
}

# Outline, derived in the top floorplan guide
# A partition and its channel span a whole number of TopMetal1 strap
# pitches, so that every channel and both side margins hold a strap pair.
set row 3.78
set band_strap_pitch 71.52
set partition_span [expr {ceil(($partition_width + 15.0) / $band_strap_pitch) * $band_strap_pitch}]
set channel_width [expr {round(($partition_span - $partition_width) * 100) / 100.0}]
if {$channel_width > 30.0} {
    error "setup: channels of $channel_width um exceed 30 um; choose another strap pitch"
}
set die_width [expr {4 * $partition_width + 5 * $channel_width}]
set partition_rows [expr {int(round($partition_height / $row))}]
set die_rows [expr {int(round(($die_width / 3.5 - 2 * $row) / $row))}]
set north_rows 13
set south_rows [expr {$die_rows - $partition_rows - $north_rows}]
set die_height [expr {($die_rows + 2) * $row}]
set core_margin [list $row $row 0 0]

# Macros
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_grid_cells [list $sram_master]
set macro_halo [list 0.48 $row]
set sram_pin_keepout 7.56
set sram_gap 149.76
set link_fence_depth 200.34

# Layers
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Cells that no step may choose
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_antennanp}

# Placement
set place_density 0.66

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_domains {clk axi_clk}
set scan_avoid_last {u_sync_core.first_stage* u_sync_axi.first_stage*}

# Power grid
set band_strap_width 2.2
set band_strap_spacing 4.0
set macro_strap_width 2.0
set macro_strap_pitch 19.32
set top_strap_width 10.0
set top_strap_pitch 36.0
set feed_length 20.0

# Clock tree
set clock_fanout 8
set clock_cluster_size 8
set clock_max_skew 0.3
set clock_useful_skew 0.3

# Repair margins
set setup_margin 0.0
set hold_margin 0.05

# Share of each layer that global routing keeps free
set route_layer_adjustment {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
