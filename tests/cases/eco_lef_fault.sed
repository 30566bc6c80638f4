# Move pix_out_data[63]'s pin from M5 to M3
/^  PIN pix_out_data\[63\]$/,/^  END pix_out_data\[63\]$/s/LAYER M5 ;/LAYER M3 ;/
