# Swap the setup and hold checks of splat_in_valid in the top's slow view
/^    pin("splat_in_valid") {$/,/^    pin(/{
s/setup_rising/swapped_check/
s/hold_rising/setup_rising/
s/swapped_check/hold_rising/
}
