# A table of the partition's pins with two groups beyond their stated
# conditions: every scan output loaded by 433 fF, and every tap input
# driven by sg13g2_buf_1, weaker than the stated sg13g2_buf_2
BEGIN { FS = OFS = "\t" }
NR > 1 && $3 == "scan_out" { $7 = "433.0" }
NR > 1 && $3 == "tap" { $5 = "sg13g2_buf_1"; $6 = "X" }
{ print }
