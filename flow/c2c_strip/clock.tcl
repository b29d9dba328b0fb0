# c2c_strip clock tree

# Cluster the leaves by eight within a span of the diameter, and bound the
# skew that the builder may spend on timing. Without the span a leaf took
# in one window flop 330 um from the other seven, whose clock slew then
# broke the limit at the typical corner.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -useful_skew $clock_useful_skew
