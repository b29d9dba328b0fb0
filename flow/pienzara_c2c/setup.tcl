# pienzara_c2c settings

set top pienzara_c2c
set sdc_files {constraints/pienzara_c2c.sdc constraints/pienzara_c2c_drive.sdc}
set view_sdc_files {constraints/pienzara_c2c.sdc}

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
# The channel closest to 29 um that allows this is taken, and of those the
# pitch on the 0.48 um track grid nearest 72 um. Narrower channels left
# the global routes over their reserve at the channel heads.
set row 3.78
set channel_target 29.0
set channel_width ""
foreach pitches {15 16 17 18 19 20} {
    set tracks [expr {round(($partition_width + $channel_target) / (0.48 * $pitches))}]
    set width [expr {round((0.48 * $pitches * $tracks - $partition_width) * 100) / 100.0}]
    if {$width < 15.0 || $width > 30.0} continue
    set pitch [expr {round(48 * $tracks) / 100.0}]
    set cost [expr {abs($width - $channel_target) + abs($pitch - 72.0) / 100.0}]
    if {$channel_width eq "" || $cost < $best_cost} {
        set channel_width $width
        set band_strap_pitch $pitch
        set best_cost $cost
    }
}
if {$channel_width eq ""} {
    error "setup: no channel of 15 to 30 um fits a strap pitch for a partition $partition_width um wide"
}
set partition_span [expr {round(($partition_width + $channel_width) * 100) / 100.0}]
set die_width [expr {round((4 * $partition_width + 5 * $channel_width) * 100) / 100.0}]
set partition_rows [expr {int(round($partition_height / $row))}]
set die_rows [expr {int(round(($die_width / 3.5 - 2 * $row) / $row))}]
set north_rows 13
set south_rows [expr {$die_rows - $partition_rows - $north_rows}]
set die_height [expr {round(($die_rows + 2) * $row * 100) / 100.0}]

# The rows stop two sites short of the west and east edges, since the
# kit's cell layouts reach 0.24 um past their outlines.
set core_margin [list $row $row 0.96 0.96]

# Macros
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_grid_cells [list $sram_master]
set macro_halo [list 0.48 $row]
set sram_pin_keepout 7.56
set sram_side_gap 4.32
set sram_gap 149.76
set link_fence_depth 200.34
set capture_rows 3
set control_reach 600.0
set control_rows 2

# Layers
# Clock wires keep to Metal4 and Metal5, and the tree is estimated on
# Metal4. Branches between the bands cross 1.2 mm through a channel, and
# on the default layers their routed delay put the tap input registers
# 0.53 ns after the mean clock at sign-off's slow corner, where the
# estimate had balanced them.
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5
set clock_wire_layer Metal4
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Cells that no step may choose
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_antennanp}

# Placement
set place_density 0.66

# Spare cells
# About 2% of the synthesized cells (13,386 in sign-off's count) in 30
# groups of nine, ten among the AXI4-Lite registers at the west end of the
# south band, ten among the record builder and queue east of them, and
# ten in the north band among tap staging and the overlap re-timing. The
# flop is a scan flop, so that a fix that takes it can stitch it into a
# chain in metal. The AXI groups are spread over the area's length, since
# the interface logic at its west end, by the ports, is too sparse to draw
# a group by cell count.
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_a21o_1 sg13g2_o21ai_1
    sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1}
set spare_groups {
    axi    10 axi_clk {u_axi_regs.*}                            span
    record 10 clk     {u_record_builder.* u_record_queue.*}     cells
    north  10 clk     {u_tap_stage.* u_overlap*}                cells
}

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
# A bound of 0.3 ns on skew let the builder take the branch to the south
# band's middle round the die's west end: 14 to 17 levels and 1.85 to
# 2.13 ns from the port on placement wires, which the partitions' pins then
# had to follow to 1.27 to 1.35 ns. At 0.1 ns, with the gates among their
# registers and leaves within 120 um, the tree took 11 levels and 1.32 to
# 1.42 ns, as release 1.5's (run record "Power 2").
set clock_fanout 8
set clock_cluster_size 8
set clock_cluster_diameter 120
set clock_max_skew 0.1
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# No useful skew
# The top's registers of clk already sit up to 0.5 ns after the
# partitions' mean arrival, which the partitions' min budgets at their
# outputs and the top's input holds can ill afford, and the top's setup
# has over 0.4 ns to spare. The builder spent none of 0.3 ns here either
# (top runs 9 and 10 came out alike).
set clock_useful_skew 0.0
set clock_balance_cell sg13g2_buf_4
set clock_root_cell sg13g2_buf_16
set partition_clock_cell sg13g2_buf_16

