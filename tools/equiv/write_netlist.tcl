# Netlist of a layout database

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
puts "wrote $::env(NETLIST_FILE)"
