# Flat timing across the top and its partitions

# Run in the layout tool, one mode and one corner a session, with these in
# the environment: MODE, CORNER, LIBS (Liberty of the corner, kit and
# SRAMs, never a partition's view), TOP and PARTITION (module names),
# TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, SDC (the top's
# files), PENDING, OUT and THREADS.
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set run $mode-$corner
file mkdir $out
file delete -force $out/summary.txt $out/ports.tsv $out/top_ports.txt $out/top_ports.rpt
set_thread_count $::env(THREADS)
puts "flat: $run, reports in $out"

# Port groups of the partition
# Clock, scan enable and test mode are static or the clock, and have no
# budget.
set port_groups {
    tap   {tap_*}
    lead  {lead_* edge_lead}
    trail {trail_*}
    cfg   {cfg_*}
    rst_n {rst_n}
    flag  {flag_*}
    stat  {stat_*}
    scan  {scan_in* scan_out*}
}

proc port_group {name} {
    set base [regsub {\[.*$} $name ""]
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { return $group }
        }
    }
    return ""
}

# Stop the run on an input or step that fails
proc stop {message} {
    global out run
    set handle [open $out/summary.txt w]
    puts $handle "run $run"
    puts $handle "verdict FAIL"
    puts $handle "reason $message"
    close $handle
    puts "flat: FAIL $run: $message"
    exit 1
}

# Read the keys of the pending list
proc read_pending {path} {
    set keys {}
    if {![file exists $path]} { return $keys }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        if {[string first : $key] < 0} { lappend keys $key }
    }
    close $handle
    return $keys
}

proc is_pending {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} { return 1 }
    }
    return 0
}

# Arrival window of a pin on the rise and fall of clk
# Returns {early late} over both data edges, or {} where nothing arrives.
proc arrival_window {pin} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\(clk \^\)} $line]} continue
        foreach {- low high} [regexp -all -inline {(-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line] {
            lappend early $low
            lappend late $high
        }
    }
    if {![llength $early]} { return {} }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Slack of a pin, or {} where no check constrains it
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return {} }
    return $slack
}

proc format_time {value {digits 4}} {
    if {$value eq ""} { return - }
    format %.${digits}f $value
}

# Check the inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
    if {![file exists $::env($name)]} { stop "$::env($name) is missing" }
}
foreach file [concat $::env(LIBS) $::env(SDC)] {
    if {![file exists $file]} { stop "$file is missing" }
}
set pending [read_pending $::env(PENDING)]

# Read the libraries of the corner
define_corners $corner
foreach lib $::env(LIBS) { read_liberty -corner $corner $lib }

# Link the top with the partition's netlist in each instance
puts "flat: linking $::env(TOP) over $::env(PARTITION_NETLIST)"
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier $::env(TOP)]} { stop "the netlists did not link" }
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(PARTITION)} {
        lappend instances [get_full_name $cell]
    }
}
set instances [lsort $instances]
if {![llength $instances]} { stop "the top has no instance of $::env(PARTITION)" }
foreach instance $instances {
    if {![get_property [get_cells $instance] is_hierarchical]} {
        stop "$instance is a leaf cell, so the partition's netlist was not linked into it"
    }
}
puts "flat: instances [join $instances {, }]"

# Read the parasitics of both levels
read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# Read the top's constraints with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set period [get_property [get_clocks clk] period]
puts "flat: constraints read for $mode, clk period $period ns"

# Find loaded nets without parasitics
# Tie cells and unused input bits have no wire of their own.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set unannotated 0
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pins [get_pins -quiet $name]
    set ports [get_ports -quiet $name]
    if {[llength $pins]} {
        if {[string match sg13g2_tie* [get_property [get_property [lindex $pins 0] instance] ref_name]]} continue
        set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength $ports]} {
        set net [get_nets -quiet -of_objects $ports]
    } else {
        continue
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    incr unannotated
}
close $handle
puts "flat: $unannotated loaded nets without parasitics"

