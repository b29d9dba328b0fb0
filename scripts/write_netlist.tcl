# Netlist of a routed level

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
