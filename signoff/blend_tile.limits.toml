# Blend tile: limits from the statement of work
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 34,000 cells at four lanes
cells = 68000

[limits]
# The 3% static drop is shared with the top, which takes 2.5%
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# One full-bin splat every 32/LANES cycles, 8 at four lanes
[[goal]]
figure = "bench_full_bin_splat_cycles"
max = 8.0

# Outline frozen at RTL freeze: 114.156 x 136.890 um, sized for 62% routed utilization
[[goal]]
figure = "die_area_um2"
max = 15630
