# pienzara_c2c steps after the stock ones

# Make a placement region and put the cells that match into its group
proc band_group {name boxes patterns} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: group $name holds $count cells"
    if {$count == 0} { error "floorplan: group $name matches no cell" }
}

# Fence the channel heads for their link registers, once the scan flops stand
# The placer keeps every other cell out of a group's boxes, so the rest
# of the top is guided by its pins and partitions alone and is checked
# after placement. The fence covers only the top of each channel: link
# registers further down drew the reversing buffers after them, and the
# placer then pushed those out of the channel into the south band.
proc eco_floorplan {} {
    global partition_top channel_x channel_width link_fence_depth
    global sram_west_x sram_east_x sram_top sram_width sram_pin_keepout row capture_rows core_bottom
    global die_width band_top control_reach control_rows
    foreach channel {01 12 23} west_x $channel_x {
        set column [list $west_x [expr {$partition_top - $link_fence_depth}] [expr {$west_x + $channel_width}] $partition_top]
        band_group links_$channel [list $column] \
            [list u_overlap$channel.west_link* u_overlap$channel.east_link* u_overlap$channel.link_valid*]
    }

    # Keep the line control of tap staging and the core reset synchronizer
    # in the north band, in its top rows about the middle
    # Left free, they followed the line-start outputs into the south band,
    # away from the tap pins and the delay lines that they steer.
    set middle [expr {$die_width / 2}]
    set control [list [expr {$middle - $control_reach}] [expr {$band_top - $control_rows * $row}] \
        [expr {$middle + $control_reach}] $band_top]
    set patterns {}
    foreach name {in_valid in_sol in_sof spacing line_open pair_count sof_pending line_discard
                  valid_s sol_s sof_s commit_s head_s tail_s} {
        lappend patterns u_tap_stage.$name*
    }
    band_group tap_control [list $control] [concat $patterns u_sync_core.*]

    # Line the read capture registers along the pin edge of their SRAM
    # Left free, they gathered at the SRAM corners next to the record pins,
    # and the read data then crowded the rows there.
    set y0 [expr {$core_bottom + ceil(($sram_top + $sram_pin_keepout - $core_bottom) / $row - 1e-6) * $row}]
    set y1 [expr {$y0 + $capture_rows * $row}]
    foreach side {even odd} x [list $sram_west_x $sram_east_x] {
        band_group capture_$side [list [list $x $y0 [expr {$x + $sram_width}] $y1]] [list u_record_queue.${side}_capture*]
    }
}

# Give each partition pin its buffer, before repair, so that the repairs
# and the tree work around them
proc eco_place {} {
    partition_pin_buffers
    hold_status_next_states
}

# Keep hold repair off the next states of the sticky status registers
# Their D pins take the partitions' status outputs, which have 4.0 ns of
# the period at the top, and the mask from the AXI registers, whose path
# is short. A delay cell at D slowed the status path of u_strip0 to
# 4.12 ns (top run 30); with the D nets dont_touch, hold repair puts its
# delay cells on the short paths instead.
proc hold_status_next_states {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {u_recipe_bus.status[[]*} [string map {\\ {}} [$inst getName]]]} continue
        set pin [$inst findITerm D]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        [$pin getNet] setDoNotTouch 1
        incr count
    }
    puts "flow: $count status register next states held from repair"
    if {$count != 7} { error "flow: $count status registers found, not 7" }
}

# Put a buffer beside each partition pin that the settings name
# The buffer and its short net to the pin are left untouched by every
# later repair: an input's buffer stays the stated driver, with only its
# own net as the load, and an output pin drives only its buffer's input.
# Left free, an output's buffer was sized down to sg13g2_buf_1 on a
# status path with slack to spare, which then took the top 43 ps over
# the status outputs' max budget (top run 25).
proc partition_pin_buffers {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts {}
    set ties 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::partition_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set base [regsub {\[.*$} $pin ""]
            set entry {}
            foreach {patterns direction cell} $::partition_pin_buffers {
                foreach pattern $patterns {
                    if {[string match $pattern $base]} { set entry [list $direction $cell $pattern] }
                }
            }
            if {$entry eq ""} continue
            lassign $entry direction cell pattern
            if {($direction eq "input") != [$iterm isInputSignal]} {
                error "flow: $pin of [$inst getName] is not an $direction"
            }
            if {$direction eq "input"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
                }
                if {[string match sg13g2_tie* $driver]} {
                    incr ties
                    continue
                }
            }
            lassign [$iterm getAvgXY] found x y
            set at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            set name [regsub -all {[^A-Za-z0-9]} $base _]_pin
            if {$direction eq "input"} {
                set buffer [insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $cell \
                    -location $at -buffer_name $name -net_name $name]
            } else {
                set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location $at \
                    -buffer_name $name -net_name $name]
            }
            set_dont_touch $buffer
            set stub [$iterm getNet]
            if {[llength [$stub getITerms]] != 2 || [llength [$stub getBTerms]] != 0} {
                error "flow: the net at [$inst getName]/$pin holds more than the pin and its buffer"
            }
            set_dont_touch [$stub getName]
            dict incr counts $direction
        }
    }
    puts "flow: buffers at [dict get $counts input] input and [dict get $counts output] output pins of the partitions;\
        $ties inputs held by tie cells left as they are"
}

