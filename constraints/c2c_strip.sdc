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

# Load the outputs as the routed top does
# The heaviest net on each group in any instance of the routed top, with a
# tenth added, as for the drivers.
set_load 0.140 [get_ports flag_*]
set_load 0.030 [get_ports stat_*]
set_load 0.165 [get_ports scan_out*]

# Budget the ports
# Delays count from the mean clock arrival at the registers. In func each
# port group has the frozen budget of the rebudget from routed flat timing
# (constraints guide, "Rebudget from flat timing"): max and min outside the
# strip, in ns. The mins were set to zero once the top's tree was
# balanced against the partitions' port registers (constraints guide,
# "Budgets of the balanced top"). In shift every port gets 20 ns as its
# max and keeps its func min, since the paths are the same at either
# period. The flow, which names no mode, times the func budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set groups {
    tap    input  {tap_*}              3.65 0.00
    lead   input  {lead_* edge_lead}   3.95 0.00
    trail  input  {trail_*}            3.00 0.00
    recipe input  {cfg_*}              4.35 0.00
    reset  input  {rst_n}              3.15 0.00
    flags  output {flag_*}             3.40 0.00
    status output {stat_*}             4.00 0.00
    scan   input  {scan_in*}           4.00 0.00
    scan   output {scan_out*}          3.90 0.00
}
foreach {group direction names budget_max budget_min} $groups {
    if {$mode eq "shift"} {
        set budget_max 20.0
    }
    set ports [get_ports $names]
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $budget_max $ports
        set_input_delay {*}$outside -min $budget_min $ports
    } else {
        set_output_delay {*}$outside -max $budget_max $ports
        set_output_delay {*}$outside -min $budget_min $ports
    }
}
