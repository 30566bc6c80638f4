# Netlist from a layout database

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
