# Top floorplan and scan check

# Read the placed layout and the level's settings
set level $::env(LEVEL)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/place/place.def"}]
source flow/$level/setup.tcl

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def
puts "check: $def"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0
set items 0

proc result {ok item text} {
    incr ::items
    puts [format "check: %-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failures }
}

proc box_um {box} {
    list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
         [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

proc um {value} {
    format %.2f $value
}

proc same {a b} {
    expr {abs($a - $b) < 0.005}
}

# Overlap with any of the boxes, shared edges aside
proc overlaps_any {box boxes} {
    lassign $box ax0 ay0 ax1 ay1
    foreach other $boxes {
        lassign $other bx0 by0 bx1 by1
        if {$ax0 < $bx1 - 0.01 && $ax1 > $bx0 + 0.01 && $ay0 < $by1 - 0.01 && $ay1 > $by0 + 0.01} { return 1 }
    }
    return 0
}

# Sort the partitions, the SRAMs and the standard cells
set partitions {}
set srams {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
    } elseif {[$master getName] eq $sram_master} {
        lappend srams $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
        if {![$master isFiller]} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# Derive the places from the settings
lassign $core_margin core_bottom core_top core_left core_right
set south_band [expr {round(($core_bottom + $south_rows * $row) * 100) / 100.0}]
set north_band [expr {round(($core_top + $north_rows * $row) * 100) / 100.0}]

# Check the die size
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
result [expr {[same $die_x0 0] && [same $die_y0 0] && [same $die_x1 $die_width] && [same $die_y1 $die_height]}] die \
    "[um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um (derived [um $die_width] x [um $die_height] um)"

# Check the partitions' order, orientation and place
set names {}
set orients {}
set misplaced {}
set index 0
foreach inst $partitions {
    lassign [box_um [$inst getBBox]] x0 y0
    set x [expr {round(($channel_width + $index * $partition_span) * 100) / 100.0}]
    incr index
    lappend names [$inst getName]
    lappend orients [$inst getOrient]
    if {![same $x0 $x] || ![same $y0 $south_band]} {
        lappend misplaced "[$inst getName] at [um $x0], [um $y0] (derived [um $x], [um $south_band])"
    }
}
result [expr {$names eq $partition_instances && $orients eq $partition_orientations && [llength $misplaced] == 0}] partitions \
    "[llength $partitions] of $partition_master west to east: $names, orientations $orients (wanted $partition_orientations), [llength $misplaced] off their derived place [join $misplaced {; }]"

# Measure the channels and side margins
set edges [list $die_x0]
foreach inst $partitions {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend edges $x0 $x1
}
lappend edges $die_x1
set widths {}
set bad_widths 0
foreach {west east} $edges {
    set width [expr {$east - $west}]
    lappend widths [um $width]
    if {![same $width $channel_width] || $width > $channel_limit + 0.005} { incr bad_widths }
}
result [expr {[llength $widths] == [llength $partition_instances] + 1 && $bad_widths == 0 && $channel_width <= $channel_limit}] channels \
    "[llength $widths] channels west to east of [join $widths {, }] um (derived [um $channel_width] um, at most [um $channel_limit] um), $bad_widths off"

# Measure the south and north bands
set bottoms {}
set tops {}
foreach inst $partitions {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend bottoms $y0
    lappend tops $y1
}
if {[llength $partitions]} {
    set south [expr {[tcl::mathfunc::min {*}$bottoms] - $die_y0}]
    set north [expr {$die_y1 - [tcl::mathfunc::max {*}$tops]}]
} else {
    set south 0.0
    set north 0.0
}
result [expr {[same $south $south_band] && [same $north $north_band]}] bands \
    "south band [um $south] um (derived [um $south_band] um, $south_rows rows and a margin row), north band [um $north] um (derived [um $north_band] um, $north_rows rows and a margin row)"

# Check the queue SRAMs
# The east SRAM lines up with the east edge of strip 3 and the west one
# stands the record pin gap further west, both snapped to the site grid.
set sram_width 0.0
if {[llength $srams]} {
    set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / $dbu}]
}
set east_x [expr {floor(($die_width - $channel_width - $sram_width) / 0.48 + 1e-6) * 0.48}]
set west_x [expr {floor(($east_x - $sram_gap - $sram_width) / 0.48 + 1e-6) * 0.48}]
set places {}
set misplaced {}
set orients {}
foreach inst $srams x [list $west_x $east_x] {
    if {$inst eq ""} break
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend orients [$inst getOrient]
    lappend places "[um $x0], [um $y0]"
    if {$x eq "" || ![same $x0 $x] || ![same $y0 $core_bottom] || $y1 > $south_band + 0.005} {
        lappend misplaced [$inst getName]
    }
}
set wanted_orients [lrepeat [llength $srams] $sram_orientation]
result [expr {[llength $srams] == 2 && [llength $misplaced] == 0 && $orients eq $wanted_orients}] "queue SRAMs" \
    "[llength $srams] of $sram_master at [join $places {; }] (derived [um $west_x], [um $core_bottom]; [um $east_x], [um $core_bottom]), orientations $orients (wanted $sram_orientation), [llength $misplaced] off their place [join $misplaced {, }]"

# Find rows and cells in the halos and blockages
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst [concat $partitions $srams] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [box_um [$blockage getBBox]] }
}
set row_intruders 0
foreach piece [$block getRows] {
    incr row_intruders [overlaps_any [box_um [$piece getBBox]] $keepouts]
}
set cell_intruders 0
set blocked_cells 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    incr cell_intruders [overlaps_any $box $keepouts]
    incr blocked_cells [overlaps_any $box $blockages]
}
result [expr {$row_intruders + $cell_intruders + $blocked_cells == 0 && [llength $keepouts] > 0}] keep-outs \
    "$row_intruders row pieces and $cell_intruders cells inside a halo of $halo_x x $halo_y um around [llength $keepouts] macros, $blocked_cells cells in [llength $blockages] placement blockages"