# Longest run of the partitions' clock branch between two repeaters
# Repeaters 1,000 um apart brought the outer partitions' pins to 0.55 and
# 0.59 ns on placement estimates at the slow corner, where 650 um apart
# took 0.98 to 1.04 ns behind one root that drove every branch.
set partition_repeater_step 1100.0

# Lag of axi_clk's mean arrival behind clk's, at the tree and again after
# the first global routes
# The mean counts axi_clk's source latency at the middle of its 0 to
# 0.3 ns range. At a lag of 0 the 512 recipe copies took 1,038 hold
# buffers, two a bit (top run 19), and at 0.15 ns, where axi_clk's
# earliest edge meets clk's mean, the registers of clk that trail the mean
# still took 527 chains (release 1.4) and 2,548 buffers on a tree of
# inverters. A lag of the whole range puts axi_clk's earliest edge behind
# most registers of clk. The paths the other way, from clk to axi_clk, end
# at the few status and read-data registers, which keep over 0.4 ns of
# setup.
set axi_clock_lag 0.3
set clock_balance_tolerance 0.05

# Latest arrival of clk at the partitions' pins, slow corner
# The partitions' port registers are balanced against the top's registers
# only as far as this allows: with the row window held in place the
# partition brings its port registers 0.06 ns sooner than release 1.5's,
# and full balance put an inner partition's pin at 0.88 ns.
set partition_clock_pin_limit 0.87

# Part of that limit kept for the routes that follow the last balance: on
# top run 40 the flow's estimate held u_strip1/clk at the limit, which
# flat timing then read at 0.883 ns
set partition_clock_pin_margin 0.03

# Repair margins before routing
# Estimates before detailed routing read nominal wires at both corners, so
# they keep in hand what the slow corner's max-RC wires take from the
# wire-bound paths (up to 0.45 ns) and what the fast corner's min-RC wires
# take from hold (0.07 ns), with slew and load alike (run record "Flow
# timing correlated with sign-off").
set setup_margin 0.4
set global_route_setup_margin 0.4
set hold_margin 0.1
set slew_margin 15
set cap_margin 15

# Routed repair margins
# The routed rounds read each corner's extracted wires as sign-off does,
# so they keep in hand only what a round's own new wires may take.
set routed_setup_margin 0.02
set routed_hold_margin 0.02
set routed_slew_margin 5
set routed_cap_margin 5
set routed_rounds 3

# Hold margins of ports: clock, ports, direction, the SDC's min delay, margin
# Sign-off gives the AXI outputs no credit for the 0.3 ns source latency
# range of axi_clk, which the flow's timer takes off as reconvergence
# pessimism, so the flow holds them to the whole range.
set port_hold_margins {
    axi_clk s_axi_*                 output 0.0 0.3
}

# Buffers at the partitions' pins: pins, direction, cell
# Each partition pin gets a buffer of its own beside it, on a short net
# that no repair may change, so that the top keeps the drivers and loads
# that the partition's constraints state (specification, "Partition port
# conditions"). An input's buffer is at least as strong as the stated
# driver; an output's buffer takes the top's wire off the partition's pin.
# Inputs held by tie cells are left as they are.
set partition_pin_buffers {
    {tap_* lead_* edge_lead trail_* cfg_* rst_n scan_in* scan_en} input  sg13g2_buf_2
    {test_mode}                                                   input  sg13g2_buf_4
    {flag_* stat_* scan_out*}                                     output sg13g2_buf_2
}

# Share of each layer that global routing keeps free
# The bands are far less full than the partition, so Metal2 and Metal3
# keep less in reserve for pin access.
set route_layer_adjustment {Metal1 0.8 Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# Port groups reported at the finish
set port_groups {
    tap   {tap_*}
    rec   {rec_*}
    axi   {s_axi_*}
    reset {rst_n axi_rst_n}
    scan  {scan_in* scan_out*}
}

# Targets held by the floorplan check
set partition_instances {u_strip0 u_strip1 u_strip2 u_strip3}
set partition_orientations {R0 MY R0 MY}
set channel_limit 30.0
set sram_orientation MX
set planned_signal_layers Metal1-Metal5
set planned_supply_pin_layers TopMetal2
set planned_grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set pin_sides {
    clk north  rst_n north  tap_* north
    rec_* south  scan_* south  test_mode south
    axi_* west  s_axi_* west
}

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
