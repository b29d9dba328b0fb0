# ECO 1: reset the record and read data registers

source flow/lib/common.tcl
read_db $::env(START_DB)
read_constraints 1
stage_settings
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Reset pin of every register and the nets that tie cells drive, from a
# synthesized netlist
proc netlist_resets {path} {
    set handle [open $path]
    set resets [dict create]
    set ties {}
    set master ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^  (sg13g2_\w+) +(\S+) +\($} $line -> master name]} {
            set name [string trim [string trimleft $name \\]]
        } elseif {$master ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
            set net [string trim [string trimleft [string trim $net] \\]]
            if {$pin eq "RESET_B"} { dict set resets [register_base $name] $net }
            if {$master eq "sg13g2_tiehi" && $pin eq "L_HI"} { lappend ties $net }
        } elseif {$line eq "  );"} {
            set master ""
        }
    }
    close $handle
    if {![dict size $resets]} { error "eco: no register with a reset pin in $path" }
    list $resets $ties
}

# Register name without the suffix that synthesis gives its cell type
proc register_base {name} {
    regsub {\$_\w+_$} [string map {\\[ [ \\] ]} $name] {} base
    return $base
}

proc tied {net ties} {
    expr {$net eq "1'h1" || [lsearch -exact $ties $net] >= 0}
}

# Compare the frozen and the patched synthesis
lassign [netlist_resets $::env(FROZEN_NETLIST)] frozen_resets frozen_ties
lassign [netlist_resets $::env(PATCHED_NETLIST)] patched_resets patched_ties
set changed [dict create]
dict for {base net} $patched_resets {
    if {![dict exists $frozen_resets $base]} { error "eco: register $base is new in the patched netlist" }
    set was_tied [tied [dict get $frozen_resets $base] $frozen_ties]
    set is_tied [tied $net $patched_ties]
    if {$was_tied && !$is_tied} {
        dict lappend changed $net $base
    } elseif {!$was_tied && $is_tied} {
        error "eco: the patch ties the reset of $base, which this script does not carry"
    }
}
puts "eco: [llength [concat {*}[dict values $changed]]] registers take a reset in the patched netlist, on [dict size $changed] nets"

# Registers of the database by their synthesized names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm RESET_B] ne "NULL"} {
        dict set registers [register_base [$inst getName]] $inst
    }
}

# Walk up a reset net through buffers to the net that synthesis made
proc tree_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Nets of a buffered tree below its root
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
    list $x $y
}

proc centroid {points} {
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 1 0]}]
        set sy [expr {$sy + [lindex $point 1 1]}]
    }
    list [expr {round($sx / double([llength $points]))}] [expr {round($sy / double([llength $points]))}]
}

# Split pins into groups of at most eco_fanout, halving along the longer
# side of their bounding box
proc clusters {points} {
    if {[llength $points] <= $::eco_fanout} { return [list $points] }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1 0]
        lappend ys [lindex $point 1 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]
}

proc add_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco1_buffer_$name]
    set net [odb::dbNet_create [ord::get_db_block] eco1_reset_$name]
    [$inst findITerm X] connect $net
    lappend ::eco_targets [list $inst $x $y]
    return $inst
}

# Metal1 and Metal2 shapes of the start layout's signal wires that touch a
# box, from its DEF
proc start_wires {path box} {
    lassign $box bx0 by0 bx1 by1
    set shapes {}
    set handle [open $path]
    set in_nets 0
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {![regexp {^\s+(?:\+ ROUTED|NEW) Metal[12] \( (\d+) (\d+)(?: \d+)? \)(.*)$} $line -> x y rest]} continue
        if {[regexp {^ \( (\S+) (\S+)(?: \d+)? \)} $rest -> x2 y2]} {
            if {$x2 eq "*"} { set x2 $x }
            if {$y2 eq "*"} { set y2 $y }
            set shape [list [expr {min($x, $x2) - 300}] [expr {min($y, $y2) - 300}] \
                           [expr {max($x, $x2) + 300}] [expr {max($y, $y2) + 300}]]
        } elseif {[regexp {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $rest -> a b c d]} {
            set shape [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        } else {
            set shape [list [expr {$x - 300}] [expr {$y - 300}] [expr {$x + 300}] [expr {$y + 300}]]
        }
        lassign $shape x0 y0 x1 y1
        if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} { lappend shapes $shape }
    }
    close $handle
    return $shapes
}

proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Place each new buffer on the free site nearest its target that no cell
# and no Metal1 or Metal2 wire of the start layout covers, so that the
# router reaches its pins without moving a neighbour's wire
proc place_on_free_sites {targets wires} {
    set block [ord::get_db_block]
    set margin [expr {60 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isFiller]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo eq "NULL"} {
                lappend cells [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
            } else {
                lappend cells [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $inst
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend cells [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blockage
    }
    foreach target $targets {
        lassign $target inst tx ty
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set near_cells {}
        foreach {x0 y0 x1 y1 other} $cells {
            if {$other ne $inst && $x1 > $tx - $margin && $x0 < $tx + $margin && $y1 > $ty - $margin && $y0 < $ty + $margin} {
                lappend near_cells [list $x0 $y0 $x1 $y1]
            }
        }
        set near_wires {}
        foreach wire $wires {
            lassign $wire x0 y0 x1 y1
            if {$x1 > $tx - $margin && $x0 < $tx + $margin && $y1 > $ty - $margin && $y0 < $ty + $margin} {
                lappend near_wires $wire
            }
        }
        set candidates {}
        foreach row [$block getRows] {
            lassign [$row getOrigin] rx ry
            if {abs($ry + $height / 2 - $ty) > $margin} continue
            set step [[$row getSite] getWidth]
            set first [expr {max(0, ($tx - $width / 2 - $margin - $rx) / $step)}]
            set last [expr {min([$row getSiteCount] - $width / $step, ($tx - $width / 2 + $margin - $rx) / $step)}]
            for {set site $first} {$site <= $last} {incr site} {
                set x [expr {$rx + $site * $step}]
                lappend candidates [list [expr {abs($x + $width / 2 - $tx) + abs($ry + $height / 2 - $ty)}] $x $ry [$row getOrient]]
            }
        }
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y orient
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            if {[overlaps $box $near_cells] || [overlaps $box $near_wires]} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cells {*}$box $inst
            set placed 1
            break
        }
        if {!$placed} { error "eco: no free site without wires within 60 um of the target of [$inst getName]" }
    }
}

# Open an incremental routing session
remove_fillers
global_route -start_incremental

# Move each register's reset pin from its tie cell to a new leaf buffer
set added {}
set removed 0
set rerouted {}
set eco_targets {}
set group 0
foreach net_name [lsort [dict keys $changed]] {
    set bases [lsort [dict get $changed $net_name]]

    # Find the existing tree through a register that already has this reset
    set reference ""
    dict for {base net} $patched_resets {
        if {$net eq $net_name && [lsearch -exact $bases $base] < 0 && [dict exists $registers $base]} {
            set reference [dict get $registers $base]
            break
        }
    }
    if {$reference eq ""} { error "eco: no register of the database has the reset $net_name" }
    set tree [tree_nets [tree_root [[$reference findITerm RESET_B] getNet]]]
    puts "eco: reset $net_name found through [$reference getName]: [llength $tree] nets below [[lindex $tree 0] getName]"

    # Free the reset pins
    set pins {}
    foreach base $bases {
        if {![dict exists $registers $base]} { error "eco: register $base is not in the database" }
        set iterm [[dict get $registers $base] findITerm RESET_B]
        set tie_net [$iterm getNet]
        set driver [net_driver $tie_net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi" || [load_count $tie_net] != 1} {
            error "eco: the reset pin of $base is not on a tie cell of its own"
        }
        $iterm disconnect
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
        incr removed
        lappend pins [list $iterm [pin_xy $iterm]]
    }

    # Add the leaf buffers, each at the centre of its pins
    set leaves {}
    foreach cluster [clusters $pins] {
        lassign [centroid $cluster] x y
        set leaf [add_buffer $eco_leaf_buffer ${group}_[llength $leaves] $x $y]
        foreach pin $cluster { [lindex $pin 0] connect [[$leaf findITerm X] getNet] }
        lappend leaves [list [$leaf findITerm A] [list $x $y]]
        lappend added $leaf
    }

    # Add the driver of the leaves and join it to the nearest tree net
    # with room for one more load
    lassign [centroid $leaves] x y
    set driver [add_buffer $eco_driver_buffer $group $x $y]
    foreach leaf $leaves { [lindex $leaf 0] connect [[$driver findITerm X] getNet] }
    lappend added $driver
    set best ""
    foreach net $tree {
        if {[load_count $net] >= $eco_fanout} continue
        foreach iterm [$net getITerms] {
            lassign [pin_xy $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no net of reset $net_name has room for another load" }
    [$driver findITerm A] connect $best
    lappend rerouted [$best getName]
    puts [format "eco: reset %s: %d pins, %d leaf buffers, driver on %s %.1f um away" $net_name \
        [llength $pins] [llength $leaves] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr group
}

# Place the new buffers on free sites near their targets
set region {}
foreach target $eco_targets {
    lassign $target inst x y
    if {![llength $region]} { set region [list $x $y $x $y] }
    lassign $region x0 y0 x1 y1
    set region [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $region x0 y0 x1 y1
set reach [expr {70 * $dbu}]
set wires [start_wires $::env(START_DEF) [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
puts "eco: [llength $wires] wire shapes of the start layout on Metal1 and Metal2 near the edit"
place_on_free_sites $eco_targets $wires
check_placement
foreach target $eco_targets {
    lassign $target inst x y
    lassign [$inst getLocation] px py
    puts [format "eco: placed %s %.1f um from its target" [$inst getName] \
        [expr {(abs($px + [[$inst getMaster] getWidth] / 2 - $x) + abs($py - $y)) / double($dbu)}]]
}

# Route the new nets and the tree nets that took a driver
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
}
check_antennas -report_file $stage_dir/antenna.rpt
puts "eco: [llength $added] cells added, $removed tie cells removed, [detailed_route_num_drvs] router violations"

# Fill and save
filler_placement $fill_cells
check_placement
global_connect
write_db $stage_dir/final.odb.[pid]
file rename -force $stage_dir/final.odb.[pid] $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells $fill_cells $stage_dir/final.v
puts "flow: saved $stage_dir/final.odb"

# Time the layout on each corner's extracted wires
corner_parasitics
report_stage finish [list router_violations [detailed_route_num_drvs] unrouted_nets [unrouted_nets] \
    limit_violations [limit_violations] hold_buffers [llength [hold_buffers]] \
    eco_cells_added [llength $added] eco_cells_removed $removed]

# Report the recovery and removal paths through the new reset nets
set eco_nets [get_nets eco1_reset_*]
report_checks -through $eco_nets -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $stage_dir/eco_paths.setup.rpt
report_checks -through $eco_nets -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $stage_dir/eco_paths.hold.rpt
foreach path_delay {max min} {
    set paths [find_timing_paths -through $eco_nets -path_delay $path_delay -group_path_count 1]
    if {![llength $paths]} { error "eco: no timed path runs through the new reset nets" }
    puts [format "eco: worst %s slack through the new reset nets %.3f ns" $path_delay [get_property [lindex $paths 0] slack]]
}
