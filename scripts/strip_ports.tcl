#!/usr/bin/env tclsh
# Netlist copy without some output ports
# The equivalence check compares functional outputs, so the scan outputs
# that layout adds become plain wires of the top module.

lassign $argv source target top
set ports [lrange $argv 3 end]

set handle [open $source]
set text [read $handle]
close $handle

# Find the top module
set start [string first "module $top" $text]
if {$start < 0} {
    puts stderr "strip_ports: module $top not found in $source"
    exit 1
}
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
set body_end [string first "endmodule" $text $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    # Drop the port from the header
    set count [regsub -all "\[ \t\n\]*\\m$port\\M\[ \t\n\]*,?" $header "\n" header]
    if {$count == 0} {
        puts stderr "strip_ports: port $port not in the header of $top"
        exit 1
    }

    # Declare it as a wire
    set count [regsub "output(\[ \t\]+\\\[\[0-9\]+:\[0-9\]+\\\])?\[ \t\]+$port;" $body "wire\\1 $port;" body]
    if {$count != 1} {
        puts stderr "strip_ports: no output declaration of $port in $top"
        exit 1
    }
    puts "strip_ports: $port is a wire of $top"
}

# Close a port list that now ends in a comma
regsub {,(\s*)\)\s*;$} $header "\\1);" header

set handle [open $target w]
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]
puts -nonewline $handle $header
puts -nonewline $handle $body
puts -nonewline $handle [string range $text $body_end end]
close $handle