# Report the worst paths
puts "flat: timing"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance} -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set setup_worst [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_worst [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Average the clock's arrival at the registers of each instance
# The mean at an instance's registers is the point from which its port
# budgets count, as in the partition's own constraints. The means at the
# top's own registers and at all registers show where the top's port
# budgets count from, here and in the top's own sign-off.
set sums [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set window [arrival_window $pin]
    if {![llength $window]} continue
    set owner top
    set name [get_full_name $pin]
    foreach instance $instances {
        if {[string match $instance/* $name]} { set owner $instance }
    }
    set arrival [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
    foreach key [list $owner all] {
        dict incr sums $key,count
        dict set sums $key,sum [expr {([dict exists $sums $key,sum] ? [dict get $sums $key,sum] : 0.0) + $arrival}]
    }
}
foreach key [concat top all $instances] {
    if {![dict exists $sums $key,count]} { stop "no clocked register in $key" }
    set clock_mean($key) [expr {[dict get $sums $key,sum] / [dict get $sums $key,count]}]
}
puts [format "flat: mean clk arrival %.3f ns at all registers, %.3f at the top's own" $clock_mean(all) $clock_mean(top)]

# Average the clock's arrival at each instance's port registers
# These are the registers inside the instance that its functional data
# ports reach or are reached from; the top's tree is balanced so that its
# own registers arrive with them.
foreach instance $instances {
    set registers {}
    foreach pin [get_pins $instance/*] {
        set group [port_group [get_property $pin name]]
        if {$group eq "" || $group in {rst_n scan}} continue
        if {[get_property $pin direction] eq "input"} {
            set found [get_fanout -from $pin -endpoints_only -flat]
        } else {
            set found [get_fanin -to $pin -startpoints_only -flat]
        }
        foreach other $found {
            if {[get_property $other is_port] || ![string match $instance/* [get_full_name $other]]} continue
            set cell [get_cells -of_objects $other]
            if {![get_property $cell is_sequential]} continue
            dict set registers [get_full_name $cell] $cell
        }
    }
    set total 0.0
    set count 0
    dict for {name cell} $registers {
        set window [arrival_window [get_pins -of_objects $cell -filter "is_clock"]]
        if {![llength $window]} continue
        set total [expr {$total + ([lindex $window 0] + [lindex $window 1]) / 2.0}]
        incr count
    }
    if {$count == 0} { stop "no port register of $instance has a clk arrival" }
    set port_mean($instance) [expr {$total / $count}]
    puts [format "flat: %s port registers %d, mean clk arrival %.3f ns; the top's own registers %+.3f ns from it" \
        $instance $count $port_mean($instance) [expr {$clock_mean(top) - $port_mean($instance)}]]
}

# Time each instance's ports
set ports_file [open $out/ports.tsv.[pid] w]
puts $ports_file "# clock instance mean_register_arrival clock_pin_arrival registers"
puts $ports_file "# pin instance group pin direction arrival_early arrival_late slack_setup slack_hold"
set instance_lines {}
foreach instance $instances {
    puts "flat: ports of $instance"
    set mean $clock_mean($instance)
    set clock_pin [arrival_window [get_pins $instance/clk]]
    puts $ports_file [format "clock\t%s\t%.4f\t%s\t%d" $instance $mean [format_time [lindex $clock_pin 1]] [dict get $sums $instance,count]]

    # Measure each data port
    set worst_setup {}
    set worst_hold {}
    set failing 0
    foreach pin [get_pins $instance/*] {
        set name [get_property $pin name]
        set group [port_group $name]
        if {$group eq ""} continue
        set window [arrival_window $pin]
        set setup [pin_slack $pin max]
        set hold [pin_slack $pin min]
        puts $ports_file [join [list pin $instance $group $name [get_property $pin direction] \
            [format_time [lindex $window 0]] [format_time [lindex $window 1]] \
            [format_time $setup] [format_time $hold]] \t]
        if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
        if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
        if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} { incr failing }
    }
    lappend instance_lines [format "%s setup %s hold %s failing_ports %d clock_mean %.3f" \
        $instance [format_time $worst_setup 3] [format_time $worst_hold 3] $failing $mean]

    # Report the worst paths across its ports
    report_checks -through [get_pins $instance/*] -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $out/$instance.setup.rpt
    report_checks -through [get_pins $instance/*] -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $out/$instance.hold.rpt
}
close $ports_file
file rename -force $out/ports.tsv.[pid] $out/ports.tsv

# Report the worst setup slack of each port group of the top
# The reference lines give the clock's arrival at the register that the
# port budgets count from, so that a timing view of the top, which holds
# no register, can be compared on the same paths.
# Each path line also gives the path's clock reconvergence credit: the
# reference register shares the top's tree with the path's own register,
# which a capturing register outside the block would not.
proc worst_path_slack {handle report group side ports} {
    if {![llength $ports]} { return - }
    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1]
    if {![llength $paths]} { return - }
    set path [lindex $paths 0]
    set crpr [expr {[$path check_crpr] * 1e9}]
    puts $handle [format "path %s %s %s %s crpr %.4f" $group $side [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $crpr]
    puts $report "Port group $group, worst setup path $side its ports"
    with_output_to_variable text { report_checks -$side $ports -path_delay max -format full_clock_expanded -digits 4 }
    puts $report $text
    format %.4f [get_property $path slack]
}

set top_groups {
    tap   {tap_*}
    rec   {rec_*}
    axi   {s_axi_*}
    reset {rst_n axi_rst_n}
    scan  {scan_in* scan_out*}
}
set handle [open $out/top_ports.txt.[pid] w]
set report [open $out/top_ports.rpt w]
foreach clock {clk axi_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} { stop "no reference register for $clock" }
    with_output_to_variable text { report_arrival -digits 5 $reference }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        stop "no arrival of $clock at [get_full_name $reference]"
    }
    puts $handle [format "reference %s %s %.4f %.4f" $clock [get_full_name $reference] $early $late]
}
foreach {group patterns} $top_groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set in_setup [worst_path_slack $handle $report $group from $inputs]
    set out_setup [worst_path_slack $handle $report $group to $outputs]
    puts $handle [format "group %s %s in_setup %s out_setup %s" $group [join $patterns ,] $in_setup $out_setup]
}
close $handle
close $report
file rename -force $out/top_ports.txt.[pid] $out/top_ports.txt

# Judge the run against the pending list
set failures {}
set opened {}
foreach {side worst} [list setup $setup_worst hold $hold_worst] {
    if {$worst >= 0} continue
    set key flat-$run-$side
    if {[is_pending $key]} { lappend opened $key } else { lappend failures $key }
}
if {$unannotated > 0} {
    set key flat-$run-parasitics
    if {[is_pending $key]} { lappend opened $key } else { lappend failures $key }
}
set verdict [expr {[llength $failures] ? "FAIL" : ([llength $opened] ? "OPEN" : "PASS")}]

# Write the summary
set handle [open $out/summary.txt w]
puts $handle "run $run"
puts $handle "period_ns $period"
puts $handle [format "setup_wns_ns %.3f" [expr {min(0.0, $setup_worst)}]]
puts $handle [format "setup_worst_ns %.3f" $setup_worst]
puts $handle [format "setup_tns_ns %.3f" $setup_tns]
puts $handle [format "hold_worst_ns %.3f" $hold_worst]
puts $handle [format "hold_tns_ns %.3f" $hold_tns]
puts $handle "unannotated_nets $unannotated"
puts $handle [format "clock_mean_all_ns %.3f" $clock_mean(all)]
puts $handle [format "clock_mean_top_ns %.3f" $clock_mean(top)]
foreach line $instance_lines { puts $handle "instance $line" }
foreach instance $instances {
    puts $handle [format "port_registers_mean_ns %s %.3f top_offset_ns %.3f" $instance $port_mean($instance) \
        [expr {$clock_mean(top) - $port_mean($instance)}]]
}
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
    puts $handle "input $::env($name)"
}
foreach sdc $::env(SDC) { puts $handle "constraints $sdc" }
foreach key $opened { puts $handle "pending $key" }
foreach key $failures { puts $handle "failing $key" }
puts $handle "verdict $verdict"
close $handle

set line [format "flat: %s %s WNS %.3f TNS %.3f worst hold %.3f" $verdict $run \
    [expr {min(0.0, $setup_worst)}] $setup_tns $hold_worst]
foreach instance_line $instance_lines {
    append line " | [join [lrange $instance_line 0 4]]"
}
puts $line
foreach key $opened { puts "flat: OPEN $key (listed as pending)" }
foreach key $failures { puts "flat: FAIL $key" }
if {$verdict eq "FAIL"} { exit 1 }
