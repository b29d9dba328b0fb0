# pienzara_c2c clock tree

# Take the partitions' clk pins off the net that the tree builder sees
# Built with the pins among its sinks, the tree put its first branch 600
# to 750 um east of its root, and the pins, which set the latency of the
# whole tree through the partitions' insertion, came 1.0 to 1.1 ns after
# the port at the slow corner. They get a branch of their own from the
# port instead, and the top's registers are then delayed, where needed,
# to meet the partitions' port registers (run record "Power 1").
set block [ord::get_db_block]
set partition_pins {}
foreach inst [get_cells -filter "ref_name == $partition_master" *] {
    set iterm [$block findITerm [get_full_name $inst]/clk]
    lappend partition_pins $iterm
    $iterm disconnect
}

# Move each clock gate to the middle of its registers
# The tap stage's gates stood up to 1 mm from their registers, beside their
# enables, and their branches ran back along the north band.
place_gates_at_registers sg13g2_slgcp_1

# Build both trees with leaves of eight within 120 um
# Inverters are named among the tree's cells: left to choose, the builder
# kept to buffers, whose two stages are slower and draw more.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -useful_skew $clock_useful_skew -buf_list $clock_cells

# Drive the clk port's net from one buffer beside the pin
# The builder placed the tree's first two buffers 440 um and 1,080 um from
# the pin, which loaded the chip's clock driver with 236 fF of the top's
# wire, against 40 fF for the chip's own side (top run 26).
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
lassign [$clk_port getFirstPinLocation] found port_x port_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
insert_buffer -net [$clk_net getName] -buffer_cell $clock_root_cell \
    -location [list $port_x [expr {$port_y - 10}]] -buffer_name clk_root -net_name clk_root

# Feed the partitions from a second buffer beside the pin
# Each partition pin loads 140 fF, so it gets a driver of its own beside
# it, and repeaters evenly spaced along the partitions' north edge carry
# the branch to the outer partitions, 2 mm from the port.
proc pin_names {iterms} {
    lmap iterm $iterms { get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
}
foreach iterm $partition_pins { $iterm connect $clk_net }
insert_buffer -load_pins [get_pins [pin_names $partition_pins]] -buffer_cell $clock_root_cell \
    -location [list $port_x [expr {$port_y - 20}]] -buffer_name clk_partitions -net_name clk_partitions

set drivers {}
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    set driver [insert_buffer -load_pins [get_pins [pin_names [list $iterm]]] -buffer_cell $partition_clock_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10}]] \
        -buffer_name clk_partition_pin -net_name clk_partition_pin]
    lappend drivers [$block findITerm [get_full_name $driver]/A]
}

set repeaters 0
foreach side {-1 1} {
    set pins {}
    foreach iterm $drivers {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {($x - $port_x) * $side > 0} { lappend pins [list $iterm $x $y] }
    }
    if {![llength $pins]} continue
    set far [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([lindex $pin 1] - $port_x)} }]]
    set count [expr {int(ceil($far / $partition_repeater_step)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
        set at [expr {$far * $k / ($count + 1)}]
        set beyond {}
        foreach pin $pins {
            if {abs([lindex $pin 1] - $port_x) > $at + 100} { lappend beyond [lindex $pin 0] }
        }
        if {![llength $beyond]} break
        insert_buffer -load_pins [get_pins [pin_names $beyond]] -buffer_cell $partition_clock_cell \
            -location [list [expr {$port_x + $side * $at}] [expr {[lindex $pins 0 2] + 10}]] \
            -buffer_name clk_partitions_repeater -net_name clk_partitions_repeater
        incr repeaters
    }
}
puts "clock: $repeaters repeaters of $partition_clock_cell carry clk to the partitions' pins"

# Delay the top's own tree where its registers lead the partitions' port
# registers at the slow corner
source flow/pienzara_c2c/eco.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_top_clock placement

# Balance axi_clk against clk
# The two clocks come from one source outside, and their crossings are
# ordinary synchronous paths. The partitions' own latency leaves the
# registers of clk about 1.3 ns behind those of axi_clk, which hold repair
# would make up with buffers on every crossing. A chain of buffers after
# the axi_clk port instead brings the mean arrival at its registers to
# that of clk at the slow corner, later by the setting axi_clock_lag; the
# source latency of 0 to 0.3 ns counts at its middle.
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