# Find rows and cells beside the queue SRAMs
set sides {}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend sides [list [expr {$x0 - $sram_side_gap}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $sram_side_gap}] $y1]
}
set side_rows 0
foreach piece [$block getRows] {
    incr side_rows [overlaps_any [box_um [$piece getBBox]] $sides]
}
set side_cells 0
foreach inst $cells {
    if {[$inst isPlaced]} { incr side_cells [overlaps_any [box_um [$inst getBBox]] $sides] }
}
result [expr {$side_rows + $side_cells == 0 && [llength $sides] > 0}] "SRAM sides" \
    "$side_rows row pieces and $side_cells cells within $sram_side_gap um of a queue SRAM's west or east side"

# Measure the utilization of the top's own cells
# The halo boxes are clipped to the core and measured as a union along the
# rows, so that touching halos count once. The top floorplan guide sets no
# utilization target, so the figure is reported without a verdict.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set clipped {}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    lappend clipped [list [expr {max($core_x0, $x0)}] [expr {max($core_y0, $y0)}] \
                          [expr {min($core_x1, $x1)}] [expr {min($core_y1, $y1)}]]
}
set step_y 0.42
set blocked 0.0
for {set y [expr {$core_y0 + $step_y / 2}]} {$y < $core_y1} {set y [expr {$y + $step_y}]} {
    set spans {}
    foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1} { lappend spans [list $x0 $x1] }
    }
    set covered 0.0
    set reach $core_x0
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $reach)}]
        if {$x1 > $x0} { set covered [expr {$covered + $x1 - $x0}]; set reach $x1 }
    }
    set blocked [expr {$blocked + $covered * $step_y}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
set figure [format "%.1f %%: %.0f um2 of cells in %.0f um2 outside the macros and halos" $utilization $cell_area $free_area]
if {[info exists utilization_target]} {
    result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
        "$figure (target $utilization_target % within $utilization_tolerance points)"
} else {
    puts [format "check: %-4s %-14s %s" INFO utilization "$figure; the top floorplan sets no target, so nothing is held"]
}

# Check each port's edge and layer
set misplaced {}
set signal_pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    set wanted_layer [expr {$wanted in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    set edge none
    set layer none
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            lappend signal_pin_layers $layer
            if {abs($y1 - $die_y1) < 0.01} { set edge north } \
            elseif {abs($y0 - $die_y0) < 0.01} { set edge south } \
            elseif {abs($x0 - $die_x0) < 0.01} { set edge west } \
            elseif {abs($x1 - $die_x1) < 0.01} { set edge east }
        }
    }
    if {$wanted eq ""} {
        lappend misplaced "$name in no group"
    } elseif {$edge ne $wanted || $layer ne $wanted_layer} {
        lappend misplaced "$name on $edge $layer, wanted $wanted $wanted_layer"
    }
}
result [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] ports off their edge or layer [join [lrange $misplaced 0 4] {; }]"

