# Read-back check of the hand-off views

# Run in tclsh with the hand-off folder as argument and the kit's files
# (KIT_TECH_LEF, KIT_CELL_LEF, KIT_SLOW_LIB, SRAM_LEF, SRAM_SLOW_LIB) in
# the environment. Each session runs in OpenROAD and logs into LOGS.
lassign $argv handoff logs
set top pienzara_c2c
set partition c2c_strip
set failures 0

# Frozen outline of the top, from the top floorplan guide ("Building it")
set outline {4956.96 1417.50}

# Largest gap between the top's timing view and flat timing, in ns
set slack_tolerance 0.020

# Read the keys of the pending list
# An item that fails and stands there as handoff-ITEM is a listed miss; a
# listed item that passes fails, so that its row is removed.
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend pending [lindex [split $line] 0]
    }
    close $handle
}
set listed 0

proc report {verdict item text} {
    set key handoff-$item
    if {$key in $::pending} {
        if {$verdict eq "PASS"} {
            puts "handoff: FAIL $item passes but stands in the pending list as $key: $text"
            incr ::failures
        } else {
            puts "handoff: OPEN $item (listed as $key) $text"
            incr ::listed
        }
        return
    }
    puts "handoff: $verdict $item $text"
    if {$verdict ne "PASS"} { incr ::failures }
}

# Run one part in OpenROAD and return its result lines
# A crash, a missing "done" or an error line fails the part.
proc session {part env {label ""}} {
    global logs
    foreach {name value} $env { set ::env($name) $value }
    set ::env(PART) $part
    set ::env(HANDOFF) $::handoff
    set log $logs/[expr {$label eq "" ? $part : $label}].log
    puts "handoff: running $part, log in $log"
    set status [catch {exec openroad -no_splash -exit -threads 4 scripts/handoff_session.tcl > $log 2>@1}]
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle
    set results {}
    foreach line $lines {
        if {[string match "session: *" $line]} { lappend results [string range $line 9 end] }
    }
    if {$status || [lindex $results end] ne "done" || [lsearch -glob $results "error *"] >= 0} {
        report FAIL $part "the session failed, see $log"
        return -code error
    }
    return [list $results $lines]
}

# Ports as {base {direction width}}, from bit ports
# A bus must run from bit 0 without a gap, and keep one direction.
proc port_table {results source} {
    set bits {}
    foreach line $results {
        if {[lindex $line 0] ne "port" || [lindex $line 1] ne $source} continue
        lassign $line - - name direction
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend bits $base [list $index $direction]
        } else {
            dict lappend bits $name [list -1 $direction]
        }
    }
    set table {}
    dict for {base entries} $bits {
        set indices [lsort -integer [lmap entry $entries { lindex $entry 0 }]]
        set directions [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
        set width [llength $indices]
        if {$indices ne "-1" && $indices ne [lmap i [lsort -integer $indices] { set i }] } { set width gap }
        if {$indices ne "-1"} {
            for {set i 0} {$i < $width} {incr i} {
                if {[lindex $indices $i] != $i} { set width "bits [join $indices ,]"; break }
            }
        }
        dict set table $base [list [join $directions /] $width]
    }
    return $table
}

proc compare_ports {item reference_name reference other_name other} {
    set differences {}
    foreach base [lsort -unique [concat [dict keys $reference] [dict keys $other]]] {
        set a [expr {[dict exists $reference $base] ? [dict get $reference $base] : "missing"}]
        set b [expr {[dict exists $other $base] ? [dict get $other $base] : "missing"}]
        if {$a ne $b} { lappend differences "$base $reference_name {$a} $other_name {$b}" }
    }
    if {![dict size $reference] || ![dict size $other]} {
        report FAIL $item "no ports read from $reference_name or $other_name"
    } elseif {[llength $differences]} {
        report FAIL $item "[llength $differences] ports differ: [join [lrange $differences 0 4] {; }]"
    } else {
        report PASS $item "[dict size $reference] ports agree in name, direction and width"
    }
}

