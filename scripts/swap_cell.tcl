#!/usr/bin/env tclsh
# Netlist copy with one cell swapped

lassign $argv source target from to register
if {$to eq ""} {
    puts stderr "swap_cell: usage: swap_cell.tcl SOURCE TARGET FROM_CELL TO_CELL \[REGISTER\]"
    exit 1
}

set handle [open $source]
set text [read $handle]
close $handle

# Find the instance: the one of that cell that drives the register's D pin
# when a register is named, else the first one of that cell
if {$register ne ""} {
    set escaped [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\. ( \\( ) \\) * \\* + \\+ ? \\?} $register]
    if {![regexp "\\\\?$escaped\\s*\\(\[^;\]*?\\.D\\(\\s*(\\S+?)\\s*\\)" $text -> net]} {
        puts stderr "swap_cell: no register $register with a D pin in $source"
        exit 1
    }
    set net_pattern [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $net]
    if {![regexp -indices "\\m$from\\M\[ \t\]+(\\S+)\[ \t\n\]*\\(\[^;\]*?\\.\[XY\]\\(\\s*$net_pattern\\s*\\)" $text match name]} {
        puts stderr "swap_cell: the D pin of $register ($net) is not driven by a $from"
        exit 1
    }
} elseif {![regexp -indices "\\m$from\\M\[ \t\]+(\\S+)\[ \t\n\]*\\(" $text match name]} {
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
