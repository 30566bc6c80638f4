# Move the clock pin of the top's abstract from M4 to M6
/^  PIN clk$/,/^  END clk$/s/LAYER M4 ;/LAYER M6 ;/
