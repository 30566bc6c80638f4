# Sajama-FSC top sign-off
include = "signoff/sajama_fsc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sajama_fsc/1_synth.v"
def = "build/flow/sajama_fsc/6_final.def"
gds = "build/flow/sajama_fsc/6_final.gds"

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

# Bump array
# Each rail has a 16 um pad every 50 um on its M9 straps, the rails offset by half a pitch, and
# each pad feeds five points along the strap under it. The grid stage writes this list beside
# its database.
[power]
sources.VDD = [
    ["M9", 695.020, 207.880],
    ["M9", 695.020, 211.480],
    ["M9", 695.020, 215.080],
    ["M9", 695.020, 218.680],
    ["M9", 695.020, 222.280],
    ["M9", 695.020, 257.880],
    ["M9", 695.020, 261.480],
    ["M9", 695.020, 265.080],
    ["M9", 695.020, 268.680],
    ["M9", 695.020, 272.280],
    ["M9", 645.020, 207.880],
    ["M9", 645.020, 211.480],
    ["M9", 645.020, 215.080],
    ["M9", 645.020, 218.680],
    ["M9", 645.020, 222.280],
    ["M9", 645.020, 257.880],
    ["M9", 645.020, 261.480],
    ["M9", 645.020, 265.080],
    ["M9", 645.020, 268.680],
    ["M9", 645.020, 272.280],
    ["M9", 595.020, 207.880],
    ["M9", 595.020, 211.480],
    ["M9", 595.020, 215.080],
    ["M9", 595.020, 218.680],
    ["M9", 595.020, 222.280],
    ["M9", 595.020, 257.880],
    ["M9", 595.020, 261.480],
    ["M9", 595.020, 265.080],
    ["M9", 595.020, 268.680],
    ["M9", 595.020, 272.280],
    ["M9", 545.020, 207.880],
    ["M9", 545.020, 211.480],
    ["M9", 545.020, 215.080],
    ["M9", 545.020, 218.680],
    ["M9", 545.020, 222.280],
    ["M9", 545.020, 257.880],
    ["M9", 545.020, 261.480],
    ["M9", 545.020, 265.080],
    ["M9", 545.020, 268.680],
    ["M9", 545.020, 272.280],
    ["M9", 495.020, 207.880],
    ["M9", 495.020, 211.480],
    ["M9", 495.020, 215.080],
    ["M9", 495.020, 218.680],
    ["M9", 495.020, 222.280],
    ["M9", 495.020, 257.880],
    ["M9", 495.020, 261.480],
    ["M9", 495.020, 265.080],
    ["M9", 495.020, 268.680],
    ["M9", 495.020, 272.280],
    ["M9", 445.020, 57.880],
    ["M9", 445.020, 61.480],
    ["M9", 445.020, 65.080],
    ["M9", 445.020, 68.680],
    ["M9", 445.020, 72.280],
    ["M9", 445.020, 107.880],
    ["M9", 445.020, 111.480],
    ["M9", 445.020, 115.080],
    ["M9", 445.020, 118.680],
    ["M9", 445.020, 122.280],
    ["M9", 445.020, 157.880],
    ["M9", 445.020, 161.480],
    ["M9", 445.020, 165.080],
    ["M9", 445.020, 168.680],
    ["M9", 445.020, 172.280],
    ["M9", 445.020, 207.880],
    ["M9", 445.020, 211.480],
    ["M9", 445.020, 215.080],
    ["M9", 445.020, 218.680],
    ["M9", 445.020, 222.280],
    ["M9", 445.020, 257.880],
    ["M9", 445.020, 261.480],
    ["M9", 445.020, 265.080],
    ["M9", 445.020, 268.680],
    ["M9", 445.020, 272.280],
    ["M9", 395.020, 57.880],
    ["M9", 395.020, 61.480],
    ["M9", 395.020, 65.080],
    ["M9", 395.020, 68.680],
    ["M9", 395.020, 72.280],
    ["M9", 395.020, 107.880],
    ["M9", 395.020, 111.480],
    ["M9", 395.020, 115.080],
    ["M9", 395.020, 118.680],
    ["M9", 395.020, 122.280],
    ["M9", 395.020, 157.880],
    ["M9", 395.020, 161.480],
    ["M9", 395.020, 165.080],
    ["M9", 395.020, 168.680],
    ["M9", 395.020, 172.280],
    ["M9", 395.020, 207.880],
    ["M9", 395.020, 211.480],
    ["M9", 395.020, 215.080],
    ["M9", 395.020, 218.680],
    ["M9", 395.020, 222.280],
    ["M9", 395.020, 257.880],
    ["M9", 395.020, 261.480],
    ["M9", 395.020, 265.080],
    ["M9", 395.020, 268.680],
    ["M9", 395.020, 272.280],
    ["M9", 345.020, 57.880],
    ["M9", 345.020, 61.480],
    ["M9", 345.020, 65.080],
    ["M9", 345.020, 68.680],
    ["M9", 345.020, 72.280],
    ["M9", 345.020, 107.880],
    ["M9", 345.020, 111.480],
    ["M9", 345.020, 115.080],
    ["M9", 345.020, 118.680],
    ["M9", 345.020, 122.280],
    ["M9", 345.020, 157.880],
    ["M9", 345.020, 161.480],
    ["M9", 345.020, 165.080],
    ["M9", 345.020, 168.680],
    ["M9", 345.020, 172.280],
    ["M9", 345.020, 207.880],
    ["M9", 345.020, 211.480],
    ["M9", 345.020, 215.080],
    ["M9", 345.020, 218.680],
    ["M9", 345.020, 222.280],
    ["M9", 345.020, 257.880],
    ["M9", 345.020, 261.480],
    ["M9", 345.020, 265.080],
    ["M9", 345.020, 268.680],
    ["M9", 345.020, 272.280],
    ["M9", 295.020, 57.880],
    ["M9", 295.020, 61.480],
    ["M9", 295.020, 65.080],
    ["M9", 295.020, 68.680],
    ["M9", 295.020, 72.280],
    ["M9", 295.020, 107.880],
    ["M9", 295.020, 111.480],
    ["M9", 295.020, 115.080],
    ["M9", 295.020, 118.680],
    ["M9", 295.020, 122.280],
    ["M9", 295.020, 157.880],
    ["M9", 295.020, 161.480],
    ["M9", 295.020, 165.080],
    ["M9", 295.020, 168.680],
    ["M9", 295.020, 172.280],
    ["M9", 295.020, 207.880],
    ["M9", 295.020, 211.480],
    ["M9", 295.020, 215.080],
    ["M9", 295.020, 218.680],
    ["M9", 295.020, 222.280],
    ["M9", 295.020, 257.880],
    ["M9", 295.020, 261.480],
    ["M9", 295.020, 265.080],
    ["M9", 295.020, 268.680],
    ["M9", 295.020, 272.280],
    ["M9", 245.020, 57.880],
    ["M9", 245.020, 61.480],
    ["M9", 245.020, 65.080],
    ["M9", 245.020, 68.680],
    ["M9", 245.020, 72.280],
    ["M9", 245.020, 107.880],
    ["M9", 245.020, 111.480],
    ["M9", 245.020, 115.080],
    ["M9", 245.020, 118.680],
    ["M9", 245.020, 122.280],
    ["M9", 245.020, 157.880],
    ["M9", 245.020, 161.480],
    ["M9", 245.020, 165.080],
    ["M9", 245.020, 168.680],
    ["M9", 245.020, 172.280],
    ["M9", 245.020, 207.880],
    ["M9", 245.020, 211.480],
    ["M9", 245.020, 215.080],
    ["M9", 245.020, 218.680],
    ["M9", 245.020, 222.280],
    ["M9", 245.020, 257.880],
    ["M9", 245.020, 261.480],
    ["M9", 245.020, 265.080],
    ["M9", 245.020, 268.680],
    ["M9", 245.020, 272.280],
    ["M9", 195.020, 57.880],
    ["M9", 195.020, 61.480],
    ["M9", 195.020, 65.080],
    ["M9", 195.020, 68.680],
    ["M9", 195.020, 72.280],
    ["M9", 195.020, 107.880],
    ["M9", 195.020, 111.480],
    ["M9", 195.020, 115.080],
    ["M9", 195.020, 118.680],
    ["M9", 195.020, 122.280],
    ["M9", 195.020, 157.880],
    ["M9", 195.020, 161.480],
    ["M9", 195.020, 165.080],
    ["M9", 195.020, 168.680],
    ["M9", 195.020, 172.280],
    ["M9", 195.020, 207.880],
    ["M9", 195.020, 211.480],
    ["M9", 195.020, 215.080],
    ["M9", 195.020, 218.680],
    ["M9", 195.020, 222.280],
    ["M9", 195.020, 257.880],
    ["M9", 195.020, 261.480],
    ["M9", 195.020, 265.080],
    ["M9", 195.020, 268.680],
    ["M9", 195.020, 272.280],
    ["M9", 145.020, 57.880],
    ["M9", 145.020, 61.480],
    ["M9", 145.020, 65.080],
    ["M9", 145.020, 68.680],
    ["M9", 145.020, 72.280],
    ["M9", 145.020, 107.880],
    ["M9", 145.020, 111.480],
    ["M9", 145.020, 115.080],
    ["M9", 145.020, 118.680],
    ["M9", 145.020, 122.280],
    ["M9", 145.020, 157.880],
    ["M9", 145.020, 161.480],
    ["M9", 145.020, 165.080],
    ["M9", 145.020, 168.680],
    ["M9", 145.020, 172.280],
    ["M9", 145.020, 207.880],
    ["M9", 145.020, 211.480],
    ["M9", 145.020, 215.080],
    ["M9", 145.020, 218.680],
    ["M9", 145.020, 222.280],
    ["M9", 145.020, 257.880],
    ["M9", 145.020, 261.480],
    ["M9", 145.020, 265.080],
    ["M9", 145.020, 268.680],
    ["M9", 145.020, 272.280],
    ["M9", 95.020, 57.880],
    ["M9", 95.020, 61.480],
    ["M9", 95.020, 65.080],
    ["M9", 95.020, 68.680],
    ["M9", 95.020, 72.280],
    ["M9", 95.020, 107.880],
    ["M9", 95.020, 111.480],
    ["M9", 95.020, 115.080],
    ["M9", 95.020, 118.680],
    ["M9", 95.020, 122.280],
    ["M9", 95.020, 157.880],
    ["M9", 95.020, 161.480],
    ["M9", 95.020, 165.080],
    ["M9", 95.020, 168.680],
    ["M9", 95.020, 172.280],
    ["M9", 95.020, 207.880],
    ["M9", 95.020, 211.480],
    ["M9", 95.020, 215.080],
    ["M9", 95.020, 218.680],
    ["M9", 95.020, 222.280],
    ["M9", 95.020, 257.880],
    ["M9", 95.020, 261.480],
    ["M9", 95.020, 265.080],
    ["M9", 95.020, 268.680],
    ["M9", 95.020, 272.280],
    ["M9", 45.020, 57.880],
    ["M9", 45.020, 61.480],
    ["M9", 45.020, 65.080],
    ["M9", 45.020, 68.680],
    ["M9", 45.020, 72.280],
    ["M9", 45.020, 107.880],
    ["M9", 45.020, 111.480],
    ["M9", 45.020, 115.080],
    ["M9", 45.020, 118.680],
    ["M9", 45.020, 122.280],
    ["M9", 45.020, 157.880],
    ["M9", 45.020, 161.480],
    ["M9", 45.020, 165.080],
    ["M9", 45.020, 168.680],
    ["M9", 45.020, 172.280],
    ["M9", 45.020, 207.880],
    ["M9", 45.020, 211.480],
    ["M9", 45.020, 215.080],
    ["M9", 45.020, 218.680],
    ["M9", 45.020, 222.280],
    ["M9", 45.020, 257.880],
    ["M9", 45.020, 261.480],
    ["M9", 45.020, 265.080],
    ["M9", 45.020, 268.680],
    ["M9", 45.020, 272.280]
]
sources.VSS = [
    ["M9", 670.020, 182.880],
    ["M9", 670.020, 186.480],
    ["M9", 670.020, 190.080],
    ["M9", 670.020, 193.680],
    ["M9", 670.020, 197.280],
    ["M9", 670.020, 232.880],
    ["M9", 670.020, 236.480],
    ["M9", 670.020, 240.080],
    ["M9", 670.020, 243.680],
    ["M9", 670.020, 247.280],
    ["M9", 620.020, 182.880],
    ["M9", 620.020, 186.480],
    ["M9", 620.020, 190.080],
    ["M9", 620.020, 193.680],
    ["M9", 620.020, 197.280],
    ["M9", 620.020, 232.880],
    ["M9", 620.020, 236.480],
    ["M9", 620.020, 240.080],
    ["M9", 620.020, 243.680],
    ["M9", 620.020, 247.280],
    ["M9", 570.020, 182.880],
    ["M9", 570.020, 186.480],
    ["M9", 570.020, 190.080],
    ["M9", 570.020, 193.680],
    ["M9", 570.020, 197.280],
    ["M9", 570.020, 232.880],
    ["M9", 570.020, 236.480],
    ["M9", 570.020, 240.080],
    ["M9", 570.020, 243.680],
    ["M9", 570.020, 247.280],
    ["M9", 520.020, 182.880],
    ["M9", 520.020, 186.480],
    ["M9", 520.020, 190.080],
    ["M9", 520.020, 193.680],
    ["M9", 520.020, 197.280],
    ["M9", 520.020, 232.880],
    ["M9", 520.020, 236.480],
    ["M9", 520.020, 240.080],
    ["M9", 520.020, 243.680],
    ["M9", 520.020, 247.280],
    ["M9", 470.020, 32.880],
    ["M9", 470.020, 36.480],
    ["M9", 470.020, 40.080],
    ["M9", 470.020, 43.680],
    ["M9", 470.020, 47.280],
    ["M9", 470.020, 82.880],
    ["M9", 470.020, 86.480],
    ["M9", 470.020, 90.080],
    ["M9", 470.020, 93.680],
    ["M9", 470.020, 97.280],
    ["M9", 470.020, 132.880],
    ["M9", 470.020, 136.480],
    ["M9", 470.020, 140.080],
    ["M9", 470.020, 143.680],
    ["M9", 470.020, 147.280],
    ["M9", 470.020, 182.880],
    ["M9", 470.020, 186.480],
    ["M9", 470.020, 190.080],
    ["M9", 470.020, 193.680],
    ["M9", 470.020, 197.280],
    ["M9", 470.020, 232.880],
    ["M9", 470.020, 236.480],
    ["M9", 470.020, 240.080],
    ["M9", 470.020, 243.680],
    ["M9", 470.020, 247.280],
    ["M9", 420.020, 32.880],
    ["M9", 420.020, 36.480],
    ["M9", 420.020, 40.080],
    ["M9", 420.020, 43.680],
    ["M9", 420.020, 47.280],
    ["M9", 420.020, 82.880],
    ["M9", 420.020, 86.480],
    ["M9", 420.020, 90.080],
    ["M9", 420.020, 93.680],
    ["M9", 420.020, 97.280],
    ["M9", 420.020, 132.880],
    ["M9", 420.020, 136.480],
    ["M9", 420.020, 140.080],
    ["M9", 420.020, 143.680],
    ["M9", 420.020, 147.280],
    ["M9", 420.020, 182.880],
    ["M9", 420.020, 186.480],
    ["M9", 420.020, 190.080],
    ["M9", 420.020, 193.680],
    ["M9", 420.020, 197.280],
    ["M9", 420.020, 232.880],
    ["M9", 420.020, 236.480],
    ["M9", 420.020, 240.080],
    ["M9", 420.020, 243.680],
    ["M9", 420.020, 247.280],
    ["M9", 370.020, 32.880],
    ["M9", 370.020, 36.480],
    ["M9", 370.020, 40.080],
    ["M9", 370.020, 43.680],
    ["M9", 370.020, 47.280],
    ["M9", 370.020, 82.880],
    ["M9", 370.020, 86.480],
    ["M9", 370.020, 90.080],
    ["M9", 370.020, 93.680],
    ["M9", 370.020, 97.280],
    ["M9", 370.020, 132.880],
    ["M9", 370.020, 136.480],
    ["M9", 370.020, 140.080],
    ["M9", 370.020, 143.680],
    ["M9", 370.020, 147.280],
    ["M9", 370.020, 182.880],
    ["M9", 370.020, 186.480],
    ["M9", 370.020, 190.080],
    ["M9", 370.020, 193.680],
    ["M9", 370.020, 197.280],
    ["M9", 370.020, 232.880],
    ["M9", 370.020, 236.480],
    ["M9", 370.020, 240.080],
    ["M9", 370.020, 243.680],
    ["M9", 370.020, 247.280],
    ["M9", 320.020, 32.880],
    ["M9", 320.020, 36.480],
    ["M9", 320.020, 40.080],
    ["M9", 320.020, 43.680],
    ["M9", 320.020, 47.280],
    ["M9", 320.020, 82.880],
    ["M9", 320.020, 86.480],
    ["M9", 320.020, 90.080],
    ["M9", 320.020, 93.680],
    ["M9", 320.020, 97.280],
    ["M9", 320.020, 132.880],
    ["M9", 320.020, 136.480],
    ["M9", 320.020, 140.080],
    ["M9", 320.020, 143.680],
    ["M9", 320.020, 147.280],
    ["M9", 320.020, 182.880],
    ["M9", 320.020, 186.480],
    ["M9", 320.020, 190.080],
    ["M9", 320.020, 193.680],
    ["M9", 320.020, 197.280],
    ["M9", 320.020, 232.880],
    ["M9", 320.020, 236.480],
    ["M9", 320.020, 240.080],
    ["M9", 320.020, 243.680],
    ["M9", 320.020, 247.280],
    ["M9", 270.020, 32.880],
    ["M9", 270.020, 36.480],
    ["M9", 270.020, 40.080],
    ["M9", 270.020, 43.680],
    ["M9", 270.020, 47.280],
    ["M9", 270.020, 82.880],
    ["M9", 270.020, 86.480],
    ["M9", 270.020, 90.080],
    ["M9", 270.020, 93.680],
    ["M9", 270.020, 97.280],
    ["M9", 270.020, 132.880],
    ["M9", 270.020, 136.480],
    ["M9", 270.020, 140.080],
    ["M9", 270.020, 143.680],
    ["M9", 270.020, 147.280],
    ["M9", 270.020, 182.880],
    ["M9", 270.020, 186.480],
    ["M9", 270.020, 190.080],
    ["M9", 270.020, 193.680],
    ["M9", 270.020, 197.280],
    ["M9", 270.020, 232.880],
    ["M9", 270.020, 236.480],
    ["M9", 270.020, 240.080],
    ["M9", 270.020, 243.680],
    ["M9", 270.020, 247.280],
    ["M9", 220.020, 32.880],
    ["M9", 220.020, 36.480],
    ["M9", 220.020, 40.080],
    ["M9", 220.020, 43.680],
    ["M9", 220.020, 47.280],
    ["M9", 220.020, 82.880],
    ["M9", 220.020, 86.480],
    ["M9", 220.020, 90.080],
    ["M9", 220.020, 93.680],
    ["M9", 220.020, 97.280],
    ["M9", 220.020, 132.880],
    ["M9", 220.020, 136.480],
    ["M9", 220.020, 140.080],
    ["M9", 220.020, 143.680],
    ["M9", 220.020, 147.280],
    ["M9", 220.020, 182.880],
    ["M9", 220.020, 186.480],
    ["M9", 220.020, 190.080],
    ["M9", 220.020, 193.680],
    ["M9", 220.020, 197.280],
    ["M9", 220.020, 232.880],
    ["M9", 220.020, 236.480],
    ["M9", 220.020, 240.080],
    ["M9", 220.020, 243.680],
    ["M9", 220.020, 247.280],
    ["M9", 170.020, 32.880],
    ["M9", 170.020, 36.480],
    ["M9", 170.020, 40.080],
    ["M9", 170.020, 43.680],
    ["M9", 170.020, 47.280],
    ["M9", 170.020, 82.880],
    ["M9", 170.020, 86.480],
    ["M9", 170.020, 90.080],
    ["M9", 170.020, 93.680],
    ["M9", 170.020, 97.280],
    ["M9", 170.020, 132.880],
    ["M9", 170.020, 136.480],
    ["M9", 170.020, 140.080],
    ["M9", 170.020, 143.680],
    ["M9", 170.020, 147.280],
    ["M9", 170.020, 182.880],
    ["M9", 170.020, 186.480],
    ["M9", 170.020, 190.080],
    ["M9", 170.020, 193.680],
    ["M9", 170.020, 197.280],
    ["M9", 170.020, 232.880],
    ["M9", 170.020, 236.480],
    ["M9", 170.020, 240.080],
    ["M9", 170.020, 243.680],
    ["M9", 170.020, 247.280],
    ["M9", 120.020, 32.880],
    ["M9", 120.020, 36.480],
    ["M9", 120.020, 40.080],
    ["M9", 120.020, 43.680],
    ["M9", 120.020, 47.280],
    ["M9", 120.020, 82.880],
    ["M9", 120.020, 86.480],
    ["M9", 120.020, 90.080],
    ["M9", 120.020, 93.680],
    ["M9", 120.020, 97.280],
    ["M9", 120.020, 132.880],
    ["M9", 120.020, 136.480],
    ["M9", 120.020, 140.080],
    ["M9", 120.020, 143.680],
    ["M9", 120.020, 147.280],
    ["M9", 120.020, 182.880],
    ["M9", 120.020, 186.480],
    ["M9", 120.020, 190.080],
    ["M9", 120.020, 193.680],
    ["M9", 120.020, 197.280],
    ["M9", 120.020, 232.880],
    ["M9", 120.020, 236.480],
    ["M9", 120.020, 240.080],
    ["M9", 120.020, 243.680],
    ["M9", 120.020, 247.280],
    ["M9", 70.020, 32.880],
    ["M9", 70.020, 36.480],
    ["M9", 70.020, 40.080],
    ["M9", 70.020, 43.680],
    ["M9", 70.020, 47.280],
    ["M9", 70.020, 82.880],
    ["M9", 70.020, 86.480],
    ["M9", 70.020, 90.080],
    ["M9", 70.020, 93.680],
    ["M9", 70.020, 97.280],
    ["M9", 70.020, 132.880],
    ["M9", 70.020, 136.480],
    ["M9", 70.020, 140.080],
    ["M9", 70.020, 143.680],
    ["M9", 70.020, 147.280],
    ["M9", 70.020, 182.880],
    ["M9", 70.020, 186.480],
    ["M9", 70.020, 190.080],
    ["M9", 70.020, 193.680],
    ["M9", 70.020, 197.280],
    ["M9", 70.020, 232.880],
    ["M9", 70.020, 236.480],
    ["M9", 70.020, 240.080],
    ["M9", 70.020, 243.680],
    ["M9", 70.020, 247.280]
]