# Balance the clocks again on the first global routes
# The tree is built and balanced on wires estimated from placement, and
# the routed clk tree came out about 0.3 ns (slow) and 0.17 ns (fast)
# later than that estimate against the compact axi_clk tree, and one
# partition's clk pin 0.28 ns earlier than the others' (top run 18). The
# global routes are close to the routed wires, so each partition whose
# port registers arrive before the top's own registers at the slow corner
# gets buffers ahead of its clk pin, and axi_clk gets more buffers in its
# chain until its mean arrival trails clk's by the setting axi_clock_lag
# at the fast corner, where the crossings' hold is decided.
proc eco_global_route_first {} {
    global_route -start_incremental
    balance_top_clock global
    balance_partition_clocks global
    balance_axi_clock global
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# The insertion that a partition's view gives at a corner, for the edge
# that reaches its clk pin
# The view's clock tree path is a table over the edge at the pin; read at
# its sharpest edge it stood 57 ps short of the 0.13 ns edge that the top
# gives, and the partitions' port registers came out up to 0.1 ns after
# the top's registers (top run 27).
proc view_insertion {corner pin} {
    foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {![regexp "cell\\s*\\(\\s*\"?$::partition_master\"?\\s*\\)" $text]} continue
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]+)"} $text -> template values]} {
            error "flow: no clock tree path in $lib"
        }
        set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}
        if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
            error "flow: no index of $template in $lib"
        }
        set slews [split $index ,]
        set values [split $values ,]
        set slew [get_property $pin slew_max]
        set last [expr {[llength $slews] - 1}]
        for {set k 1} {$k < $last && $slew > [lindex $slews $k]} {incr k} {}
        set x0 [lindex $slews [expr {$k - 1}]]
        set x1 [lindex $slews $k]
        set y0 [lindex $values [expr {$k - 1}]]
        set y1 [lindex $values $k]
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    error "flow: no view of $::partition_master at the $corner corner"
}

# Re-estimate the clocks after a buffer went in
# On global routes the new nets are routed and the estimate renewed. On
# extracted wires a round's routing is open, and the few short nets that
# are new go without parasitics until the round's extraction.
proc clock_estimate {wires} {
    if {$wires eq "global"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
}

# Clock arrival midway between early and late at a pin, at a corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "flow: no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# How far the top's registers trail a partition's port registers at the
# slow corner
proc partition_clock_gap {pin} {
    expr {[mean_clock_arrival clk slow] - [pin_arrival $pin slow] - [view_insertion slow $pin]}
}

# How far axi_clk's mean arrival falls short of its lag behind clk's at
# the fast corner
proc axi_clock_gap {} {
    expr {[mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast] + $::axi_clock_lag}
}

# Partitions whose pins stopped at their limit short of balance
set ::pins_at_limit [dict create]

proc balance_partition_clocks {wires} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [get_cells -filter "ref_name == $::partition_master" *] {
        set name [get_full_name $inst]
        set pin [get_pins $name/clk]
        set added 0

        # Take delay back while the pin stands past its limit
        set removed 0
        set limit [expr {$::partition_clock_pin_limit - $::partition_clock_pin_margin}]
        while {[pin_arrival $pin slow] > $limit} {
            set delays [get_cells -quiet ${name}_clk_delay*]
            if {![llength $delays]} break
            remove_buffers [get_full_name [lindex $delays end]]
            clock_estimate $wires
            incr removed
        }
        if {$removed} {
            puts [format "clock: %d delay buffers taken back ahead of %s/clk, which stood past its limit of %.2f ns" \
                $removed $name $::partition_clock_pin_limit]
        }

        dict unset ::pins_at_limit $name
        while 1 {
            set gap [partition_clock_gap $pin]
            if {$gap <= $::clock_balance_tolerance || $added >= 8} break
            lassign [[[ord::get_db_block] findITerm $name/clk] getAvgXY] found x y
            set delay [insert_buffer -load_pins $pin -buffer_cell $::partition_clock_cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10}]] \
                -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay]
            clock_estimate $wires

            # Take the buffer back where it brings the pin past its limit
            if {[pin_arrival $pin slow] > $limit} {
                remove_buffers [get_full_name $delay]
                clock_estimate $wires
                set gap [partition_clock_gap $pin]
                puts [format "clock: %s/clk stops at its limit of %.2f ns, %.3f ns short of balance" \
                    $name $::partition_clock_pin_limit $gap]
                dict set ::pins_at_limit $name 1
                break
            }
            incr added
        }
        puts [format "clock: %d buffers of %s ahead of %s/clk on %s wires leave the top's registers %.3f ns after its port registers at the slow corner" \
            $added $::partition_clock_cell $name $wires $gap]
    }
}

# Delay the top's own tree while its registers lead a partition's port
# registers at the slow corner, by buffers after the tree's root buffer
proc balance_top_clock {wires} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set root [lindex [get_cells clk_root*] 0]
    set odb_root [[ord::get_db_block] findInst [get_full_name $root]]
    lassign [$odb_root getLocation] x y
    set at [list [expr {$x / double($dbu) + 20}] [expr {$y / double($dbu)}]]
    set added 0
    while {$added < 40} {
        set lead 0.0
        foreach inst [get_cells -filter "ref_name == $::partition_master" *] {
            set gap [partition_clock_gap [get_pins [get_full_name $inst]/clk]]
            if {-$gap > $lead} { set lead [expr {-$gap}] }
        }
        if {$lead <= $::clock_balance_tolerance} break
        set net [[[$odb_root findITerm X] getNet] getName]
        insert_buffer -net $net -buffer_cell $::clock_balance_cell -location $at \
            -buffer_name clk_top_delay -net_name clk_top_delay
        incr added
        if {$wires eq "placement"} { estimate_parasitics -placement } else { clock_estimate $wires }
    }
    puts [format "clock: %d buffers of %s after clk_root on %s wires leave the top's registers %.3f ns before the partitions' port registers at the slow corner at most" \
        $added $::clock_balance_cell $wires $lead]
}

proc balance_axi_clock {wires} {
    set axi_port [[ord::get_db_block] findBTerm axi_clk]
    lassign [$axi_port getFirstPinLocation] found port_x port_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set at [list [expr {$port_x / double($dbu) + 30}] [expr {$port_y / double($dbu)}]]
    set added 0
    while {[axi_clock_gap] > $::clock_balance_tolerance && $added < 20} {
        set net [[$axi_port getNet] getName]
        insert_buffer -net $net -buffer_cell $::clock_balance_cell -location $at \
            -buffer_name axi_clk_delay -net_name axi_clk_delay
        incr added
        clock_estimate $wires
    }
    puts [format "clock: %d more buffers of %s after axi_clk on %s wires put its mean arrival %.3f ns after clk's at the fast corner and %.3f ns at the slow one" \
        $added $::clock_balance_cell $wires [expr {[mean_clock_arrival axi_clk fast] - [mean_clock_arrival clk fast]}] \
        [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}]]
}

# Whether the clocks stand balanced on the extracted wires of a routed round
proc eco_routed_clocks_met {} {
    set worst [axi_clock_gap]
    foreach inst [get_cells -filter "ref_name == $::partition_master" *] {
        if {[dict exists $::pins_at_limit [get_full_name $inst]]} continue
        set gap [partition_clock_gap [get_pins [get_full_name $inst]/clk]]
        if {$gap > $worst} { set worst $gap }
    }
    puts [format "clock: on the extracted wires the clocks fall %.3f ns short of balance at worst" $worst]
    expr {$worst <= $::clock_balance_tolerance}
}

# Balance the clocks again on the extracted wires, ahead of a routed
# round's repairs
proc eco_routed_round {} {
    balance_top_clock extracted
    balance_partition_clocks extracted
    balance_axi_clock extracted
}