# Check the signal, grid and supply pin layers
proc layer_range {range} {
    lassign [split $range -] low high
    set low [[$::tech findLayer $low] getRoutingLevel]
    set high [[$::tech findLayer $high] getRoutingLevel]
    set names {}
    foreach layer [$::tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high} { lappend names [$layer getName] }
    }
    return $names
}
set planned_signal [layer_range $planned_signal_layers]
set stray_layers {}
foreach layer [concat [layer_range $signal_layers] [layer_range $clock_layers] [lsort -unique $signal_pin_layers]] {
    if {$layer ni $planned_signal} { lappend stray_layers $layer }
}
set supply_layers {}
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { lappend grid_layers [[$shape getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set grid_layers [lsort -unique $grid_layers]
result [expr {[llength $stray_layers] == 0 && $supply_layers eq [lsort $planned_supply_pin_layers] && $grid_layers eq [lsort $planned_grid_layers]}] layers \
    "signals and clocks on $signal_layers and $clock_layers, signal pins on [lsort -unique $signal_pin_layers] (planned $planned_signal_layers), grid on $grid_layers (planned [lsort $planned_grid_layers]), supply pins on $supply_layers (planned $planned_supply_pin_layers)"

# Follow the scan chains
puts "check: following the scan chains"

# Clock port that reaches a pin, through clock gates, buffers and inverters
proc clock_port {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Next stop of a scan path: a flop's scan input, a partition's scan input
# or a scan output port
# The path passes buffers, delay cells and lockup latches, and the latches
# met on the way are returned with the stop.
proc next_stop {net} {
    set seen {}
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net latches
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match $::scan_out_pattern [$bterm getName]]} { return [list port [$bterm getName] $latches] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { return [list flop $inst $latches] }
            if {[[$inst getMaster] getName] eq $::partition_master && [string match $::scan_in_pattern $pin]} {
                return [list partition [list $inst $pin] $latches]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set inputs 0
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
            if {[string match $::latch_pattern [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend queue [list $output [concat $latches [list $inst]]] }
            } elseif {$inputs == 1} {
                lappend queue [list $output $latches]
            }
        }
    }
    return {}
}

set scan_in_pattern [string map {[ \\[ ] \\] %d *} $scan_in_format]
set scan_out_pattern [string map {[ \\[ ] \\] %d *} $scan_out_format]
set latch_pattern sg13g2_dl\[hl\]*

# Count the chains from the ports and the partition view
set port_chains 0
foreach bterm [$block getBTerms] {
    if {[string match $scan_in_pattern [$bterm getName]]} { incr port_chains }
}
set partition_chains 0
set master [[ord::get_db] findMaster $partition_master]
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[string match $scan_in_pattern [$mterm getName]]} { incr partition_chains }
    }
}
set chains [expr {$scan_chains + [llength $partition_instances] * $partition_chains}]
puts "check: $port_chains scan input ports, $scan_chains chains of the top and $partition_chains in each of [llength $partition_instances] partitions"