# Files
file mkdir $logs
set files [list $handoff/$top/$top.lef $handoff/$top/$top.v $handoff/$partition/$partition.v \
    $handoff/flat/func_slow/top_ports.txt]
foreach corner {slow typ fast} { lappend files $handoff/$top/${top}_$corner.lib }
foreach level [list $partition $top] {
    foreach mode {func shift} { lappend files $handoff/$level/$level.$mode.sdc }
}
set missing [lmap file $files { expr {[file exists $file] ? [continue] : $file} }]
if {[llength $missing]} {
    report FAIL files "missing: [join $missing {, }]"
    puts "handoff: FAIL"
    exit 1
}
report PASS files "[llength $files] files present"

# Outline and ports of the abstract, the timing views and the netlist
if {![catch {session lef {}} found]} {
    set results [lindex $found 0]
    set size [lsearch -inline -glob $results "size *"]
    if {$size eq ""} {
        report FAIL size "no outline read"
    } elseif {abs([lindex $size 1] - [lindex $outline 0]) > 0.0005 || abs([lindex $size 2] - [lindex $outline 1]) > 0.0005} {
        report FAIL size "[lindex $size 1] x [lindex $size 2] um, frozen at [join $outline { x }] um"
    } else {
        report PASS size "[lindex $size 1] x [lindex $size 2] um"
    }
    set lef [port_table $results lef]
}
if {![catch {session liberty {}} found]} {
    set liberty [lindex $found 0]
}
if {![catch {session netlist {}} found]} {
    set netlist [port_table [lindex $found 0] netlist]
    if {[info exists lef]} { compare_ports ports-lef lef $lef netlist $netlist }
    if {[info exists liberty]} {
        foreach corner {slow typ fast} {
            compare_ports ports-$corner liberty_$corner [port_table $liberty $corner] netlist $netlist
        }
    }
}

# Written constraints on the final netlists
# An endpoint without a clocked check passes only where a path delay
# bound holds it, as the reset synchronizers' first stages are held.
foreach level [list $partition $top] {
    foreach mode {func shift} {
        set item sdc-$level-$mode
        set sdc $handoff/$level/$level.$mode.sdc
        if {[catch {session sdc [list LEVEL $level SDC $sdc] $item} found]} continue
        lassign $found results lines
        set reading 0
        set warnings {}
        foreach line $lines {
            if {[string match "session: reading *" $line]} { set reading 1; continue }
            if {$line eq "session: read"} { set reading 0 }
            if {$reading && [regexp -nocase {warning|error} $line]} { lappend warnings [string trim $line] }
        }
        set unparsed {}
        set open {}
        set bounded 0
        foreach line $results {
            switch -glob -- $line {
                "part *" - "reading *" - read - checked - done {}
                "bounded *" { incr bounded }
                "unconstrained *" { lappend open [lindex $line 1] }
                default { lappend unparsed $line }
            }
        }
        if {[llength $warnings] || [llength $open] || [llength $unparsed]} {
            report FAIL $item "[llength $warnings] warnings, [llength $open] unconstrained endpoints, [llength $unparsed] unparsed lines: [join [lrange [concat $warnings $open $unparsed] 0 3] {; }]"
        } else {
            report PASS $item "loads without warning, every endpoint constrained ($bounded held by a path delay alone)"
        }
    }
}

