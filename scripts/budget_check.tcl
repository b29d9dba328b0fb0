#!/usr/bin/env tclsh
# Partition port budgets in flat timing

# Run as: tclsh scripts/budget_check.tcl RESULTS SDC_FILES PENDING RUNS [MODE]
# RESULTS holds one folder MODE_CORNER for each of the RUNS (MODE-CORNER),
# with the summary and port table of a flat timing run. SDC_FILES are the
# partition's constraints, which hold the frozen budgets. New budgets are
# proposed for MODE, func unless named.
lassign $argv results sdc_files pending_file runs proposal_mode
if {[llength $argv] < 4 || [llength $argv] > 5} {
    puts "budgets: FAIL give the results folder, the partition's SDC files, the pending list and the runs"
    exit 1
}
if {$proposal_mode eq ""} { set proposal_mode func }

# Port groups, in report order
set groups {tap lead trail cfg rst_n flag stat scan}

# Spare time of a group left at each side after the rebudget is rounded
# to this step, in ns
set step 0.05

set failures {}
set opened {}
set faults 0

proc fault {message} {
    puts "budgets: FAIL $message"
    incr ::faults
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
set pending [read_pending $pending_file]

proc is_pending {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} { return 1 }
    }
    return 0
}

# Read the budgets of the partition's constraints in one mode
# The SDC runs in an interpreter of its own, in which the commands that
# set clocks, uncertainty and port delays note their values, and the rest
# do nothing. Returns a dict: period, setup and hold uncertainty, and
# lists of {patterns side value} for input and output delays in order.
proc read_budgets {mode} {
    set child [interp create]
    $child eval [list set ::env(SIGNOFF_MODE) $mode]
    $child eval {
        set ::noted [dict create period {} setup_uncertainty 0.0 hold_uncertainty 0.0 input {} output {} ignored {}]
        rename source real_source
        proc source {path} {
            if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} return
            uplevel #0 [list real_source $path]
        }
        proc get_ports {args} { list ports [lindex $args end] }
        proc get_clocks {args} { list clocks [lindex $args end] }
        proc all_inputs {args} { list ports * }
        proc all_outputs {args} { list ports * }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc create_clock {args} {
            set at [lsearch -exact $args -period]
            dict set ::noted period [lindex $args $at+1]
        }
        proc set_clock_uncertainty {args} {
            set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
            if {"-setup" in $args || "-hold" ni $args} { dict set ::noted setup_uncertainty $value }
            if {"-hold" in $args || "-setup" ni $args} { dict set ::noted hold_uncertainty $value }
        }
        proc note_delay {kind arguments} {
            set sides {}
            set rest {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                switch -- $word {
                    -max { lappend sides max }
                    -min { lappend sides min }
                    -clock - -reference_pin { incr i }
                    -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
                    default { lappend rest $word }
                }
            }
            if {![llength $sides]} { set sides {max min} }
            lassign $rest value objects
            if {[lindex $objects 0] ne "ports" || ![string is double -strict $value]} {
                error "$kind with value '$value' on '$objects' can't be read"
            }
            foreach side $sides {
                dict lappend ::noted $kind [list [lindex $objects 1] $side $value]
            }
        }
        proc set_input_delay {args} { note_delay input $args }
        proc set_output_delay {args} { note_delay output $args }
        proc unknown {name args} {
            set harmless {set_timing_derate set_case_analysis set_load set_propagated_clock set_driving_cell}
            if {$name ni $harmless && ([string match set_* $name] || [string match create_* $name])} {
                dict lappend ::noted ignored $name
            }
            return ""
        }
    }
    foreach sdc $::sdc_files {
        if {[catch {$child eval [list source $sdc]} message]} {
            interp delete $child
            error "$sdc in $mode: $message"
        }
    }
    set noted [$child eval {set ::noted}]
    interp delete $child
    if {![string is double -strict [dict get $noted period]]} {
        error "the partition's constraints set no clock period in $mode"
    }
    return $noted
}

# Budget of a port on one side, from the last delay that names it
proc port_budget {noted direction name side} {
    set found {}
    foreach entry [dict get $noted $direction] {
        lassign $entry patterns entry_side value
        if {$entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern [regsub {\[.*$} $name ""]]} {
                set found $value
            }
        }
    }
    return $found
}

