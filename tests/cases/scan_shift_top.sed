# Scan shift fault case, top
# The scan inputs of chain 5 (tile 1) and chain 34 (top) trade places.
s/\(scan_in\[5\]\)/(scan_in[@34])/
s/\(scan_in\[34\]\)/(scan_in[5])/
s/\[@34\]/[34]/
