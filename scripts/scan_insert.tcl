# Scan flop replacement and chain stitching

# Scan twin of each plain flop of the kit
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_high {sg13g2_tiehi L_HI}

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    $bterm getNet
}

proc scan_pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Replace every plain flop by its scan twin, keeping its name
# The kit's scan flops have two more pins, which odb's swapMaster refuses,
# so each flop is made anew and takes over the old one's nets.
proc scan_replace_flops {enable_port} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} continue
        set twin [$db findMaster [dict get $scan_twins $plain]]
        set name [$inst getName]
        set placed [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        if {$placed ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $placed
        }
        incr count
    }
    puts "scan: replaced $count flops by scan flops"
    return $count
}

# Clock port that reaches a flop, through clock gates, buffers and inverters
proc scan_clock_domain {inst} {
    set net [scan_pin_net $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Order flops along a serpentine through the core, in bands of rows
proc scan_serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_location $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
    lmap item [lsort -integer -index 0 $sorted] { lindex $item 3 }
}

# Net on an output pin, made if the pin has none
proc scan_output_net {inst pin label} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $label]
        $iterm connect $net
    }
    return $net
}

# Take a port off its tie cell so that a chain can drive it
proc scan_free_output {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        if {[llength [$net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads == 0} {
                foreach iterm [$net getITerms] {
                    set tie [$iterm getInst]
                    if {[llength [$tie getITerms]] <= 3} { odb::dbInst_destroy $tie }
                }
                if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            }
        }
    }
    return $bterm
}

# Stitch the scan flops into balanced chains by location
# Flops are grouped by clock domain, in the order of domains given, and
# a lockup latch on the launching clock is put where a chain changes
# domain. avoid_last holds name patterns of flops that must not end a
# chain, such as synchronizer first stages.
proc scan_stitch {chains in_format out_format domains avoid_last band} {
    global scan_twins scan_lockup_cell scan_tie_high
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set scan_masters [dict values $scan_twins]

    # Collect the flops of each domain
    set by_domain {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set domain [scan_clock_domain $inst]
        if {$domain ni $domains} { error "scan: [$inst getName] is clocked from '$domain', not one of $domains" }
        dict lappend by_domain $domain $inst
    }
    set ordered {}
    foreach domain $domains {
        if {![dict exists $by_domain $domain]} continue
        foreach inst [scan_serpentine [dict get $by_domain $domain] [expr {$band * $dbu}]] {
            lappend ordered [list $inst $domain]
        }
    }

    # Cut the order into chains that differ by one flop at most
    set total [llength $ordered]
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # Move a flop that must not end the chain one place forward
        set last [lindex $members end 0]
        foreach pattern $avoid_last {
            if {[string match $pattern [$last getName]]} {
                set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
                break
            }
        }

        set net [scan_port_net [format $in_format $chain]]
        set previous ""
        set index 0
        foreach member $members {
            lassign $member inst domain
            if {$previous ne ""} {
                lassign $previous prior prior_domain
                set net [scan_output_net $prior Q scan_${chain}_$index]
                if {$domain ne $prior_domain} {
                    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_$chain]
                    set tie [odb::dbInst_create $block [$db findMaster [lindex $scan_tie_high 0]] scan_lockup_tie_$chain]
                    set high [odb::dbNet_create $block scan_lockup_high_$chain]
                    [$tie findITerm [lindex $scan_tie_high 1]] connect $high
                    [$latch findITerm RESET_B] connect $high
                    [$latch findITerm GATE_N] connect [scan_pin_net $prior CLK]
                    [$latch findITerm D] connect $net
                    set net [odb::dbNet_create $block scan_lockup_q_$chain]
                    [$latch findITerm Q] connect $net
                    lassign [scan_location $prior] x y
                    $latch setLocation $x $y
                    $tie setLocation $x $y
                    $latch setPlacementStatus PLACED
                    $tie setPlacementStatus PLACED
                    puts "scan: chain $chain changes from $prior_domain to $domain at [$inst getName], lockup latch added"
                }
            }
            [$inst findITerm SCD] connect $net
            set previous $member
            incr index
        }
        set out [scan_free_output [format $out_format $chain]]
        $out connect [scan_output_net [lindex $previous 0] Q scan_${chain}_out]
        lappend lengths [llength $members]
    }
    puts "scan: $total flops in $chains chains of [join $lengths {, }]"
    return $lengths
}
