# c2c_strip settings

set top c2c_strip
set sdc_files {constraints/c2c_strip.sdc constraints/c2c_strip_drive.sdc}
set view_sdc_files {constraints/c2c_strip.sdc}

# Clock insertion that the timing views state: the mean over the registers
# of the functional ports (flow library, view clock)
set view_clock_port clk
set view_skip_ports {scan_* test_mode rst_n}

# Outline, derived in the floorplan guide
set die_width  1203.84
set die_height 1156.68
set core_margin {11.34 11.34 10.08 10.08}

# Macros
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_grid_cells [list $sram_master]
set macro_halo {10.08 11.34}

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

# Tie cells shared among neighbouring pins (floorplan guide, "Tie cells"):
# at most the kit's fanout limit of 8 pins, within a box of 60 um
set tie_sharing {fanout 8 span 60}

# Input cells at their pins
# Repairs had moved 35 of the inputs' first cells over 30 um from their
# pins, up to 177 um, and the router reached some of them over Metal5 alone
# (one in strip run 39, six in strip run 33). The view then stated those
# inputs' gates on Metal5, so that the top's flow saw no gate under its
# Metal4 channel wires while sign-off did, and the top's antenna rule broke
# (run record "Power 2").
set hold_input_cells 1

# Spare cells
# 24 groups of eight, without a flop, spread over the datapath by cell
# count. They are as many as the utilization target after placement
# allows: 30 groups came to 61.999%, too close to the bound, and with a
# scan flop in each group only 12 fit, whose flops on clk also lengthened
# the clock tree by about 0.1 ns.
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_a21o_1 sg13g2_o21ai_1
    sg13g2_mux2_1 sg13g2_buf_2}
set spare_groups {
    window  8 - {u_window.*}            cells
    store   4 - {u_line_store.*}        cells
    taps    4 - {u_taps.*}              cells
    offsets 4 - {u_offsets.*}           cells
    regs    4 - {u_regs.* u_compare.*}  cells
}

# Scan
set scan_chains 8
set scan_enable scan_en
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_domains {clk}
set scan_avoid_last {}

# Power grid
set grid_strap_width 2.2
set grid_strap_pitch 72.96
set macro_strap_width 2.0
set macro_strap_pitch 19.32

# Clock tree
# Leaves drive eight sinks, the kit's fanout limit. An sg13g2_inv_4 leaf
# meets the builder's 94 ps aim at the slow corner up to about 50 fF,
# eight clock pins take 24 fF, and the 26 fF left allow some 150 um of
# wire. Eight neighbouring registers span 36 to 48 um. The diameter bounds
# a leaf, which the builder fills up to eight sinks: 120 um gave the least
# clock power of 60, 90, 120 and 200 um (floorplan guide, "Clock tree").
set clock_fanout 8
set clock_cluster_size 8
set clock_cluster_diameter 120
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.3
set clock_useful_skew 0.3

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

# Share of each layer that global routing keeps free
set route_layer_adjustment {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Targets held by the floorplan check
# Utilization after placement: at most the specification's 62%. The lower
# bound, 5 points under it, fails an outline about 9% larger than the
# cells need at 62%, or a netlist that lost logic (floorplan guide).
set utilization_min 57.0
set utilization_max 62.0
set macro_orientations {MX R0 MX R0}
set planned_signal_layers Metal1-Metal5
set planned_supply_pin_layers TopMetal1
set pin_sides {
    clk north  tap_* north
    lead_* west  edge_lead west
    trail_* east
    rst_n south  cfg_* south  flag_* south  stat_* south  scan_* south  test_mode south
}

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Port groups of the budget table
set port_groups {
    tap {tap_*}
    lead {lead_* edge_lead}
    trail {trail_*}
    recipe {cfg_*}
    reset {rst_n}
    flags {flag_*}
    status {stat_*}
    scan {scan_in* scan_out*}
}
