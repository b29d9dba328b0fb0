# Flow library: power grid

# Join every supply pin to VDD or VSS, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal1 straps evenly about the middle of the die
# A copy mirrored in x then puts each strap of a net onto a strap of the
# same net, so mirrored and plain placements share one top-level grid.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set strap_count [expr {floor(($die_width - $grid_strap_width) / $grid_strap_pitch)}]
set first_strap [expr {($die_width - $grid_strap_width - $strap_count * $grid_strap_pitch) / 2}]
puts "grid: TopMetal1 straps from x = [format %.2f $first_strap] at a pitch of $grid_strap_pitch"

# Core grid: Metal1 rails and TopMetal1 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_strap_width -pitch $grid_strap_pitch \
    -spacing [expr {$grid_strap_pitch / 2 - $grid_strap_width}] \
    -offset [expr {$first_strap + $grid_strap_width / 2 - $core_left}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: Metal5 straps across the SRAMs' supply pins on Metal4
foreach cell $macro_grid_cells {
    define_pdn_grid -name grid_$cell -macro -cells $cell -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid grid_$cell -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset [expr {$macro_strap_pitch / 4}] -starts_with POWER
    add_pdn_connect -grid grid_$cell -layers {Metal4 Metal5}
    add_pdn_connect -grid grid_$cell -layers {Metal5 TopMetal1}
}

pdngen
