# Launch drain_valid on the falling clock edge in the tile's slow view
/^    pin("drain_valid") {$/,/^    pin(/{
s/timing_type : rising_edge;/timing_type : falling_edge;/
}
