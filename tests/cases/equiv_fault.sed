# Equivalence fault
# Turn the netlist's first XOR2x2 into an XNOR2x2, which has the same pins.
0,/ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /
