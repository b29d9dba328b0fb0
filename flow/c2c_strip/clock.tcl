# c2c_strip clock tree

# Cluster the leaves by eight and bound the skew that the builder may
# spend on timing. The capture flops at the SRAM outputs have their data
# 5.2 ns after the SRAM clock and may take a later leaf.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -useful_skew $clock_useful_skew
