# pienzara_c2c floorplan

set block [ord::get_db_block]
lassign $core_margin core_bottom core_top core_left core_right
set band_top [expr {$die_height - $core_top}]
set partition_y [expr {round(($core_bottom + $south_rows * $row) * 100) / 100.0}]
set partition_top [expr {round(($partition_y + $partition_height) * 100) / 100.0}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, channels of $channel_width um"
puts "floorplan: south band of $south_rows rows, north band of $north_rows rows"

# Place the partitions in a row, strip 0 at the west
# Strips 1 and 3 are mirrored, so that channel 1|2 carries the lead links
# and channels 0|1 and 2|3 the trail links.
set partition_x {}
foreach index {0 1 2 3} orientation {R0 MY R0 MY} {
    set x [expr {round(($channel_width + $index * $partition_span) * 100) / 100.0}]
    lappend partition_x $x
    place_macro -macro_name u_strip$index -location [list $x $partition_y] -orientation $orientation -exact
    set strip [$block findInst u_strip$index]
    $strip setPlacementStatus FIRM
    puts "floorplan: u_strip$index at [format %.2f $x] [format %.2f $partition_y] $orientation"
}

# Channel columns, west edge of each
set channel_x {}
foreach index {1 2 3} {
    lappend channel_x [expr {[lindex $partition_x $index] - $channel_width}]
}

# Place the queue SRAMs at the east end of the south band
# Mirrored about x, their pins face north into the band. The record pins
# leave between them, and SRAM 1 lines up with the east edge of strip 3.
set srams [instances_of $sram_master]
if {[llength $srams] != 2} {
    error "floorplan: expected 2 instances of $sram_master, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set sram_east_x [snap [expr {$die_width - $channel_width - $sram_width}] 0.48]
set sram_west_x [snap [expr {$sram_east_x - $sram_gap - $sram_width}] 0.48]
foreach sram $srams x [list $sram_west_x $sram_east_x] {
    place_macro -macro_name [$sram getName] -location [list $x $core_bottom] -orientation MX -exact
    $sram setPlacementStatus FIRM
    puts "floorplan: [$sram getName] at [format %.2f $x] [format %.2f $core_bottom] MX"
}

# Keep cells off the SRAM pin edges, so the router reaches every pin
set sram_top [expr {$core_bottom + $sram_height}]
foreach x [list $sram_west_x $sram_east_x] {
    create_blockage -region [list $x $sram_top [expr {$x + $sram_width}] [expr {$sram_top + $sram_pin_keepout}]]
}

# Place the pins
# Taps and the clock enter at the middle of the north edge, the records
# leave between the SRAMs, the AXI port sits on the west edge beside the
# register block, and the test ports on the west half of the south edge.
set middle [expr {$die_width / 2}]
set taps [concat [port_bits tap_data*] tap_valid tap_sol tap_sof]
set tap_start [expr {$middle - [llength $taps] * 2.88 / 2}]
place_edge_pins {rst_n clk} north [expr {$tap_start - 2 * 2.88}] 2.88
place_edge_pins $taps north $tap_start 2.88

set records [concat [port_bits rec_tdata*] rec_tvalid rec_tlast rec_tready]
set gap_middle [expr {$sram_west_x + $sram_width + $sram_gap / 2}]
place_edge_pins $records south [expr {$gap_middle - [llength $records] * 1.92 / 2}] 1.92

set axi [concat axi_clk axi_rst_n [port_bits s_axi_aw*] [port_bits s_axi_w*] [port_bits s_axi_b*] \
    [port_bits s_axi_ar*] [port_bits s_axi_r*]]
place_edge_pins $axi west [expr {$core_bottom + 6 * $row}] 1.68

set tests [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_edge_pins $tests south [expr {[lindex $partition_x 1] - $channel_width - 400}] 2.88

# Take the rows out of the channels below their heads
# The link registers take the top of each channel; the rest of it carries
# only the link wires down to the partition pins. Without rows it also
# has no rail vias, which would take a quarter of its vertical tracks.
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set head_y [expr {int(round(($partition_top - $link_fence_depth) * $dbu))}]
set removed 0
foreach piece [$block getRows] {
    set box [$piece getBBox]
    if {[$box yMax] > $head_y} continue
    foreach index {1 2 3} {
        set east [expr {int(round([lindex $partition_x $index] * $dbu))}]
        set west [expr {$east - int(round($channel_width * $dbu))}]
        if {[$box xMin] >= $west && [$box xMax] <= $east} {
            odb::dbRow_destroy $piece
            incr removed
            break
        }
    }
}
puts "floorplan: took $removed row pieces out of the channels"

# Keep the rows clear of the SRAM sides
# The SRAMs' buried n-layer and wells reach their side edges, and cells a
# halo of 0.48 um away broke the well spacing rules NW.b1, NBL.c and NBL.d.
set side_gap [expr {int(round($sram_side_gap * $dbu))}]
set trimmed 0
foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $side_gap}]
    set x1 [expr {[$box xMax] + $side_gap}]
    foreach piece [$block getRows] {
        set row_box [$piece getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set site [$piece getSite]
        set site_width [$site getWidth]
        lassign [$piece getOrigin] origin_x origin_y
        set name [$piece getName]
        set orient [$piece getOrient]
        set row_x1 [$row_box xMax]
        odb::dbRow_destroy $piece
        incr trimmed
        # Keep what lies west and east of the gap
        set west_sites [expr {($x0 - $origin_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width}]
        set east_sites [expr {($row_x1 - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}
puts "floorplan: trimmed $trimmed row pieces to $sram_side_gap um from the SRAM sides"
