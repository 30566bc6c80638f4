# Four-state fault case, blend tile netlist
# The output buffer of drain_valid is cut off the port.
s/\.Y\(drain_valid\)/.Y()/