# Walk each chain from its scan input port
set lengths {}
set own_faults {}
set strip_faults {}
set joined 0
set chained 0
set latches_met 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set own [expr {$chain < $scan_chains}]
    set port [format $scan_in_format $chain]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        if {$own} { lappend own_faults "no port $port"; lappend lengths 0 } else { lappend strip_faults "no port $port" }
        continue
    }
    set flops {}
    set through {}
    set faults {}
    set domains {}
    set previous ""
    set step [next_stop [$bterm getNet]]
    while {[lindex $step 0] in {flop partition} && [llength $flops] <= 100000 && [llength $through] <= [llength $partition_instances]} {
        lassign $step kind object latches
        if {$kind eq "partition"} {
            lassign $object inst pin
            lappend through "[$inst getName]/$pin"
            regexp {[0-9]+} $pin index
            set out [$inst findITerm [format $scan_out_format $index]]
            set step [next_stop [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]]
            set previous ""
            continue
        }
        set domain [clock_port $object CLK]
        if {$domain ni $scan_domains} {
            lappend faults "chain $chain holds [$object getName], clocked from '$domain'"
        }
        if {$domain ne [lindex $domains end]} { lappend domains $domain }
        if {$previous ne ""} {
            lassign $previous prior prior_domain
            if {$domain ne $prior_domain} {
                incr crossings
                set gates [lmap latch $latches { clock_port $latch GATE_N }]
                if {[llength $latches] == 0} {
                    lappend faults "chain $chain goes from $prior_domain to $domain at [$object getName] without a lockup latch"
                } elseif {[llength $latches] != 1 || $gates ne [list $prior_domain]} {
                    lappend faults "chain $chain goes from $prior_domain to $domain at [$object getName] through latches on [join $gates {, }]"
                }
            }
        }
        incr latches_met [llength $latches]
        lappend flops $object
        set previous [list $object $domain]
        set step [next_stop [[$object findITerm Q] getNet]]
    }
    set end [expr {[lindex $step 0] eq "port" ? [lindex $step 1] : "no scan output"}]
    if {$end ne [format $scan_out_format $chain]} {
        lappend faults "chain $chain ends at $end"
    }
    if {$own} {
        puts "check: chain $chain from $port to $end, [llength $flops] flops on [join $domains { then }]"
        lappend lengths [llength $flops]
        incr chained [llength $flops]
        if {[llength $through]} { lappend faults "chain $chain passes [join $through {, }]" }
        foreach pattern $scan_avoid_last {
            if {[llength $flops] && [string match $pattern [[lindex $flops end] getName]]} {
                lappend faults "chain $chain ends on [[lindex $flops end] getName]"
            }
        }
        set own_faults [concat $own_faults $faults]
    } else {
        set index [expr {$chain - $scan_chains}]
        set wanted "[lindex $partition_instances [expr {$index / $partition_chains}]]/[format $scan_in_format [expr {$index % $partition_chains}]]"
        if {$through ne [list $wanted]} { lappend faults "chain $chain passes '[join $through {, }]', wanted $wanted" }
        if {[llength $flops]} { lappend faults "chain $chain passes [llength $flops] flops of the top" }
        if {[llength $faults] == 0} { incr joined }
        set strip_faults [concat $strip_faults $faults]
    }
}

# Judge the top's own chains
# Spare flops stay off the chains until a fix takes one, and are counted
# apart.
set scan_flops 0
set plain_flops 0
set spare_flops 0
set latch_cells 0
foreach inst $cells {
    set kind [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [string match sg13g2_*df* $kind]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
        }
        if {!$used} {
            incr spare_flops
            continue
        }
    }
    if {[string match sg13g2_sdf* $kind]} { incr scan_flops }
    if {[string match sg13g2_df* $kind]} { incr plain_flops }
    if {[string match $latch_pattern $kind]} { incr latch_cells }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result [expr {[llength $own_faults] == 0 && [llength $lengths] == $scan_chains && $scan_chains > 0 && $spread <= 1
              && $chained == $scan_flops && $plain_flops == 0 && $latches_met == $latch_cells}] chains \
    "[llength $lengths] chains of [join $lengths {, }]; $chained of $scan_flops scan flops chained, $plain_flops flops without scan, $spare_flops spare flops apart, domain changes $crossings, lockup latches on the chains $latches_met of $latch_cells [join [lrange $own_faults 0 3] {; }]"

# Judge the chains through the partitions
result [expr {[llength $strip_faults] == 0 && $joined == $chains - $scan_chains && $port_chains == $chains && $partition_chains > 0}] "strip chains" \
    "$joined of [expr {$chains - $scan_chains}] chains joined from port to port through their partition, $port_chains of $chains scan ports [join [lrange $strip_faults 0 3] {; }]"

if {$failures} {
    puts "check: $failures of $items items failed"
    exit 1
}
puts "check: all $items items passed"
