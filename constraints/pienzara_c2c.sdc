# pienzara_c2c constraints

# Select the mode
# Sign-off names func or shift. The flow reads this file with neither and
# times the func clocks with scan_en and test_mode left free, so that
# shift paths between scan flops get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
# 6.66665 ns makes the 13.3333 ns of axi_clk exactly two periods; with
# 6.6667 the timer finds no common period and times the crossings
# against edges a fraction of a picosecond apart.
if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 6.66665
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock
# axi_clk is divided from clk outside the block, so every rising edge of
# axi_clk comes with a rising edge of clk. Its edge reaches the ports 0 to
# 0.3 ns after the clk edge; the early and late source latency carry both
# ends of that range, so paths between the domains are timed at both. In
# shift both ports carry the same 25 MHz clock.
if {$mode eq "shift"} {
    set axi_period 40.0
} else {
    set axi_period 13.3333
}
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.3 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.2 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

if {$tree_built} {
    set_propagated_clock [get_clocks {clk axi_clk}]
}

# Edge limit
# One limit on every signal edge, in the flow, at sign-off and in the
# hand-off constraints (specification, "Sizes and margins"): the kit's
# delay tables are characterized in fine steps up to 1.263 ns of input
# edge and then in one step to 2.5 ns, so the limit keeps every lookup
# within the fine steps.
set_max_transition 1.2 [current_design]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the test inputs in the sign-off modes
# In func the scan muxes pass functional data, the clock gates follow
# their enables and the resets come through the synchronizers; in shift
# every flop takes its scan input, every clock gate is on and the reset
# pins bypass the synchronizers.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Load the outputs
# The wire to the neighbor's first input, at 0.18 fF/um, and that input
# (specification, "Port conditions at the chip").
set_load 0.045 [get_ports {rec_tdata* rec_tvalid rec_tlast}]
set_load 0.080 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_load 0.095 [get_ports scan_out*]

# Budget the ports
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Taps
set tap_inputs [get_ports {tap_data* tap_valid tap_sol tap_sof}]
set_input_delay {*}$core_outside -max 2.7 $tap_inputs
set_input_delay {*}$core_outside -min 0.0 $tap_inputs

# Record stream
set_input_delay {*}$core_outside -max 2.7 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_tready]
set record_outputs [get_ports {rec_tdata* rec_tvalid rec_tlast}]
set_output_delay {*}$core_outside -max 2.7 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 7.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan
# The chains carry data in shift only, where the budget is a fifth of the
# shift period. In func the ports keep a budget of 1 ns, since a chain of a
# partition runs up to 4.5 mm between its pins and the west half of the
# south edge. The flow holds them to 2 ns, so that the chain wires of
# strip 3 also stay within the partition's own scan budgets in flat timing
# (top runs 6, 7 and 11).
if {$mode eq "shift"} {
    set scan_budget 8.0
} elseif {$mode eq "flow"} {
    set scan_budget 2.0
} else {
    set scan_budget 1.0
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Bound the asynchronous resets
# rst_n and axi_rst_n have no clock. Each reaches the first stage of its
# synchronizer, bounded by one period of its own clock from the pin,
# whatever the clock's latency, and has no hold check. In test mode each
# also drives the reset pins of its whole domain, which the flow and the
# shift mode bound by the shift period.
if {$mode eq "func"} {
    set core_reset_bound $clk_period
    set axi_reset_bound $axi_period
} else {
    set core_reset_bound 40.0
    set axi_reset_bound 40.0
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] $axi_reset_bound
set_false_path -hold -from [get_ports axi_rst_n]
