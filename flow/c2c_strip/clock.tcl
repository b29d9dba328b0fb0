# c2c_strip clock tree

# Let the leaves' edges reach 0.2 ns at the registers
# The builder aims at 154 ps under this limit, against 94 ps from the
# libraries alone, so that an sg13g2_inv_2 leaf drives eight sinks, where
# the sharper aim took an sg13g2_inv_4 with twice the input load for the
# level above it. Sign-off's limit on clock edges stays as the
# specification gives it; this one binds the builder alone.
set_max_transition $clock_leaf_slew -clock_path [all_clocks]

# Cluster the leaves by eight within a span of the diameter, and bound the
# skew that the builder may spend on timing
# Without the span a leaf took in one window flop 330 um from the other
# seven, whose clock slew then broke the limit at the typical corner.
# Inverters are named among the tree's cells: left to choose, the builder
# kept to buffers, whose two stages drew 5.7 mW of the tree's 13.4 mW
# (release 1.4) and made it 0.1 ns longer. The upper levels keep minimum
# width, since their wider rule added more wire capacitance than its
# spacing took away.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_cell \
    -max_skew $clock_max_skew -useful_skew $clock_useful_skew -buf_list $clock_cells -apply_ndr none
