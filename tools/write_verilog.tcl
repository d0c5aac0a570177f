# Netlist of a placed database

# Read the database and write its netlist
read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(PLACED_DB)"
