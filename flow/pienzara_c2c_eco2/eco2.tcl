# ECO 2: the REVISION register in metal

# The edit runs in a session read from the finished DEF of ECO 1. Every net
# that the edit leaves alone becomes a special net whose wires are special
# wires, so that the router takes them as fixed shapes and routes only the
# changed nets. Their wiring is then spliced into ECO 1's DEF.
source flow/lib/common.tcl
read_def $::env(START_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find a register by its synthesized name
proc register_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        regsub {\$_\w+_$} [string map {\\[ [ \\] ]} [$inst getName]] {} base
        if {$base eq $name} { return $inst }
    }
    error "eco: no register $name"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Place of a net's driver, or of its port where a port drives it
proc driver_xy {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} { return [pin_xy $driver] }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
    list $x $y
}

# Highest routing layer of a net's wires, by its number
proc top_wire_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# Copies of a signal, or of its complement: nets joined to it through
# buffers and inverters, either way, each with a flag for a copy behind a
# hold buffer
proc net_copies {net {invert 0}} {
    set nets [list [list $net 0 0]]
    set seen [list $net]
    set copies {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] current inverted delayed
        if {$inverted == $invert} { lappend copies [list $current $delayed] }
        set steps {}
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set hold [string match sg13g2_dlygate* $master]
            if {[string match sg13g2_buf_* $master] || $hold} {
                set flip 0
                set input [$inst findITerm A]
                set output [$inst findITerm X]
            } elseif {[string match sg13g2_inv_* $master]} {
                set flip 1
                set input [$inst findITerm A]
                set output [$inst findITerm Y]
            } else {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend steps [$output getNet] $flip [expr {$delayed || $hold}]
            } else {
                lappend steps [$input getNet] $flip $delayed
            }
        }
        foreach {next flip late} $steps {
            if {$next eq "NULL" || [lsearch -exact $seen $next] >= 0 || [llength [$next getBTerms]]} continue
            lappend seen $next
            lappend nets [list $next [expr {$inverted ^ $flip}] $late]
        }
    }
    if {![llength $copies]} { error "eco: no copy of [expr {$invert ? {the complement of } : {}}][$net getName]" }
    return $copies
}

# Pick the nearest copy of a signal that has room for one more load
# within the kit's fanout limit of 8 and whose wires lie on the fix's
# layers, and one behind a hold buffer only if it is 500 um nearer
proc nearest_copy {copies x y} {
    global eco2_top_level dbu
    set best ""
    foreach copy $copies {
        lassign $copy net delayed
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        if {$loads >= 8} continue
        set penalty [expr {([top_wire_layer $net] <= $eco2_top_level ? 0 : 1000000000) + ($delayed ? 500 * $dbu : 0)}]
        foreach iterm [$net getITerms] {
            lassign [pin_xy $iterm] px py
            set cost [expr {abs($px - $x) + abs($py - $y) + $penalty}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "eco: no copy of [[lindex $copies 0 0] getName] has room for another load" }
    return $best
}

set eco2_top_level [[$tech findLayer $eco2_top_layer] getRoutingLevel]

# Resolve the inputs that do not depend on the spare's place
# A register's next state is taken ahead of its hold buffer, if it has one,
# so that the new logic passes through that buffer too.
set gates [dict create]
set sinks [dict create]
set near [dict create]
foreach {name master pins} $eco2_gates {
    dict for {pin source} $pins {
        if {$pin eq "near"} {
            set net [$block findNet $source]
            if {$net ne "NULL"} {
                dict set near $name [pin_xy [net_driver $net]]
            } else {
                dict set near $name [pin_xy [[register_inst $source] findITerm CLK]]
            }
        } elseif {[string match D:* $source]} {
            set register [register_inst [string range $source 2 end]]
            set sink [$register findITerm D]
            set driver [net_driver [$sink getNet]]
            set next_state [$sink getNet]
            if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
                set sink [[$driver getInst] findITerm A]
                set next_state [$sink getNet]
            } elseif {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
                      && [string match hold* [[$driver getInst] getName]] && [llength [[$sink getNet] getITerms]] == 2} {
                # Take the place of a hold chain's closing buffer, which is
                # then left without load: the gate's own stage stands for it
                # at the fast corner, and the chain's delay stays on the path
                set next_state [[[$driver getInst] findITerm A] getNet]
            }
            dict set sinks $name $sink
            dict set gates $name $pin [list net $next_state [pin_xy $sink]]
        } elseif {[string match P:* $source]} {
            set port [$block findBTerm [string range $source 2 end]]
            if {$port eq "NULL"} { error "eco: no port [string range $source 2 end]" }
            set loads [lmap iterm [[$port getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} { error "eco: port [$port getName] has [llength $loads] loads, not its one input buffer" }
            set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            dict set gates $name $pin [list copies [net_copies $net]]
        } elseif {[string match @* $source]} {
            dict set gates $name $pin [list gate [string range $source 1 end]]
        } else {
            set invert [string match ~* $source]
            set net [$block findNet [string trimleft $source ~]]
            if {$net eq "NULL"} { error "eco: no net [string trimleft $source ~]" }
            dict set gates $name $pin [list copies [net_copies $net $invert]]
        }
    }
}

# Choose a free spare for each gate, nearest the pins it joins, or nearest
# the register whose next state it takes, since that path was timed
# without it
# A spare on the list of avoided spares is left out: an earlier attempt
# found a held wire over one of its pins that left the router no way in.
set avoided {}
if {[file exists $stage_dir/avoided.txt]} {
    set avoided [split [string trim [read [set handle [open $stage_dir/avoided.txt]]]] \n]
    close $handle
    puts "eco: avoiding [join $avoided {, }]"
}
set used {}
set spare_at [dict create]
foreach {name master pins} $eco2_gates {
    set points {}
    dict for {pin source} [dict get $gates $name] {
        switch [lindex $source 0] {
            net    { lappend points [lindex $source 2] }
            gate   { lappend points [dict get $spare_at [lindex $source 1]] }
            copies { lappend points [driver_xy [lindex $source 1 0 0]] }
        }
    }
    if {[dict exists $sinks $name]} {
        set points [list [pin_xy [dict get $sinks $name]]]
    } elseif {[dict exists $near $name]} {
        set points [list [dict get $near $name]]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $used $inst] >= 0 || [lsearch -exact $avoided [$inst getName]] >= 0} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] ne "NULL"} continue
        lassign [pin_xy $output] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $master for $name" }
    lappend used $best
    dict set spare_at $name [pin_xy [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]]
    dict set spare_of $name $best
    puts [format "eco: %s takes %s (%s), %.1f um from its target" $name [$best getName] $master \
        [expr {$best_distance / double($dbu)}]]
}

# Join the spares, and note every net whose pins change
set changed {}
proc note_changed {net} {
    global changed
    if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} { lappend changed $net }
}
set plan [open $stage_dir/plan.txt w]
foreach {name master pins} $eco2_gates {
    set spare [dict get $spare_of $name]
    lassign [dict get $spare_at $name] sx sy
    set output [lindex [lmap iterm [$spare getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [odb::dbNet_create $block eco2_$name]
    $output connect $net
    note_changed $net
    dict for {pin source} [dict get $gates $name] {
        switch [lindex $source 0] {
            net    { set target [lindex $source 1] }
            gate   { set target [$block findNet eco2_[lindex $source 1]] }
            copies { set target [nearest_copy [lindex $source 1] $sx $sy] }
        }
        set iterm [$spare findITerm $pin]
        note_changed [$iterm getNet]
        $iterm disconnect
        $iterm connect $target
        note_changed $target
        puts $plan [format "%-18s %-24s %-3s %s" $name [$spare getName] $pin [$target getName]]
    }
    if {[dict exists $sinks $name]} {
        set sink [dict get $sinks $name]
        $sink disconnect
        $sink connect $net
        puts $plan [format "%-18s %-24s out drives %s/%s" $name [$spare getName] [[$sink getInst] getName] [[$sink getMTerm] getName]]
    }
}
foreach net $changed {
    set level [top_wire_layer $net]
    puts $plan [format "changed %-32s wires up to %s" [$net getName] [expr {$level ? [[$tech findRoutingLayer $level] getName] : "none"}]]
}
close $plan
puts "eco: [llength $used] spare cells take the fix; [llength $changed] nets change their pins"

# Hold every other net's wires as special wires
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] vx vy
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $vx $vy NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as special wiring"
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Highest routing layer of a held net's special wires
proc top_held_layer {net} {
    set top 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            set top [expr {max($top, [$layer getRoutingLevel])}]
        }
    }
    return $top
}

# Route the changed nets on the fix's layers
# Where the router cannot meet a rule beside a held wire, that neighbour is
# released and routed again with the changed nets, as long as its wires lie
# on the fix's layers; up to three rounds.
set_routing_layers -signal $eco2_bottom_layer-$eco2_top_layer
set released {}
for {set round 1} {1} {incr round} {
    global_route -allow_congestion
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $eco2_bottom_layer \
        -top_routing_layer $eco2_top_layer -verbose 0
    set violations [detailed_route_num_drvs]
    puts "eco: round $round, [expr {[llength $changed] + [llength $released]}] nets routed, $violations router violations"
    if {$violations == 0 || $round == 3} break
    set neighbours {}
    set report [open $stage_dir/drc.rpt]
    foreach line [split [read $report] \n] {
        if {![regexp {srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![string match net:* $source]} continue
            set net [$block findNet [string range $source 4 end]]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $neighbours $net] < 0} {
                lappend neighbours $net
            }
        }
    }
    close $report
    set count 0
    foreach net $neighbours {
        if {[top_held_layer $net] > $eco2_top_level} {
            puts "eco: [$net getName] reaches above $eco2_top_layer and stays held"
            continue
        }
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        set held_nets [lsearch -all -inline -not -exact $held_nets $net]
        lappend released $net
        puts "eco: released [$net getName] to be routed again"
        incr count
    }
    if {$count == 0} break
}

# Avoid the spares beside the violations left, in the next attempt
if {$violations} {
    set report [open $stage_dir/drc.rpt]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
    close $report
    set near {}
    foreach {match x0 y0 x1 y1} $boxes {
        foreach inst $used {
            set box [$inst getBBox]
            if {[$box xMin] < ($x1 + 1) * $dbu && ($x0 - 1) * $dbu < [$box xMax] &&
                [$box yMin] < ($y1 + 1) * $dbu && ($y0 - 1) * $dbu < [$box yMax] && [lsearch -exact $near [$inst getName]] < 0} {
                lappend near [$inst getName]
            }
        }
    }
    if {[llength $near]} {
        set handle [open $stage_dir/avoided.txt a]
        foreach name $near { puts $handle $name }
        close $handle
        puts "eco: the violations lie on [join $near {, }], avoided from the next attempt"
        exit 3
    }
    error "eco: the router left $violations violations, see $stage_dir/drc.rpt"
}
set record [open $stage_dir/router_violations.txt w]
puts $record $violations
close $record
set list [open $stage_dir/nets.txt w]
foreach net [concat $changed $released] { puts $list [$net getName] }
close $list
puts "eco: [llength $changed] changed nets and [llength $released] released neighbours routed"

# Write the routed nets, with the held wires dropped
# The held wires are ECO 1's and are taken from its DEF, which keeps them
# as they were drawn.
foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $stage_dir/changes.def
