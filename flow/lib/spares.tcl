# Flow library: spare cells

# Spare groups are set in a level's settings as
#   spare_cells  {CELL ...}                  one group's cells, in order
#   spare_groups {AREA COUNT CLOCK PATTERNS SPREAD ...}
# where the groups of an area lie among the placed cells whose names match
# its patterns, spread over them from west to east by equal counts of
# cells (SPREAD cells) or equal lengths (span), and CLOCK is the net whose
# tree takes the group's flop (- for groups without one).

# Input pins of a master that take a constant, and the constant
proc spare_input_ties {master} {
    set ties {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {$pin eq "CLK"} continue
        lappend ties $pin [expr {$pin eq "RESET_B" ? 1 : 0}]
    }
    return $ties
}

# Centres of the placed cells that match any of the patterns
proc spare_area_cells {patterns} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    return $points
}

# Median of a list of numbers
proc spare_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Create the spare groups among the logic of each area
# The cells go in side by side at each group's point and are legalized
# with the rest. Logic spares and their tie nets are dont_touch, so no
# repair sizes, buffers or removes them. The flops stay free, since the
# tree builder stops on a dont_touch sink, and hang on their clock's tree,
# so that a fix can use them without a new clock branch.
proc insert_spares {cells groups} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fanout 8
    set total 0
    set tie_count 0
    set untouched {}
    foreach {area count clock patterns spread} $groups {
        set points [lsort -integer -index 0 [spare_area_cells $patterns]]
        if {[llength $points] < $count} { error "spares: $area matches [llength $points] placed cells, fewer than its $count groups" }
        set clock_net [expr {$clock eq "-" ? "NULL" : [$block findNet $clock]}]
        if {$clock ne "-" && $clock_net eq "NULL"} { error "spares: no clock net $clock for $area" }

        # Put each group at the median of its slice of the area's cells
        # Slices hold equal counts of cells, or with the spread "span" equal
        # lengths of the area from west to east, which gives the sparse
        # logic at an area's end groups of its own.
        set west [lindex $points 0 0]
        set east [lindex $points end 0]
        set all_y [spare_median [lmap point $points { lindex $point 1 }]]
        for {set group 0} {$group < $count} {incr group} {
            if {$spread eq "span"} {
                set low [expr {$west + ($east - $west) * $group / $count}]
                set high [expr {$west + ($east - $west) * ($group + 1) / $count}]
                set slice [lmap point $points { expr {[lindex $point 0] >= $low && [lindex $point 0] <= $high ? $point : [continue]} }]
            } else {
                set first [expr {$group * [llength $points] / $count}]
                set last [expr {($group + 1) * [llength $points] / $count - 1}]
                set slice [lrange $points $first $last]
                set low [lindex $slice 0 0]
                set high [lindex $slice end 0]
            }
            if {[llength $slice]} {
                set x [spare_median [lmap point $slice { lindex $point 0 }]]
                set y [spare_median [lmap point $slice { lindex $point 1 }]]
            } else {
                set x [expr {($low + $high) / 2}]
                set y $all_y
            }
            set prefix [format "spare_%s_%02d" $area $group]

            # Place the group's cells side by side and list their constant pins
            set pins {0 {} 1 {}}
            set index 0
            foreach cell $cells {
                set master [$db findMaster $cell]
                if {$master eq "NULL"} { error "spares: no cell $cell" }
                set inst [odb::dbInst_create $block $master ${prefix}_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]
                foreach {pin value} [spare_input_ties $master] {
                    dict lappend pins $value [$inst findITerm $pin]
                }
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    if {$clock_net eq "NULL"} { error "spares: $cell in $area needs a clock" }
                    $clock_pin connect $clock_net
                } else {
                    lappend untouched $inst
                }
                incr index
                incr total
            }

            # Tie the inputs, at most eight pins a tie cell
            foreach {value tie_cell tie_pin} {0 sg13g2_tielo L_LO 1 sg13g2_tiehi L_HI} {
                set loads [dict get $pins $value]
                set tie_master [$db findMaster $tie_cell]
                for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
                    set suffix $value[expr {$start / $fanout}]
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$suffix]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    incr x [$tie_master getWidth]
                    set net [odb::dbNet_create $block ${prefix}_const$suffix]
                    [$tie findITerm $tie_pin] connect $net
                    foreach iterm [lrange $loads $start [expr {$start + $fanout - 1}]] {
                        $iterm connect $net
                    }
                    lappend untouched $tie $net
                    incr tie_count
                }
            }
        }
        puts "spares: $count groups among [llength $points] cells of $area[expr {$clock eq {-} ? {} : ", flops on $clock"}]"
    }
    foreach object $untouched { $object setDoNotTouch 1 }
    set_opt_config -keep_tie_cells 1
    puts "spares: $total spare cells and $tie_count tie cells"
}

# Name of the logic nearest each point, from the placed cells outside the
# spare groups, by buckets of 50 um
proc spare_neighbours {spares} {
    set block [ord::get_db_block]
    set bucket [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match spare_* $name] || [$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
        if {![string match *.* $name]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend cells "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y $name]
    }
    set nearest {}
    foreach inst $spares {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        for {set reach 1} {$best eq "" && $reach < 40} {incr reach} {
            set best_distance ""
            for {set column [expr {$x / $bucket - $reach}]} {$column <= $x / $bucket + $reach} {incr column} {
                for {set row [expr {$y / $bucket - $reach}]} {$row <= $y / $bucket + $reach} {incr row} {
                    if {![dict exists $cells "$column $row"]} continue
                    foreach cell [dict get $cells "$column $row"] {
                        lassign $cell cell_x cell_y name
                        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best_distance $distance
                            set best $name
                        }
                    }
                }
            }
        }
        lappend nearest $best
    }
    return $nearest
}

# Write the spare list: name, cell, place, the logic nearest it and the
# nets on its pins; a spare whose output drives a load is in use
proc report_spares {path} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]]} { lappend spares $inst }
    }
    set spares [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares]
    set out [open $path w]
    puts $out [format "# %-22s %-16s %10s %10s %-6s %-5s %s" spare cell x_um y_um orient state nearest_logic]
    set used 0
    set unplaced 0
    set counts {}
    foreach inst $spares neighbour [spare_neighbours $spares] {
        lassign [$inst getLocation] x y
        set state free
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set state used }
        }
        if {$state eq "used"} { incr used }
        if {![$inst isPlaced]} { incr unplaced }
        dict incr counts [[$inst getMaster] getName]
        puts $out [format "%-24s %-16s %10.2f %10.2f %-6s %-5s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $state [regsub {\.[^.]*$} $neighbour ""]]
    }
    puts $out "# [llength $spares] spare cells, $used in use: [join [lmap {cell count} $counts { list $cell $count }] {, }]"
    close $out
    puts "spares: [llength $spares] spare cells, $used in use, $unplaced unplaced, written to $path"
    if {$unplaced} { error "spares: $unplaced spare cells are not placed" }
}
