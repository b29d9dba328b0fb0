# Flow library: input cells at their pins

# Move the one cell behind each input port beside its pin, and keep the
# repairs off the port's net and that cell. The pin's wire then stays on
# the pin's own layer, and a block's abstract states the input's gate
# there, where the level above routes to it.
proc hold_input_cells {} {
    set block [ord::get_db_block]
    lassign [box_corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set held 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        lassign [box_corners [$bterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
        set master [$inst getMaster]
        set x [expr {min(max(($pin_x0 + $pin_x1) / 2, $core_x0), $core_x1 - [$master getWidth])}]
        set y [expr {min(max(($pin_y0 + $pin_y1) / 2, $core_y0), $core_y1 - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr held
    }
    puts "flow: $held input cells moved beside their pins and held"
}

# Fix the held input cells in place once they are legal
proc fix_input_cells {} {
    set fixed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {![$net isDoNotTouch]} continue
        foreach term [$net getITerms] {
            if {[[$term getInst] isDoNotTouch]} {
                [$term getInst] setPlacementStatus FIRM
                incr fixed
            }
        }
    }
    puts "flow: $fixed input cells fixed in place"
}

proc box_corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
