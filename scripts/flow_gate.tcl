#!/usr/bin/env tclsh
# Flow results against the pending list

# Read a level's stage figures
proc read_figures {path} {
    set figures [dict create]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set figures [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle
    return $figures
}

# Read the keys of the pending list
proc read_pending {path} {
    set keys {}
    if {![file exists $path]} {
        return $keys
    }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        # Take the key as a word, since a reason may hold quotes or braces
        regexp {^(\S+)} $line -> key
        lappend keys $key
    }
    close $handle
    return $keys
}

set levels [lindex $argv 0]
set stage [lindex $argv 1]
set root [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build"}]
set pending_file [expr {[llength $argv] > 3 ? [lindex $argv 3] : "signoff/pending"}]
set pending [read_pending $pending_file]
set failures 0

# Judge one figure against its least or largest value
proc judge {key value relation bound pending} {
    upvar failures failures
    if {($relation eq "min" && $value >= $bound) || ($relation eq "max" && $value <= $bound)} {
        puts "flow gate: PASS $key $value"
        return
    }
    if {[lsearch -exact $pending $key] >= 0} {
        puts "flow gate: OPEN $key $value (listed as pending)"
        return
    }
    puts "flow gate: FAIL $key $value"
    incr failures
}

foreach level $levels {
    set path $root/$level/$stage/$stage.txt
    if {![file exists $path]} {
        puts "flow gate: FAIL $level has no figures for stage $stage ($path)"
        incr failures
        continue
    }
    set figures [read_figures $path]
    foreach name {setup_wns_ns hold_worst_ns router_violations unrouted_nets} {
        if {![dict exists $figures $name]} {
            puts "flow gate: FAIL $level: $name missing from $path"
            incr failures
        }
    }
    if {[dict exists $figures setup_wns_ns]} {
        judge flow-$level-setup [dict get $figures setup_wns_ns] min 0.0 $pending
    }
    if {[dict exists $figures hold_worst_ns]} {
        judge flow-$level-hold [dict get $figures hold_worst_ns] min 0.0 $pending
    }
    if {[dict exists $figures router_violations]} {
        judge flow-$level-drc [dict get $figures router_violations] max 0 $pending
    }
    if {[dict exists $figures limit_violations]} {
        judge flow-$level-limits [dict get $figures limit_violations] max 0 $pending
    }
    if {[dict exists $figures unrouted_nets]} {
        judge flow-$level-unrouted [dict get $figures unrouted_nets] max 0 $pending
    }
}

if {$failures > 0} {
    puts "flow gate: $failures failed"
    exit 1
}
puts "flow gate: all passed"