# Read a flat run's summary and port table
proc read_run {folder} {
    set summary $folder/summary.txt
    set ports $folder/ports.tsv
    foreach path [list $summary $ports] {
        if {![file exists $path]} { error "$path is missing; run make flat" }
    }
    set run [dict create period {} clocks {} pins {}]
    set handle [open $summary]
    foreach line [split [read $handle] \n] {
        lassign $line key value
        switch -- $key {
            period_ns { dict set run period $value }
            input {
                if {![file exists $value]} { error "$value, read by the run in $folder, is missing" }
                if {[file mtime $value] > [file mtime $ports]} {
                    error "$value is newer than the run in $folder; run make flat"
                }
            }
            reason { error "the run in $folder failed: [lrange $line 1 end]" }
        }
    }
    close $handle
    set handle [open $ports]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            clock { dict set run clocks [lindex $fields 1] [lindex $fields 2] }
            pin { dict lappend run pins [lrange $fields 1 end] }
            default { error "$ports: unknown line '$line'" }
        }
    }
    close $handle
    if {![string is double -strict [dict get $run period]] || ![llength [dict get $run pins]]} {
        error "$folder holds no period or no ports"
    }
    return $run
}

# Flat figures of one port, outside and inside the partition
# An input's outside part is its arrival at the partition's pin, counted
# from the clock's mean arrival at the instance's registers. An output's
# is what the top takes of the period after that pin, counted the same way
# and with the setup uncertainty, as its output delay is. The inside part
# is what is left of the period less the slack.
proc port_figures {direction period mean setup_uncertainty hold_uncertainty early late setup hold} {
    set figures [dict create outside_max - outside_min - inside_max -]
    if {$late eq "-"} { return $figures }
    if {$direction eq "input"} {
        dict set figures outside_max [expr {$late - $mean}]
        dict set figures outside_min [expr {$early - $mean}]
        if {$setup ne "-"} {
            dict set figures inside_max [expr {$period - $setup - ($late - $mean)}]
        }
    } else {
        dict set figures inside_max [expr {$late - $mean}]
        if {$setup ne "-"} {
            dict set figures outside_max [expr {$period + $mean - $setup_uncertainty - ($late + $setup)}]
        }
        if {$hold ne "-"} {
            dict set figures outside_min [expr {$mean + $hold_uncertainty - ($early - $hold)}]
        }
    }
    return $figures
}

proc show {value} {
    if {$value eq "" || $value eq "-"} { return "-" }
    format %.3f $value
}

proc keep_worst {name value relation} {
    upvar $name worst
    if {$value eq "-" || $value eq ""} return
    if {$worst eq "-" || ($relation eq "max" && $value > $worst) || ($relation eq "min" && $value < $worst)} {
        set worst $value
    }
}

# Judge each run
set proposal_figures [dict create]
foreach run $runs {
    lassign [split $run -] mode corner
    puts "budgets: $run"
    if {[catch {
        set noted [read_budgets $mode]
        set flat [read_run $results/${mode}_$corner]
    } message]} {
        fault "$run: $message"
        continue
    }
    foreach name [lsort -unique [dict get $noted ignored]] {
        puts "budgets: note: $name in the partition's constraints is not read as a budget"
    }
    set period [dict get $flat period]
    set setup_uncertainty [dict get $noted setup_uncertainty]
    set hold_uncertainty [dict get $noted hold_uncertainty]

    # Gather each group's worst figures by instance and direction
    set rows [dict create]
    foreach entry [dict get $flat pins] {
        lassign $entry instance group name direction early late setup hold
        if {![dict exists $flat clocks $instance]} {
            fault "$run: no clock arrival for $instance"
            continue
        }
        set mean [dict get $flat clocks $instance]
        set budget_max [port_budget $noted $direction $name max]
        set budget_min [port_budget $noted $direction $name min]
        if {$budget_max eq "" || $budget_min eq ""} {
            fault "$run: the partition's constraints give $name no $direction budget"
            continue
        }
        set figures [port_figures $direction $period $mean $setup_uncertainty $hold_uncertainty $early $late $setup $hold]
        set key [list $group $direction $instance]
        if {![dict exists $rows $key]} {
            dict set rows $key [dict create budget_max $budget_max budget_min $budget_min \
                outside_max - outside_min - inside_max - over 0 under 0 timed 0 ports 0]
        }
        set row [dict get $rows $key]
        dict incr row ports
        set outside_max [dict get $figures outside_max]
        set outside_min [dict get $figures outside_min]
        if {$outside_max ne "-"} { dict incr row timed }
        foreach field {outside_max inside_max} {
            set worst [dict get $row $field]
            keep_worst worst [dict get $figures $field] max
            dict set row $field $worst
        }
        set worst [dict get $row outside_min]
        keep_worst worst $outside_min min
        dict set row outside_min $worst
        if {$outside_max ne "-" && $outside_max > $budget_max} { dict incr row over }
        if {$outside_min ne "-" && $outside_min < $budget_min} { dict incr row under }
        if {$budget_max < [dict get $row budget_max]} { dict set row budget_max $budget_max }
        if {$budget_min > [dict get $row budget_min]} { dict set row budget_min $budget_min }
        dict set rows $key $row
    }

    # Print the table and judge each group
    puts [format "budgets: %-6s %-6s %-9s %6s %8s %8s %8s %8s %8s  %s" group dir instance ports \
        budget flat inside "min" "flat min" status]
    foreach group $groups {
        set group_failing 0
        foreach key [lsort [dict keys $rows [list $group *]]] {
            lassign $key - direction instance
            set row [dict get $rows $key]
            set status PASS
            if {[dict get $row timed] == 0} {
                set status untimed
            } elseif {[dict get $row over] || [dict get $row under]} {
                set status FAIL
                set group_failing 1
            }
            puts [format "budgets: %-6s %-6s %-9s %6d %8s %8s %8s %8s %8s  %s" $group $direction $instance \
                [dict get $row ports] [show [dict get $row budget_max]] [show [dict get $row outside_max]] \
                [show [dict get $row inside_max]] [show [dict get $row budget_min]] \
                [show [dict get $row outside_min]] $status]
            foreach field {outside_max inside_max outside_min budget_max budget_min} {
                set figure_key [list $mode $group $direction $field]
                set worst [expr {[dict exists $proposal_figures $figure_key] ? [dict get $proposal_figures $figure_key] : "-"}]
                keep_worst worst [dict get $row $field] [expr {$field eq "outside_min" ? "min" : "max"}]
                dict set proposal_figures $figure_key $worst
            }
            dict set proposal_figures [list $mode period] $period
            dict set proposal_figures [list $mode setup_uncertainty] $setup_uncertainty
        }
        if {![llength [dict keys $rows [list $group *]]]} {
            fault "$run: no port of group $group was found"
        }
        set key budget-$run-$group
        if {$group_failing} {
            if {[is_pending $key]} { lappend opened $key } else { lappend failures $key }
        }
    }
}

