# Flow library: tie cells shared among neighbouring pins
#
# Placement first gives every tied pin a tie cell of its own, so that the
# placer's repairs never meet a tie net with many loads. Once the cells
# have their places, share_tie_cells gathers the tied pins into groups of
# neighbours, at most max_fanout pins within a bounding box of at most
# max_span microns (half perimeter), keeps for each group the tie cell
# nearest its middle, and removes the others. The shared tie nets are then
# set dont_touch, so that no repair buffers, splits or merges them.

# Tie cells of the kit and their outputs
set tie_cell_ports {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Middle of an instance, in database units
proc tie_inst_middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Middle of a pin, in database units
proc tie_pin_middle {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tied pins by tie cell master: a dict from master to a list of
# {iterm x y tie_inst tie_net}, found by query of every tie cell's net.
# Nets that reach a port keep their tie cell as they are.
proc tie_pins {} {
    set found [dict create]
    set ::tie_cells_unloaded 0
    foreach {master port} $::tie_cell_ports { dict set found $master {} }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::tie_cell_ports $master]} continue
        set net [[$inst findITerm [dict get $::tie_cell_ports $master]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        # Leave the spare groups' ties as they are, since they are shared
        # and dont_touch from the start
        if {[$net isDoNotTouch]} continue
        # A tie cell that drives nothing serves no function
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr ::tie_cells_unloaded
            continue
        }
        if {[llength [$net getITerms]] != 2} {
            error "flow: tie net [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads; give each tied pin a tie cell of its own first"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [tie_pin_middle $iterm] x y
            dict lappend found $master [list $iterm $x $y $inst $net]
        }
    }
    return $found
}

# Half perimeter of the box around pins, in database units
proc tie_span {pins} {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Groups of neighbouring pins, by cuts across the longer side of their box
# A group of more than max_fanout pins is cut at a multiple of max_fanout,
# so that all groups but one on each branch are full; a group over the
# span is cut in halves.
proc tie_groups {pins max_fanout max_span} {
    set count [llength $pins]
    set span [tie_span $pins]
    if {$count <= $max_fanout && $span <= $max_span} { return [list $pins] }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    if {$count > $max_fanout} {
        set cut [expr {$max_fanout * max(1, ($count / $max_fanout) / 2)}]
    } else {
        set cut [expr {$count / 2}]
    }
    concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_fanout $max_span] \
           [tie_groups [lrange $sorted $cut end] $max_fanout $max_span]
}

proc share_tie_cells {max_fanout max_span} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set span_dbu [expr {int($max_span * $dbu)}]
    set kept {}
    set removed 0
    dict for {master pins} [tie_pins] {
        if {![llength $pins]} continue
        foreach group [tie_groups $pins $max_fanout $span_dbu] {
            # Keep the tie cell nearest the middle of the group
            set mx [expr {[tcl::mathfunc::min {*}[lmap pin $group { lindex $pin 1 }]] / 2
                + [tcl::mathfunc::max {*}[lmap pin $group { lindex $pin 1 }]] / 2}]
            set my [expr {[tcl::mathfunc::min {*}[lmap pin $group { lindex $pin 2 }]] / 2
                + [tcl::mathfunc::max {*}[lmap pin $group { lindex $pin 2 }]] / 2}]
            set best {}
            set best_distance {}
            foreach pin $group {
                lassign [tie_inst_middle [lindex $pin 3]] tx ty
                set distance [expr {abs($tx - $mx) + abs($ty - $my)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $pin
                    set best_distance $distance
                }
            }
            set tie_net [lindex $best 4]
            foreach pin $group {
                lassign $pin iterm x y inst net
                if {$net eq $tie_net} continue
                $iterm disconnect
                $iterm connect $tie_net
                if {[llength [$net getITerms]] == 1} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    incr removed
                }
            }
            $tie_net setDoNotTouch 1
            lappend kept [lindex $best 3]
        }
    }
    set_opt_config -keep_tie_cells 1
    puts "flow: shared tie cells: [llength $kept] kept, $removed removed, $::tie_cells_unloaded without load removed, at most $max_fanout pins within $max_span um"
    return $kept
}

# Fix the shared tie cells where the legalized placement put them
# The later repairs move cells off sagging rails and toward the pins of
# blocks, and took tie cells up to 213 um from their loads (strip run 22).
proc fix_tie_cells {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::tie_cell_ports $master]} continue
        set net [[$inst findITerm [dict get $::tie_cell_ports $master]] getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} continue
        $inst setPlacementStatus FIRM
        incr fixed
    }
    puts "flow: $fixed tie cells fixed in place"
}

# Report the tie cells: loads per tie cell, longest span, and any tie net
# that drives a buffer or lost its dont_touch
proc report_tie_cells {path} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ties 0
    set loads_histogram [dict create]
    set longest 0.0
    set longest_net ""
    set farthest 0.0
    set buffered 0
    set touchable 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::tie_cell_ports $master]} continue
        set net [[$inst findITerm [dict get $::tie_cell_ports $master]] getNet]
        if {$net eq "NULL"} continue
        incr ties
        lassign [tie_pin_middle [$inst findITerm [dict get $::tie_cell_ports $master]]] tx ty
        set points [list [list $inst $tx $ty]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            incr loads
            set load [$iterm getInst]
            lassign [tie_pin_middle $iterm] x y
            lappend points [list $load $x $y]
            set farthest [expr {max($farthest, (abs($x - $tx) + abs($y - $ty)) / double($dbu))}]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]] && ![string match spare_* [$load getName]]} { incr buffered }
        }
        foreach bterm [$net getBTerms] { incr loads }
        dict incr loads_histogram $loads
        set span [expr {[tie_span $points] / double($dbu)}]
        if {$span > $longest} {
            set longest $span
            set longest_net [$net getName]
        }
        if {![$net isDoNotTouch] && ![llength [$net getBTerms]]} { incr touchable }
    }
    set lines [list "tie_cells $ties"]
    foreach loads [lsort -integer [dict keys $loads_histogram]] {
        lappend lines "tie_cells_with_${loads}_loads [dict get $loads_histogram $loads]"
    }
    lappend lines [format "longest_span_um %.2f %s" $longest $longest_net]
    lappend lines [format "farthest_load_um %.2f" $farthest]
    lappend lines "buffers_on_tie_nets $buffered"
    lappend lines "tie_nets_without_dont_touch $touchable"
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
    puts "flow: tie cells: [join $lines {, }]"
}
