# pienzara_c2c power grid

# Join every supply pin to VDD or VSS, SRAM and partition pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Center a TopMetal1 strap pair in the west margin
# The span of a partition and its channel is a whole number of pitches,
# so the same phase puts a pair in every channel and in the east margin.
# The offset names the center line of the first strap.
set pair_width [expr {2 * $band_strap_width + $band_strap_spacing}]
lassign $core_margin core_bottom core_top core_left core_right
set pair_offset [expr {$channel_width / 2 - $pair_width / 2 + $band_strap_width / 2 - $core_left}]

# Core grid: Metal1 rails, TopMetal1 pairs in the bands and channels, and
# TopMetal2 straps across the whole die
# The TopMetal2 straps are 10 um wide and 8 um apart, over the 5 um that
# such wide lines need where they run side by side.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -spacing $band_strap_spacing \
    -pitch $band_strap_pitch -offset $pair_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset [expr {$top_strap_pitch / 4}] \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the supply pins on Metal4
define_pdn_grid -name grid_$sram_master -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid grid_$sram_master -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid grid_$sram_master -layers {Metal4 Metal5}
add_pdn_connect -grid grid_$sram_master -layers {Metal5 TopMetal1}

# Partition grid: the TopMetal2 straps land on its TopMetal1 pins
define_pdn_grid -name grid_$partition_master -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid grid_$partition_master -layers {TopMetal1 TopMetal2}

pdngen

# Feed the grid at both ends of each TopMetal2 strap
# The block's supply pins are the last feed_length microns of every strap
# at the west and east edges.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set feed [expr {int(round($feed_length * $dbu))}]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set count 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $top_layer} continue
            foreach {x0 x1} [list [$shape xMin] [expr {[$shape xMin] + $feed}] [expr {[$shape xMax] - $feed}] [$shape xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_layer $x0 [$shape yMin] $x1 [$shape yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "grid: $net_name fed at $count TopMetal2 strap ends"
}
