# Sajama-FSC top sign-off after the block-last ECO
include = ["signoff/sajama_fsc.limits.toml", "signoff/sajama_fsc.power.toml"]
design = "build/eco/design.json"

[files]
synth = "build/synth/sajama_fsc_eco/1_synth.v"
def = "build/flow/sajama_fsc_eco/6_final.def"
gds = "build/flow/sajama_fsc_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sajama_fsc.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sajama_fsc.scan_shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# Blend tiles, from the tile's own layout
[[macro]]
name = "blend_tile"
lef = "build/flow/blend_tile/blend_tile.lef"
gds = "build/flow/blend_tile/6_final.gds"
lib = { slow = "build/flow/blend_tile/blend_tile_slow.lib", typical = "build/flow/blend_tile/blend_tile_typical.lib", fast = "build/flow/blend_tile/blend_tile_fast.lib" }

# Scan
# The tiles' 32 chains are wired in the RTL. The top's own four are added in layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the layout swaps the top's flops for scan flops after the floorplan and stitches chains 32 to 35; the RTL leaves those scan_in bits unread and ties those scan_out bits low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset enters its own domain through a two-stage fsc_reset_sync (u_core_reset, u_ring_reset)"

# Handshake qualifiers
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_ack", "u_config_sync.status_request", "u_config_sync.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status copies, each through a two-stage fsc_synchronizer (u_config_sync.u_sync_*)"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot", "u_config_sync.snapshot_new", "u_config_sync.config_reload", "u_config_sync.status_held"]
reason = "each word is held stable while its request is up, and is taken only after the synchronized request or acknowledge"

# Scan inputs in functional mode
# Their setup is false in func (scan_en is held low, so no SI pin captures), which makes them
# asynchronous to the crossing search where they enter the tiles' scan_in pins.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan flops' SI pins, in the tiles and at the top, and those capture D while scan_en is held low in func; the RTL leaves scan_in unread and the equivalence check holds scan_en at 0. Shift is timed in scan_shift."

# Frozen layout
# The ECO starts from release 1.2's routed top. Only the change's own cells, the repair
# buffers and sizes of its paths, and the nets they touch may differ.
[frozen]
start = "build/flow/sajama_fsc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the routed top: bit 63 of the pixel beat marks a block's last beat. The tie cell _1684__6548 held pix_out_data[63] low behind its port buffer, and the new output logic replaces it"
except = ["_1684__6548"]

# ECO goals
# The change copies 49 cells from the patched netlist (10 flops and 39 logic cells), removes the
# tie cell that held bit 63 low, and routes 86 nets again. Repair may add up to 20 buffers, or
# resize as many of the change's cells, and the router may rewire about one neighbour for each
# changed net.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 69

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 195

# Planted mutant of the new logic
# The draw of 50 mutants puts none in the block-last term, so one is planted: block_last on line 14.
[[fault]]
patch = "tests/cases/block_last_mutant.patch"
fails = "bench"
