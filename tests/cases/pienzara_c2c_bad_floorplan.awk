# Bad top floorplan from the placed layout

# Flip strip 1 to R0
$2 == "u_strip1" && $3 == "c2c_strip" { sub(/\) FN ;/, ") N ;") }

# Move strip 3 east by 2.4 um, which widens channel 2|3 past 30 um
$2 == "u_strip3" && $3 == "c2c_strip" && $6 == "(" { $7 += 2400 }

# Lift the east queue SRAM by one row
$2 == "u_record_queue.u_sram_odd.u_macro" && $6 == "(" { $8 += 3780 }

# Cross the top's chains 1 and 2 at their scan outputs
/^ *- scan_out\[[12]\] / || /\( PIN scan_out\[[12]\] \)/ {
    if (!sub(/scan_out\[1\]/, "scan_out[@]")) sub(/scan_out\[2\]/, "scan_out[1]")
    sub(/scan_out\[@\]/, "scan_out[2]")
}

# Cross chains 0 and 1 of strip 1 at its scan inputs
/\( u_strip1 scan_in\[[01]\] \)/ {
    if (!sub(/u_strip1 scan_in\[0\]/, "u_strip1 scan_in[@]")) sub(/u_strip1 scan_in\[1\]/, "u_strip1 scan_in[0]")
    sub(/u_strip1 scan_in\[@\]/, "u_strip1 scan_in[1]")
}

{ print }
