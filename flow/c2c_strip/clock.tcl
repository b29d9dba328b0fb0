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
place_gates_at_registers sg13g2_slgcp_1

clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -useful_skew $clock_useful_skew -buf_list $clock_cells -apply_ndr none
