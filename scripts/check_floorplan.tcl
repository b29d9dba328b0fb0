# Floorplan and scan check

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
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc result {ok item text} {
    puts [format "check: %-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failures }
}

proc box_um {box} {
    list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
         [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

# Sort the macros and the standard cells
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Utilization: cell area over the core outside the macros and their halos
# The halo boxes are clipped to the core and measured as a union on a grid
# of rows and sites, so that abutting macros count once.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {max($core_x0, $x0 - $halo_x)}] [expr {max($core_y0, $y0 - $halo_y)}] \
                           [expr {min($core_x1, $x1 + $halo_x)}] [expr {min($core_y1, $y1 + $halo_y)}]]
}
set step_x 0.48
set step_y 0.42
set blocked 0
for {set y [expr {$core_y0 + $step_y / 2}]} {$y < $core_y1} {set y [expr {$y + $step_y}]} {
    set spans {}
    foreach box $keepouts {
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
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set utilization_text [format "%.2f %% (window %.1f %% to %.1f %%): %.0f um2 of cells in %.0f um2 outside the macros and halos" \
    $utilization $utilization_min $utilization_max $cell_area $free_area]

# Take a utilization over the window as a listed miss only up to the figure
# that its pending row records, so that any further growth fails again
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending_key "floorplan-$level-utilization"
set listed ""
set listed_misses 0
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[lindex [split [string trim $line]] 0] eq $pending_key} { set listed $line }
    }
    close $stream
}
set within [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
if {$listed eq ""} {
    result $within utilization $utilization_text
} elseif {$within} {
    result 0 utilization "$utilization_text, but listed as $pending_key: remove the row"
} elseif {![regexp {([0-9]+\.[0-9]+) ?%} $listed -> recorded]} {
    result 0 utilization "$utilization_text; the row $pending_key gives no figure in percent"
} elseif {$utilization < $utilization_min || $utilization > $recorded + 0.005} {
    result 0 utilization "$utilization_text, beyond the $recorded % that $pending_key records"
} else {
    puts [format "check: %-4s %-14s %s" OPEN utilization "$utilization_text, listed as $pending_key at $recorded %"]
    incr listed_misses
}

# Keep-outs: no row and no cell inside a macro or its halo
set intruders 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 0.01 && $x1 > $bx0 + 0.01 && $y0 < $by1 - 0.01 && $y1 > $by0 + 0.01} { incr intruders }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 0.01 && $x1 > $bx0 + 0.01 && $y0 < $by1 - 0.01 && $y1 > $by0 + 0.01} { incr intruders }
    }
}
result [expr {$intruders == 0}] keep-outs "$intruders rows or cells inside a macro halo of $halo_x x $halo_y um"

# Macros: count, order from north to south and orientation
set names {}
set orients {}
set tops {}
foreach macro $macros {
    lappend orients [$macro getOrient]
    lappend tops [lindex [box_um [$macro getBBox]] 3]
}
set north_to_south [expr {[lsort -real -decreasing $tops] eq $tops}]
result [expr {[llength $macros] == [llength $macro_orientations] && $orients eq $macro_orientations && $north_to_south}] \
    macros "[llength $macros] macros, orientations $orients (wanted $macro_orientations), north to south in name order: $north_to_south"

# Pins: each port on the edge that its group names
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    set edge none
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {abs($y1 - $die_y1) < 0.01} { set edge north } \
            elseif {abs($y0 - $die_y0) < 0.01} { set edge south } \
            elseif {abs($x0 - $die_x0) < 0.01} { set edge west } \
            elseif {abs($x1 - $die_x1) < 0.01} { set edge east }
        }
    }
    if {$edge ne $wanted} { lappend misplaced "$name on $edge, wanted [expr {$wanted eq {} ? {no group} : $wanted}]" }
}
result [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Layers: signals on the planned layers, supply pins on the top grid layer
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$signal_layers eq $planned_signal_layers && $supply_layers eq $planned_supply_pin_layers}] layers \
    "signals on $signal_layers (planned $planned_signal_layers), supply pins on $supply_layers (planned $planned_supply_pin_layers)"

# Mirror: a copy mirrored in x keeps its pins on the tracks and its supply
# pins on straps of the same net
set off_grid {}
set asymmetric {}
set width [expr {$die_x1 - $die_x0}]
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict lappend straps [$bterm getName] [format %.3f $x0]
                continue
            }
            if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                set center [expr {($x0 + $x1) / 2}]
                if {abs($center / 0.48 - round($center / 0.48)) > 0.01} { lappend off_grid [$bterm getName] }
            } else {
                set center [expr {($y0 + $y1) / 2}]
                if {abs($center / 0.42 - round($center / 0.42)) > 0.01} { lappend off_grid [$bterm getName] }
            }
        }
    }
}
if {![info exists straps]} { set straps {} }
dict for {net lefts} $straps {
    foreach pin [$block getBTerms] {
        if {[$pin getName] ne $net} continue
        foreach bpin [$pin getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [box_um $box] x0 y0 x1 y1
                set mirrored [format %.3f [expr {$width - $x1}]]
                if {$mirrored ni $lefts} { lappend asymmetric "$net at $x0" }
            }
        }
    }
}
set on_grid [expr {abs($width / 0.48 - round($width / 0.48)) < 0.01}]
result [expr {[llength $off_grid] == 0 && [llength $asymmetric] == 0 && $on_grid && [dict size $straps] > 0}] mirror \
    "[llength $off_grid] pins off their track grid, [llength $asymmetric] supply straps without a mirror image, width on the site grid: $on_grid [lrange $asymmetric 0 2]"

# Scan chains: follow each chain from its scan input to a scan output
# A chain passes through buffers, delay cells and lockup latches on its way.
proc next_on_chain {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match $::scan_out_pattern [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs 0
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
            set kind [[$inst getMaster] getName]
            if {$inputs == 1 || [string match *dll* $kind]} { lappend nets $output }
        }
    }
    return {}
}

set scan_out_pattern [string map {[ \\[ ] \\] %d *} $scan_out_format]
set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [format $scan_in_format $chain]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { lappend chain_faults "no port $port"; lappend lengths 0; continue }
    set length 0
    set step [next_on_chain [$bterm getNet]]
    set last ""
    while {[lindex $step 0] eq "flop" && $length <= 100000} {
        set last [lindex $step 1]
        incr length
        set step [next_on_chain [[$last findITerm Q] getNet]]
    }
    lappend lengths $length
    incr chained $length
    if {[lindex $step 0] ne "port" || [lindex $step 1] ne [format $scan_out_format $chain]} {
        lappend chain_faults "chain $chain ends at '[lindex $step 1]'"
    }
    foreach pattern $scan_avoid_last {
        if {$last ne "" && [string match $pattern [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
    }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $kind]} { incr scan_flops }
    if {[string match sg13g2_df* $kind]} { incr plain_flops }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[llength $chain_faults] == 0 && $spread <= 1 && $chained == $scan_flops && $plain_flops == 0}] chains \
    "[llength $lengths] chains of [join $lengths {, }]; $chained of $scan_flops scan flops chained, $plain_flops flops without scan [lrange $chain_faults 0 3]"

if {$failures} {
    puts "check: $failures of 7 items failed"
    exit 1
}
if {$listed_misses} {
    puts "check: [expr {7 - $listed_misses}] of 7 items passed, $listed_misses listed miss"
} else {
    puts "check: all 7 items passed"
}
