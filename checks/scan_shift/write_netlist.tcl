# Netlist of a placed database

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
puts "wrote $::env(NETLIST_FILE)"
