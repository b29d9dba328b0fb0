# pienzara_c2c clock tree

# Build both trees with leaves of eight
# The partitions' views give the mean insertion delay of their port
# registers as their clock tree path, which the builder takes as insertion
# delay at their clk pins, so that the top's registers are balanced
# against the registers that they exchange data with.
# Inverters are named among the tree's cells: left to choose, the builder
# kept to buffers, and the partitions' clock pins came 0.3 ns later than on
# release 1.3's tree of inverters.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -useful_skew $clock_useful_skew -buf_list $clock_cells

# Drive the clk port's net from one buffer beside the pin
# The builder placed the tree's first two buffers 440 um and 1,080 um from
# the pin, which loaded the chip's clock driver with 236 fF of the top's
# wire, against 40 fF for the chip's own side (top run 26).
set clk_port [[ord::get_db_block] findBTerm clk]
lassign [$clk_port getFirstPinLocation] found port_x port_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -net [[$clk_port getNet] getName] -buffer_cell $clock_root_cell \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 10}]] \
    -buffer_name clk_root -net_name clk_root

# Balance axi_clk against clk
# The two clocks come from one source outside, and their crossings are
# ordinary synchronous paths. The partitions' own latency leaves the
# registers of clk about 1.3 ns behind those of axi_clk, which hold repair
# would make up with buffers on every crossing. A chain of buffers after
# the axi_clk port instead brings the mean arrival at its registers to
# that of clk at the slow corner, later by the setting axi_clock_lag; the
# source latency of 0 to 0.3 ns counts at its middle.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_port [[ord::get_db_block] findBTerm axi_clk]
set axi_net [$axi_port getNet]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set at [list [expr {$port_x / double($dbu) + 20}] [expr {$port_y / double($dbu)}]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow] + $axi_clock_lag}]
puts [format "clock: axi_clk arrives %.3f ns before clk" [expr {$gap - $axi_clock_lag}]]
set added 0
while {$gap > $clock_balance_tolerance && $added < 40} {
    insert_buffer -net [$axi_net getName] -buffer_cell $clock_balance_cell -location $at \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow] + $axi_clock_lag}]
    incr added
}
puts [format "clock: %d buffers of %s after axi_clk put its mean arrival %.3f ns after clk's at the slow corner and %.3f ns at the fast one" \
    $added $clock_balance_cell [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}] \
    [expr {[mean_clock_arrival axi_clk fast] - [mean_clock_arrival clk fast]}]]
