# c2c_strip clock tree

# Cluster the leaves by eight within a span of the diameter, and bound the
# skew that the builder may spend on timing. Without the span a leaf took
# in one window flop 330 um from the other seven, whose clock slew then
# broke the limit at the typical corner.
# Name inverters among the tree's cells. Left to choose, the builder kept to
# buffers, whose two stages drew 5.7 mW of the tree's 13.4 mW (release 1.4)
# and made it 0.1 ns longer. The upper levels keep minimum width: their
# wider rule added more wire capacitance than its spacing took away.
# Move each clock gate to the middle of the registers that it clocks, so
# that its branch starts among them. The placer leaves a gate beside the
# logic of its enable, which for the window's pair columns stood some 500 um
# from registers that spread over the datapath.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach gate [instances_of sg13g2_slgcp_1] {
    set sinks {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
            if {[$term getInst] ne $gate} { lappend sinks [$term getInst] }
        }
    }
    if {[llength $sinks] == 0} { continue }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        set box [$sink getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $gate setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    incr moved
}
detailed_placement
puts "flow: $moved clock gates moved to the middle of their registers"

clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -useful_skew $clock_useful_skew -buf_list $clock_cells -apply_ndr none
