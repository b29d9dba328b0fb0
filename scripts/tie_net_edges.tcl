# Edges and loads of the tie nets, on sign-off's extracted wires
#
# A measurement for the run records, with no verdict: the sign-off
# command's electrical check holds every net to its limits. The script
# reads the finished layout, the slow corner's cells and sign-off's slow
# parasitics, and reports the tie nets, their most loads and the slowest
# edge at any of their loads.

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(KIT_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

set nets 0
set most_loads 0
set worst 0.0
set worst_pin "-"
foreach inst [get_cells -filter "ref_name =~ sg13g2_tie*"] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    if {![llength $net]} continue
    incr nets
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set most_loads [expr {max($most_loads, [llength $loads])}]
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$nets == 0} { error "tie edges: no tie net in $::env(DEF)" }
puts [format "tie edges: %d tie nets, at most %d loads, slowest edge %.4f ns at %s (slow corner)" \
    $nets $most_loads $worst $worst_pin]
