# Bad abstract of the top: rec_tlast renamed and the outline 0.48 um wider

$1 == "SIZE" && $3 == "BY" { $2 = sprintf("%.2f", $2 + 0.48); print "  " $0; next }
$1 == "PIN" && $2 == "rec_tlast" { print "  PIN rec_tlast_n"; next }
$1 == "END" && $2 == "rec_tlast" { print "  END rec_tlast_n"; next }
{ print }
