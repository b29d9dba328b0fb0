# c2c_strip constraints

# Select the mode
# Sign-off names func or shift. The flow reads this file with neither and
# then times the func clock with scan_en and test_mode left free, so that
# shift paths between scan flops get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 6.6667
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {$tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the test inputs in the sign-off modes
# In func the scan muxes pass functional data and the clock gates follow
# their enables; in shift every flop takes its scan input and every clock
# gate is forced on.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Load the outputs with a top-level register input and its wire
set_load 0.01 [all_outputs]

# Budget the ports
# Each side of a partition port gets half the period, counted from the
# mean clock arrival at the registers. The figures are the first budget
# and follow the table in the constraints guide.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$period / 2.0}]
set data_inputs [get_ports {tap_* lead_* edge_lead trail_* cfg_* rst_n}]
set data_outputs [get_ports {flag_* stat_*}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Budget the scan ports
# Scan ports carry data in shift only. The flow times them at the func
# period, which is tighter than the shift budget.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
