# Top equivalence fault
# Swap the top's scan outputs 0 and 1, the chain outputs of the first tile, wherever a net of
# that name is driven or read. Pin names and escaped names are left alone.
s/([^.\\/_[:alnum:]])scan_out\[0\]/\1scan_out[@swap@]/g
s/([^.\\/_[:alnum:]])scan_out\[1\]/\1scan_out[0]/g
s/scan_out\[@swap@\]/scan_out[1]/g
