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

# Give every load of a tie cell a tie cell of its own
# Synthesis shares one tie cell of each kind across the die, among them
# the zero lead pairs of strips 0 and 3 at both ends.
proc eco_place {} {
    repair_tie_fanout sg13g2_tielo/L_LO
    repair_tie_fanout sg13g2_tiehi/L_HI
}

# Put a delay cell behind each flag and status output of the partitions
# The top's registers of clk sit up to 0.5 ns after the partitions' mean
# arrival (flat timing, top runs 5 to 13), since the tree balances them
# against each partition's latest register. That left the flags' min
# budget of 0.05 ns short by up to 0.07 ns and the status outputs' of
# 0.2 ns by up to 0.05 ns at the fast corner. Both groups have over 0.9 ns
# of their max budgets to spare.
proc eco_cts {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells {flag sg13g2_dlygate4sd3_1 stat sg13g2_dlygate4sd1_1}
    set counts {flag 0 stat 0}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::partition_master} continue
        foreach iterm [$inst getITerms] {
            set group [lindex [split [[$iterm getMTerm] getName] _] 0]
            if {![dict exists $cells $group]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            insert_buffer -net [$net getName] -buffer_cell [dict get $cells $group] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${group}_delay -net_name ${group}_delay
            dict incr counts $group
        }
    }
    puts "flow: [dict get $counts flag] flag and [dict get $counts stat] status outputs of the partitions given a delay cell"
    if {[dict get $counts flag] == 0 || [dict get $counts stat] == 0} { error "flow: no flag or status output of a partition found" }
}
