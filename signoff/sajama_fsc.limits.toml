# Sajama-FSC top: limits from the statement of work
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 30,000 cells of the top's own logic
cells = 60000

[limits]
# The 3% static drop is shared with the tiles, which take 0.5%
ir_drop_pct = 2.5

[power]
# Assumed SRAM power, an estimate from the statement of work
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 0.7407

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Sort unit, adjacent on the west edge
[[timing.port]]
name = "splat_in_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Display-link controller, across the notch
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register ring on the north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift at 200 MHz
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One full-bin splat every 32/LANES cycles at each tile, 8 at four lanes
[[goal]]
figure = "bench_full_bin_splat_cycles"
max = 8.0

# Two RGB10 pixels a cycle on the output stream
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# Outline frozen at RTL freeze: an L shape in a 720.144 x 311.040 um box, counted as its box
[[goal]]
figure = "die_area_um2"
max = 224000