# Flat timing of the top's port groups at func, slow
set handle [open $handoff/flat/func_slow/top_ports.txt]
set flat {}
set flat_paths {}
set flat_crpr {}
set references {}
set groups {}
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    if {[regexp {^reference (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock pin early late]} {
        dict set references $clock [list $early $late]
    } elseif {[regexp {^path (\S+) (from|to) (\S+) (\S+) crpr (-?[0-9.]+)$} $line -> group direction start end crpr]} {
        dict set flat_paths $group,$direction "$start -> $end"
        dict set flat_crpr $group,$direction $crpr
    } elseif {[regexp {^group (\S+) (\S+) in_setup (\S+) out_setup (\S+)$} $line -> group patterns in out]} {
        lappend groups $group $patterns
        dict set flat $group [list $in $out]
    } else {
        report FAIL model "unparsed line in top_ports.txt: $line"
    }
}
close $handle

# Time the top's view and compare each group
# The view holds no register, so its port delays count from the clock's
# edge at the port, where flat timing counts them from the reference
# register. Inputs are moved by that register's late arrival and outputs
# by its early one, each less the clock's source latency of that side.
# The resets are bounded from the pin and need no move.
# Flat timing also credits the clock reconvergence between the path's own
# register and the reference register, both inside the block on one tree.
# A register outside the block, which is what the view serves, shares no
# part of that tree, so the view is held to flat timing less that credit;
# both figures are printed.
set source_latency {clk {0.0 0.0} axi_clk {0.0 0.3}}
set group_clock {tap clk rec clk axi axi_clk scan clk}
if {![catch {session model [list WORK $logs SDC "constraints/$top.sdc constraints/${top}_drive.sdc" PORT_GROUPS $groups]} found]} {
    set model {}
    set paths {}
    foreach line [lindex $found 0] {
        switch -glob -- $line {
            "part *" - "reference *" - done {}
            "group *" { dict set model [lindex $line 1] [list [lindex $line 3] [lindex $line 5]] }
            "path *" { dict set paths [lindex $line 1],[lindex $line 2] [lrange $line 3 4] }
            default { report FAIL model "unparsed session line: $line" }
        }
    }
    foreach {group patterns} $groups {
        # The resets are bounded from the pin whatever the clock's latency,
        # which a timing view cannot hold: its recovery checks count from
        # the clock pin. Flat timing and sign-off time them.
        if {$group eq "reset"} {
            puts "handoff: NOTE model-reset not compared, since the view cannot hold a bound that ignores the clock's latency"
            continue
        }
        foreach side {in out} index {0 1} direction {from to} {
            set item model-$group-$side
            if {![dict exists $model $group]} { report FAIL $item "no slack from the view"; continue }
            set view [lindex [dict get $model $group] $index]
            set reference [lindex [dict get $flat $group] $index]
            if {$view eq "-" && $reference eq "-"} continue
            if {$view eq "-" || $reference eq "-"} {
                report FAIL $item "timed on one side only: view $view, flat $reference"
                continue
            }
            set shift 0.0
            if {[dict exists $group_clock $group]} {
                set clock [dict get $group_clock $group]
                lassign [dict get $references $clock] early late
                lassign [dict get $source_latency $clock] source_early source_late
                set shift [expr {$side eq "in" ? -($late - $source_late) : $early - $source_early}]
            }
            if {![dict exists $flat_crpr $group,$direction]} {
                report FAIL $item "flat timing gives no path and reconvergence credit for this side"
                continue
            }
            set crpr [dict get $flat_crpr $group,$direction]
            set moved [expr {$view + $shift}]
            set gap [expr {$moved - ($reference - $crpr)}]
            set path [expr {[dict exists $paths $group,$direction] ? [join [dict get $paths $group,$direction] " -> "] : "-"}]
            set flat_path [dict get $flat_paths $group,$direction]
            set text [format "view %.4f flat %.4f less reconvergence credit %.4f ns, gap %+.4f ns (view %s, flat %s)" \
                $moved $reference $crpr $gap $path $flat_path]
            report [expr {abs($gap) <= $slack_tolerance ? "PASS" : "FAIL"}] $item $text
        }
    }
}

if {$failures} {
    puts "handoff: FAIL, $failures items failed, $listed listed misses"
    exit 1
}
puts "handoff: PASS, $listed listed misses"
