# Synthesis of one level

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(THREADS)

# Read the slow corner and the layout rules
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(KIT_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
read_lef -tech $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
set_thread_count $threads

# Keep every register of the RTL, stored in its own polarity, so that the
# netlist pairs with the RTL register by register in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

synthesize -effort high -stages $out/stages
write_netlist $out/netlist.v

# Report size and estimated timing
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
