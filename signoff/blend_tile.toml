# Blend tile sign-off
include = "signoff/blend_tile.limits.toml"
design = "designs/blend_tile.json"

[files]
synth = "build/synth/blend_tile/1_synth.v"
def = "build/flow/blend_tile/6_final.def"
gds = "build/flow/blend_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blend_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/blend_tile.scan_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches four chains; the RTL leaves scan_in unread and ties scan_out low"

# Port budgets
# Tile pins take 35% of the core period, and the spine's registers the other 65%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