# Propose budgets from the flat figures
# Each group's new outside budget is its longest flat figure over every
# instance and corner plus half the spare time, so that the outside and
# the inside keep equal margins. A group with no spare time gets none. The
# new minimum keeps half a step below the earliest flat figure.
puts "budgets: proposal for $proposal_mode from the flat figures, the same for every instance"
puts [format "budgets: %-5s %-6s %-6s %8s %8s %8s %8s %8s %8s  %s" mode group dir budget outside inside spare proposed "min" note]
foreach mode [list $proposal_mode] {
    if {![dict exists $proposal_figures [list $mode period]]} {
        fault "no run of $mode to propose budgets from"
        continue
    }
    set period [dict get $proposal_figures [list $mode period]]
    set setup_uncertainty [dict get $proposal_figures [list $mode setup_uncertainty]]
    foreach group $groups {
        foreach direction {input output} {
            if {![dict exists $proposal_figures [list $mode $group $direction outside_max]]} continue
            set outside [dict get $proposal_figures [list $mode $group $direction outside_max]]
            set inside [dict get $proposal_figures [list $mode $group $direction inside_max]]
            set outside_min [dict get $proposal_figures [list $mode $group $direction outside_min]]
            set budget [dict get $proposal_figures [list $mode $group $direction budget_max]]
            if {$outside eq "-" || $inside eq "-"} {
                puts [format "budgets: %-5s %-6s %-6s %8s %8s %8s %8s %8s %8s  %s" $mode $group $direction \
                    [show $budget] - - - [show $budget] [show $outside_min] untimed]
                continue
            }
            set whole [expr {$direction eq "output" ? $period - $setup_uncertainty : $period}]
            set spare [expr {$whole - $outside - $inside}]
            set proposed [expr {round(($outside + max(0.0, $spare) / 2.0) / $step) * $step}]
            if {$proposed < $outside} { set proposed [expr {ceil($outside / $step) * $step}] }
            set floor [expr {$outside_min eq "-" ? "-" : floor(($outside_min - $step / 2.0) / $step) * $step}]
            set note [expr {$spare < 0 ? "no spare time: change one side" : ""}]
            puts [format "budgets: %-5s %-6s %-6s %8s %8s %8s %8s %8s %8s  %s" $mode $group $direction \
                [show $budget] [show $outside] [show $inside] [show $spare] [show $proposed] [show $floor] $note]
        }
    }
}

# Verdict
foreach key $opened { puts "budgets: OPEN $key (listed as pending)" }
foreach key $failures { puts "budgets: FAIL $key" }
if {$faults || [llength $failures]} {
    puts "budgets: FAIL"
    exit 1
}
puts [expr {[llength $opened] ? "budgets: OPEN" : "budgets: PASS"}]
