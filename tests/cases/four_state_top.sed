# Four-state fault case, top netlist
# The output buffer of ring_out_valid is cut off the port.
s/\.Y\(ring_out_valid\)/.Y()/
