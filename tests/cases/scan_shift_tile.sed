# Scan shift fault case, blend tile
# Chain 1 takes chain 2's scan input, and chain 3's scan input is left open.
s/\(scan_in\[1\]\)/(scan_in[2])/
s/\.A\(scan_in\[3\]\)/.A()/
