# Flow library: the clock insertion that a partition's timing view states

# The tree builder of the level above balances its own registers against
# the clock tree path figures of a partition's view. Written as they come,
# they give the partition's earliest and latest register, and the builder
# balances against the latest. The registers that exchange data with the
# level above are those on the partition's ports, so the view gives their
# mean insertion instead, in both figures; each port's own arc keeps the
# latency of its own register.

# Mean clock arrival, midway between early and late, at the registers that
# the functional ports reach or are reached from, at the session's corner.
# Scan, test and reset ports are left out: the chains shift at 25 MHz, and
# the reset is asynchronous.
proc port_register_insertion {clock_port skip_ports} {
    set registers {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq $clock_port} continue
        set skipped 0
        foreach pattern $skip_ports {
            if {[string match $pattern $name]} { set skipped 1; break }
        }
        if {$skipped} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_sequential]} continue
            dict set registers [get_full_name $cell] $cell
        }
    }
    if {![dict size $registers]} { error "views: no register on a functional port" }
    set total 0.0
    set count 0
    set earliest ""
    set latest ""
    dict for {name cell} $registers {
        set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
        if {[llength $clock_pins] != 1} { error "views: register $name has [llength $clock_pins] clock pins" }
        set early [get_property $clock_pins arrival_min_rise]
        set late [get_property $clock_pins arrival_max_rise]
        if {$early eq "" || $late eq "" || $early > 1e10 || $late > 1e10} {
            error "views: no clock arrival at $name"
        }
        set at [expr {($early + $late) / 2.0}]
        set total [expr {$total + $at}]
        incr count
        if {$earliest eq "" || $at < $earliest} { set earliest $at }
        if {$latest eq "" || $at > $latest} { set latest $at }
    }
    set mean [expr {$total / $count}]
    puts [format "views: %d port registers, clock arrival %.3f to %.3f ns, mean %.3f ns" $count $earliest $latest $mean]
    return $mean
}

# Shift each clock tree path table of a written view so that its first
# entry, at the sharpest clock edge, reads the given insertion
proc set_clock_tree_path {lib insertion} {
    set handle [open $lib]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set in_path 0
    set shifted 0
    foreach line $lines {
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
            set in_path 1
        } elseif {[regexp {^\s*timing\s*\(} $line] || [regexp {^\s*pin\s*\(} $line]} {
            set in_path 0
        }
        if {$in_path && [regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head values tail]} {
            set numbers [split $values ,]
            set offset [expr {$insertion - [lindex $numbers 0]}]
            set line $head[join [lmap value $numbers { format %.5f [expr {$value + $offset}] }] ,]$tail
            incr shifted
        }
        lappend out $line
    }
    if {$shifted == 0} { error "views: no clock tree path table in $lib" }
    set handle [open $lib w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts [format "views: %d clock tree path tables of %s set to %.3f ns" $shifted $lib $insertion]
}
