# c2c_strip floorplan

# Find the line-store SRAMs, SRAM 0 first
set srams [instances_of $sram_master]
if {[llength $srams] != 4} {
    error "floorplan: expected 4 instances of $sram_master, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Share the rows between the bands
# The center band holds the window and the datapath; the north and south
# bands hold the port registers and the capture flops of SRAMs 0 and 3.
set row 3.78
lassign $core_margin core_bottom core_top core_left core_right
set core_height [expr {$die_height - $core_bottom - $core_top}]
set pair_height [expr {2 * ceil($sram_height / $row) * $row}]
set band_rows [expr {int(($core_height - 2 * $pair_height) / $row)}]
set south_rows [expr {int(round(0.22 * $band_rows))}]
set north_rows [expr {int(round(0.22 * $band_rows))}]
set center_rows [expr {$band_rows - $south_rows - $north_rows}]
puts "floorplan: bands of $north_rows, $center_rows and $south_rows rows from north to south"

# Stack the SRAMs flush with the east side of the core
# The column west of them carries the traffic between the bands, since
# the SRAMs block Metal1 to Metal4.
set sram_x [snap [expr {$die_width - $core_right - $sram_width}] 0.48]
set y [expr {$core_bottom + $south_rows * $row}]
set slot_y {}
foreach orientation {R0 MX} {
    lappend slot_y $y $orientation
    set y [expr {$y + ceil($sram_height / $row) * $row}]
}
set center_bottom $y
set y [expr {$y + $center_rows * $row}]
set center_top $y
foreach orientation {R0 MX} {
    lappend slot_y $y $orientation
    set y [expr {$y + ceil($sram_height / $row) * $row}]
}

# SRAM 3 and 2 form the south pair, SRAM 1 and 0 the north pair
foreach sram [lreverse $srams] {y orientation} $slot_y {
    place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation $orientation -exact
    $sram setPlacementStatus FIRM
    puts "floorplan: [$sram getName] at $sram_x $y $orientation"
}
set column_width [expr {$sram_x - $core_left}]
puts "floorplan: column of [format %.2f $column_width] um west of the SRAMs"

# Place the pins
# Taps and the clock enter on the north edge above the column, lead and
# trail pairs on the west and east edges at the center band, and the
# reset, recipe, flag, status and scan ports leave south under the column.
set pitch 2.88
set taps [concat [port_bits tap_data*] [port_bits {tap_valid tap_sol tap_sof tap_commit}]]
place_edge_pins $taps north 40 $pitch
place_edge_pins clk north [expr {$sram_x - 20}] $pitch

set center_middle [expr {($center_bottom + $center_top) / 2}]
set leads [concat [port_bits lead_data*] [port_bits {lead_valid edge_lead}]]
place_edge_pins $leads west [expr {$center_middle - 9 * 2.52}] 2.52
set trails [concat [port_bits trail_data*] [port_bits trail_valid]]
place_edge_pins $trails east [expr {$center_middle - 9 * 2.52}] 2.52

set south [concat rst_n [port_bits cfg_we] [port_bits cfg_addr*] [port_bits cfg_wdata*] \
    [port_bits flag_valid] [port_bits flag_hit*] [port_bits flag_diff*] [port_bits flag_eol] \
    [port_bits stat_*] [port_bits {scan_en test_mode}] [port_bits scan_in*] [port_bits scan_out*]]
place_edge_pins $south south 40 $pitch

# Put the SRAM capture flops at the pins of their read data
# An SRAM gives its read data 5.2 ns after the clock, which leaves no time
# for a wire. The flops of each data bit stand in the rows in front of the
# pin edge, two rows for each load of the bit (even and odd bits apart,
# since a flop is wider than the pin pitch), and are fixed there.
proc place_level_cells {} {
    global srams core_margin macro_halo row
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_bottom [lindex $core_margin 0]
    set halo_y [lindex $macro_halo 1]
    set placed 0
    foreach sram $srams {
        set box [$sram getBBox]
        set pins_up [expr {[$sram getOrient] eq "MX"}]
        if {$pins_up} {
            set first_row [expr {int(ceil((([$box yMax] / double($dbu)) + $halo_y - $core_bottom) / $row - 1e-6))}]
            set step 1
        } else {
            set first_row [expr {int(floor((([$box yMin] / double($dbu)) - $halo_y - $core_bottom) / $row + 1e-6)) - 1}]
            set step -1
        }
        foreach iterm [$sram getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit]} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                    lappend loads [$load getInst]
                }
            }
            set index 0
            foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $loads] {
                set row_index [expr {$first_row + $step * (2 * $index + $bit % 2)}]
                set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
                set x [expr {round(($pin_x - $width / 2) / 0.48) * 0.48}]
                set y [expr {$core_bottom + $row_index * $row}]
                $flop setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
                $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $flop setPlacementStatus FIRM
                incr placed
                incr index
            }
        }
    }
    puts "floorplan: placed $placed SRAM capture flops at their pins"
}
