#!/usr/bin/env tclsh
# Netlist copy with one cell swapped

lassign $argv source target from to
if {$to eq ""} {
    puts stderr "swap_cell: usage: swap_cell.tcl SOURCE TARGET FROM_CELL TO_CELL"
    exit 1
}

set handle [open $source]
set text [read $handle]
close $handle

# Find the first instance of the cell
if {![regexp -indices "\\m$from\\M\[ \t\]+(\\S+)\[ \t\n\]*\\(" $text match name]} {
    puts stderr "swap_cell: no instance of $from in $source"
    exit 1
}
lassign $match start
set instance [string range $text {*}$name]

# Write the copy with that instance's cell replaced
set end [expr {$start + [string length $from] - 1}]
set handle [open $target w]
puts -nonewline $handle [string replace $text $start $end $to]
close $handle
puts "swap_cell: $instance is now $to instead of $from"
