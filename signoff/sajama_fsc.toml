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
    ["M9", 695.452, 216.520],
    ["M9", 695.452, 220.120],
    ["M9", 695.452, 223.720],
    ["M9", 695.452, 227.320],
    ["M9", 695.452, 230.920],
    ["M9", 695.452, 266.520],
    ["M9", 695.452, 270.120],
    ["M9", 695.452, 273.720],
    ["M9", 695.452, 277.320],
    ["M9", 695.452, 280.920],
    ["M9", 645.452, 216.520],
    ["M9", 645.452, 220.120],
    ["M9", 645.452, 223.720],
    ["M9", 645.452, 227.320],
    ["M9", 645.452, 230.920],
    ["M9", 645.452, 266.520],
    ["M9", 645.452, 270.120],
    ["M9", 645.452, 273.720],
    ["M9", 645.452, 277.320],
    ["M9", 645.452, 280.920],
    ["M9", 595.452, 216.520],
    ["M9", 595.452, 220.120],
    ["M9", 595.452, 223.720],
    ["M9", 595.452, 227.320],
    ["M9", 595.452, 230.920],
    ["M9", 595.452, 266.520],
    ["M9", 595.452, 270.120],
    ["M9", 595.452, 273.720],
    ["M9", 595.452, 277.320],
    ["M9", 595.452, 280.920],
    ["M9", 545.452, 216.520],
    ["M9", 545.452, 220.120],
    ["M9", 545.452, 223.720],
    ["M9", 545.452, 227.320],
    ["M9", 545.452, 230.920],
    ["M9", 545.452, 266.520],
    ["M9", 545.452, 270.120],
    ["M9", 545.452, 273.720],
    ["M9", 545.452, 277.320],
    ["M9", 545.452, 280.920],
    ["M9", 495.452, 216.520],
    ["M9", 495.452, 220.120],
    ["M9", 495.452, 223.720],
    ["M9", 495.452, 227.320],
    ["M9", 495.452, 230.920],
    ["M9", 495.452, 266.520],
    ["M9", 495.452, 270.120],
    ["M9", 495.452, 273.720],
    ["M9", 495.452, 277.320],
    ["M9", 495.452, 280.920],
    ["M9", 445.452, 16.520],
    ["M9", 445.452, 20.120],
    ["M9", 445.452, 23.720],
    ["M9", 445.452, 27.320],
    ["M9", 445.452, 30.920],
    ["M9", 445.452, 66.520],
    ["M9", 445.452, 70.120],
    ["M9", 445.452, 73.720],
    ["M9", 445.452, 77.320],
    ["M9", 445.452, 80.920],
    ["M9", 445.452, 116.520],
    ["M9", 445.452, 120.120],
    ["M9", 445.452, 123.720],
    ["M9", 445.452, 127.320],
    ["M9", 445.452, 130.920],
    ["M9", 445.452, 166.520],
    ["M9", 445.452, 170.120],
    ["M9", 445.452, 173.720],
    ["M9", 445.452, 177.320],
    ["M9", 445.452, 180.920],
    ["M9", 445.452, 216.520],
    ["M9", 445.452, 220.120],
    ["M9", 445.452, 223.720],
    ["M9", 445.452, 227.320],
    ["M9", 445.452, 230.920],
    ["M9", 445.452, 266.520],
    ["M9", 445.452, 270.120],
    ["M9", 445.452, 273.720],
    ["M9", 445.452, 277.320],
    ["M9", 445.452, 280.920],
    ["M9", 395.452, 16.520],
    ["M9", 395.452, 20.120],
    ["M9", 395.452, 23.720],
    ["M9", 395.452, 27.320],
    ["M9", 395.452, 30.920],
    ["M9", 395.452, 66.520],
    ["M9", 395.452, 70.120],
    ["M9", 395.452, 73.720],
    ["M9", 395.452, 77.320],
    ["M9", 395.452, 80.920],
    ["M9", 395.452, 116.520],
    ["M9", 395.452, 120.120],
    ["M9", 395.452, 123.720],
    ["M9", 395.452, 127.320],
    ["M9", 395.452, 130.920],
    ["M9", 395.452, 166.520],
    ["M9", 395.452, 170.120],
    ["M9", 395.452, 173.720],
    ["M9", 395.452, 177.320],
    ["M9", 395.452, 180.920],
    ["M9", 395.452, 216.520],
    ["M9", 395.452, 220.120],
    ["M9", 395.452, 223.720],
    ["M9", 395.452, 227.320],
    ["M9", 395.452, 230.920],
    ["M9", 395.452, 266.520],
    ["M9", 395.452, 270.120],
    ["M9", 395.452, 273.720],
    ["M9", 395.452, 277.320],
    ["M9", 395.452, 280.920],
    ["M9", 345.452, 16.520],
    ["M9", 345.452, 20.120],
    ["M9", 345.452, 23.720],
    ["M9", 345.452, 27.320],
    ["M9", 345.452, 30.920],
    ["M9", 345.452, 66.520],
    ["M9", 345.452, 70.120],
    ["M9", 345.452, 73.720],
    ["M9", 345.452, 77.320],
    ["M9", 345.452, 80.920],
    ["M9", 345.452, 116.520],
    ["M9", 345.452, 120.120],
    ["M9", 345.452, 123.720],
    ["M9", 345.452, 127.320],
    ["M9", 345.452, 130.920],
    ["M9", 345.452, 166.520],
    ["M9", 345.452, 170.120],
    ["M9", 345.452, 173.720],
    ["M9", 345.452, 177.320],
    ["M9", 345.452, 180.920],
    ["M9", 345.452, 216.520],
    ["M9", 345.452, 220.120],
    ["M9", 345.452, 223.720],
    ["M9", 345.452, 227.320],
    ["M9", 345.452, 230.920],
    ["M9", 345.452, 266.520],
    ["M9", 345.452, 270.120],
    ["M9", 345.452, 273.720],
    ["M9", 345.452, 277.320],
    ["M9", 345.452, 280.920],
    ["M9", 295.452, 16.520],
    ["M9", 295.452, 20.120],
    ["M9", 295.452, 23.720],
    ["M9", 295.452, 27.320],
    ["M9", 295.452, 30.920],
    ["M9", 295.452, 66.520],
    ["M9", 295.452, 70.120],
    ["M9", 295.452, 73.720],
    ["M9", 295.452, 77.320],
    ["M9", 295.452, 80.920],
    ["M9", 295.452, 116.520],
    ["M9", 295.452, 120.120],
    ["M9", 295.452, 123.720],
    ["M9", 295.452, 127.320],
    ["M9", 295.452, 130.920],
    ["M9", 295.452, 166.520],
    ["M9", 295.452, 170.120],
    ["M9", 295.452, 173.720],
    ["M9", 295.452, 177.320],
    ["M9", 295.452, 180.920],
    ["M9", 295.452, 216.520],
    ["M9", 295.452, 220.120],
    ["M9", 295.452, 223.720],
    ["M9", 295.452, 227.320],
    ["M9", 295.452, 230.920],
    ["M9", 295.452, 266.520],
    ["M9", 295.452, 270.120],
    ["M9", 295.452, 273.720],
    ["M9", 295.452, 277.320],
    ["M9", 295.452, 280.920],
    ["M9", 245.452, 16.520],
    ["M9", 245.452, 20.120],
    ["M9", 245.452, 23.720],
    ["M9", 245.452, 27.320],
    ["M9", 245.452, 30.920],
    ["M9", 245.452, 66.520],
    ["M9", 245.452, 70.120],
    ["M9", 245.452, 73.720],
    ["M9", 245.452, 77.320],
    ["M9", 245.452, 80.920],
    ["M9", 245.452, 116.520],
    ["M9", 245.452, 120.120],
    ["M9", 245.452, 123.720],
    ["M9", 245.452, 127.320],
    ["M9", 245.452, 130.920],
    ["M9", 245.452, 166.520],
    ["M9", 245.452, 170.120],
    ["M9", 245.452, 173.720],
    ["M9", 245.452, 177.320],
    ["M9", 245.452, 180.920],
    ["M9", 245.452, 216.520],
    ["M9", 245.452, 220.120],
    ["M9", 245.452, 223.720],
    ["M9", 245.452, 227.320],
    ["M9", 245.452, 230.920],
    ["M9", 245.452, 266.520],
    ["M9", 245.452, 270.120],
    ["M9", 245.452, 273.720],
    ["M9", 245.452, 277.320],
    ["M9", 245.452, 280.920],
    ["M9", 195.452, 16.520],
    ["M9", 195.452, 20.120],
    ["M9", 195.452, 23.720],
    ["M9", 195.452, 27.320],
    ["M9", 195.452, 30.920],
    ["M9", 195.452, 66.520],
    ["M9", 195.452, 70.120],
    ["M9", 195.452, 73.720],
    ["M9", 195.452, 77.320],
    ["M9", 195.452, 80.920],
    ["M9", 195.452, 116.520],
    ["M9", 195.452, 120.120],
    ["M9", 195.452, 123.720],
    ["M9", 195.452, 127.320],
    ["M9", 195.452, 130.920],
    ["M9", 195.452, 166.520],
    ["M9", 195.452, 170.120],
    ["M9", 195.452, 173.720],
    ["M9", 195.452, 177.320],
    ["M9", 195.452, 180.920],
    ["M9", 195.452, 216.520],
    ["M9", 195.452, 220.120],
    ["M9", 195.452, 223.720],
    ["M9", 195.452, 227.320],
    ["M9", 195.452, 230.920],
    ["M9", 195.452, 266.520],
    ["M9", 195.452, 270.120],
    ["M9", 195.452, 273.720],
    ["M9", 195.452, 277.320],
    ["M9", 195.452, 280.920],
    ["M9", 145.452, 16.520],
    ["M9", 145.452, 20.120],
    ["M9", 145.452, 23.720],
    ["M9", 145.452, 27.320],
    ["M9", 145.452, 30.920],
    ["M9", 145.452, 66.520],
    ["M9", 145.452, 70.120],
    ["M9", 145.452, 73.720],
    ["M9", 145.452, 77.320],
    ["M9", 145.452, 80.920],
    ["M9", 145.452, 116.520],
    ["M9", 145.452, 120.120],
    ["M9", 145.452, 123.720],
    ["M9", 145.452, 127.320],
    ["M9", 145.452, 130.920],
    ["M9", 145.452, 166.520],
    ["M9", 145.452, 170.120],
    ["M9", 145.452, 173.720],
    ["M9", 145.452, 177.320],
    ["M9", 145.452, 180.920],
    ["M9", 145.452, 216.520],
    ["M9", 145.452, 220.120],
    ["M9", 145.452, 223.720],
    ["M9", 145.452, 227.320],
    ["M9", 145.452, 230.920],
    ["M9", 145.452, 266.520],
    ["M9", 145.452, 270.120],
    ["M9", 145.452, 273.720],
    ["M9", 145.452, 277.320],
    ["M9", 145.452, 280.920],
    ["M9", 95.452, 16.520],
    ["M9", 95.452, 20.120],
    ["M9", 95.452, 23.720],
    ["M9", 95.452, 27.320],
    ["M9", 95.452, 30.920],
    ["M9", 95.452, 66.520],
    ["M9", 95.452, 70.120],
    ["M9", 95.452, 73.720],
    ["M9", 95.452, 77.320],
    ["M9", 95.452, 80.920],
    ["M9", 95.452, 116.520],
    ["M9", 95.452, 120.120],
    ["M9", 95.452, 123.720],
    ["M9", 95.452, 127.320],
    ["M9", 95.452, 130.920],
    ["M9", 95.452, 166.520],
    ["M9", 95.452, 170.120],
    ["M9", 95.452, 173.720],
    ["M9", 95.452, 177.320],
    ["M9", 95.452, 180.920],
    ["M9", 95.452, 216.520],
    ["M9", 95.452, 220.120],
    ["M9", 95.452, 223.720],
    ["M9", 95.452, 227.320],
    ["M9", 95.452, 230.920],
    ["M9", 95.452, 266.520],
    ["M9", 95.452, 270.120],
    ["M9", 95.452, 273.720],
    ["M9", 95.452, 277.320],
    ["M9", 95.452, 280.920],
    ["M9", 45.452, 16.520],
    ["M9", 45.452, 20.120],
    ["M9", 45.452, 23.720],
    ["M9", 45.452, 27.320],
    ["M9", 45.452, 30.920],
    ["M9", 45.452, 66.520],
    ["M9", 45.452, 70.120],
    ["M9", 45.452, 73.720],
    ["M9", 45.452, 77.320],
    ["M9", 45.452, 80.920],
    ["M9", 45.452, 116.520],
    ["M9", 45.452, 120.120],
    ["M9", 45.452, 123.720],
    ["M9", 45.452, 127.320],
    ["M9", 45.452, 130.920],
    ["M9", 45.452, 166.520],
    ["M9", 45.452, 170.120],
    ["M9", 45.452, 173.720],
    ["M9", 45.452, 177.320],
    ["M9", 45.452, 180.920],
    ["M9", 45.452, 216.520],
    ["M9", 45.452, 220.120],
    ["M9", 45.452, 223.720],
    ["M9", 45.452, 227.320],
    ["M9", 45.452, 230.920],
    ["M9", 45.452, 266.520],
    ["M9", 45.452, 270.120],
    ["M9", 45.452, 273.720],
    ["M9", 45.452, 277.320],
    ["M9", 45.452, 280.920]
]
sources.VSS = [
    ["M9", 670.452, 191.520],
    ["M9", 670.452, 195.120],
    ["M9", 670.452, 198.720],
    ["M9", 670.452, 202.320],
    ["M9", 670.452, 205.920],
    ["M9", 670.452, 241.520],
    ["M9", 670.452, 245.120],
    ["M9", 670.452, 248.720],
    ["M9", 670.452, 252.320],
    ["M9", 670.452, 255.920],
    ["M9", 620.452, 191.520],
    ["M9", 620.452, 195.120],
    ["M9", 620.452, 198.720],
    ["M9", 620.452, 202.320],
    ["M9", 620.452, 205.920],
    ["M9", 620.452, 241.520],
    ["M9", 620.452, 245.120],
    ["M9", 620.452, 248.720],
    ["M9", 620.452, 252.320],
    ["M9", 620.452, 255.920],
    ["M9", 570.452, 191.520],
    ["M9", 570.452, 195.120],
    ["M9", 570.452, 198.720],
    ["M9", 570.452, 202.320],
    ["M9", 570.452, 205.920],
    ["M9", 570.452, 241.520],
    ["M9", 570.452, 245.120],
    ["M9", 570.452, 248.720],
    ["M9", 570.452, 252.320],
    ["M9", 570.452, 255.920],
    ["M9", 520.452, 191.520],
    ["M9", 520.452, 195.120],
    ["M9", 520.452, 198.720],
    ["M9", 520.452, 202.320],
    ["M9", 520.452, 205.920],
    ["M9", 520.452, 241.520],
    ["M9", 520.452, 245.120],
    ["M9", 520.452, 248.720],
    ["M9", 520.452, 252.320],
    ["M9", 520.452, 255.920],
    ["M9", 470.452, 41.520],
    ["M9", 470.452, 45.120],
    ["M9", 470.452, 48.720],
    ["M9", 470.452, 52.320],
    ["M9", 470.452, 55.920],
    ["M9", 470.452, 91.520],
    ["M9", 470.452, 95.120],
    ["M9", 470.452, 98.720],
    ["M9", 470.452, 102.320],
    ["M9", 470.452, 105.920],
    ["M9", 470.452, 141.520],
    ["M9", 470.452, 145.120],
    ["M9", 470.452, 148.720],
    ["M9", 470.452, 152.320],
    ["M9", 470.452, 155.920],
    ["M9", 470.452, 191.520],
    ["M9", 470.452, 195.120],
    ["M9", 470.452, 198.720],
    ["M9", 470.452, 202.320],
    ["M9", 470.452, 205.920],
    ["M9", 470.452, 241.520],
    ["M9", 470.452, 245.120],
    ["M9", 470.452, 248.720],
    ["M9", 470.452, 252.320],
    ["M9", 470.452, 255.920],
    ["M9", 420.452, 41.520],
    ["M9", 420.452, 45.120],
    ["M9", 420.452, 48.720],
    ["M9", 420.452, 52.320],
    ["M9", 420.452, 55.920],
    ["M9", 420.452, 91.520],
    ["M9", 420.452, 95.120],
    ["M9", 420.452, 98.720],
    ["M9", 420.452, 102.320],
    ["M9", 420.452, 105.920],
    ["M9", 420.452, 141.520],
    ["M9", 420.452, 145.120],
    ["M9", 420.452, 148.720],
    ["M9", 420.452, 152.320],
    ["M9", 420.452, 155.920],
    ["M9", 420.452, 191.520],
    ["M9", 420.452, 195.120],
    ["M9", 420.452, 198.720],
    ["M9", 420.452, 202.320],
    ["M9", 420.452, 205.920],
    ["M9", 420.452, 241.520],
    ["M9", 420.452, 245.120],
    ["M9", 420.452, 248.720],
    ["M9", 420.452, 252.320],
    ["M9", 420.452, 255.920],
    ["M9", 370.452, 41.520],
    ["M9", 370.452, 45.120],
    ["M9", 370.452, 48.720],
    ["M9", 370.452, 52.320],
    ["M9", 370.452, 55.920],
    ["M9", 370.452, 91.520],
    ["M9", 370.452, 95.120],
    ["M9", 370.452, 98.720],
    ["M9", 370.452, 102.320],
    ["M9", 370.452, 105.920],
    ["M9", 370.452, 141.520],
    ["M9", 370.452, 145.120],
    ["M9", 370.452, 148.720],
    ["M9", 370.452, 152.320],
    ["M9", 370.452, 155.920],
    ["M9", 370.452, 191.520],
    ["M9", 370.452, 195.120],
    ["M9", 370.452, 198.720],
    ["M9", 370.452, 202.320],
    ["M9", 370.452, 205.920],
    ["M9", 370.452, 241.520],
    ["M9", 370.452, 245.120],
    ["M9", 370.452, 248.720],
    ["M9", 370.452, 252.320],
    ["M9", 370.452, 255.920],
    ["M9", 320.452, 41.520],
    ["M9", 320.452, 45.120],
    ["M9", 320.452, 48.720],
    ["M9", 320.452, 52.320],
    ["M9", 320.452, 55.920],
    ["M9", 320.452, 91.520],
    ["M9", 320.452, 95.120],
    ["M9", 320.452, 98.720],
    ["M9", 320.452, 102.320],
    ["M9", 320.452, 105.920],
    ["M9", 320.452, 141.520],
    ["M9", 320.452, 145.120],
    ["M9", 320.452, 148.720],
    ["M9", 320.452, 152.320],
    ["M9", 320.452, 155.920],
    ["M9", 320.452, 191.520],
    ["M9", 320.452, 195.120],
    ["M9", 320.452, 198.720],
    ["M9", 320.452, 202.320],
    ["M9", 320.452, 205.920],
    ["M9", 320.452, 241.520],
    ["M9", 320.452, 245.120],
    ["M9", 320.452, 248.720],
    ["M9", 320.452, 252.320],
    ["M9", 320.452, 255.920],
    ["M9", 270.452, 41.520],
    ["M9", 270.452, 45.120],
    ["M9", 270.452, 48.720],
    ["M9", 270.452, 52.320],
    ["M9", 270.452, 55.920],
    ["M9", 270.452, 91.520],
    ["M9", 270.452, 95.120],
    ["M9", 270.452, 98.720],
    ["M9", 270.452, 102.320],
    ["M9", 270.452, 105.920],
    ["M9", 270.452, 141.520],
    ["M9", 270.452, 145.120],
    ["M9", 270.452, 148.720],
    ["M9", 270.452, 152.320],
    ["M9", 270.452, 155.920],
    ["M9", 270.452, 191.520],
    ["M9", 270.452, 195.120],
    ["M9", 270.452, 198.720],
    ["M9", 270.452, 202.320],
    ["M9", 270.452, 205.920],
    ["M9", 270.452, 241.520],
    ["M9", 270.452, 245.120],
    ["M9", 270.452, 248.720],
    ["M9", 270.452, 252.320],
    ["M9", 270.452, 255.920],
    ["M9", 220.452, 41.520],
    ["M9", 220.452, 45.120],
    ["M9", 220.452, 48.720],
    ["M9", 220.452, 52.320],
    ["M9", 220.452, 55.920],
    ["M9", 220.452, 91.520],
    ["M9", 220.452, 95.120],
    ["M9", 220.452, 98.720],
    ["M9", 220.452, 102.320],
    ["M9", 220.452, 105.920],
    ["M9", 220.452, 141.520],
    ["M9", 220.452, 145.120],
    ["M9", 220.452, 148.720],
    ["M9", 220.452, 152.320],
    ["M9", 220.452, 155.920],
    ["M9", 220.452, 191.520],
    ["M9", 220.452, 195.120],
    ["M9", 220.452, 198.720],
    ["M9", 220.452, 202.320],
    ["M9", 220.452, 205.920],
    ["M9", 220.452, 241.520],
    ["M9", 220.452, 245.120],
    ["M9", 220.452, 248.720],
    ["M9", 220.452, 252.320],
    ["M9", 220.452, 255.920],
    ["M9", 170.452, 41.520],
    ["M9", 170.452, 45.120],
    ["M9", 170.452, 48.720],
    ["M9", 170.452, 52.320],
    ["M9", 170.452, 55.920],
    ["M9", 170.452, 91.520],
    ["M9", 170.452, 95.120],
    ["M9", 170.452, 98.720],
    ["M9", 170.452, 102.320],
    ["M9", 170.452, 105.920],
    ["M9", 170.452, 141.520],
    ["M9", 170.452, 145.120],
    ["M9", 170.452, 148.720],
    ["M9", 170.452, 152.320],
    ["M9", 170.452, 155.920],
    ["M9", 170.452, 191.520],
    ["M9", 170.452, 195.120],
    ["M9", 170.452, 198.720],
    ["M9", 170.452, 202.320],
    ["M9", 170.452, 205.920],
    ["M9", 170.452, 241.520],
    ["M9", 170.452, 245.120],
    ["M9", 170.452, 248.720],
    ["M9", 170.452, 252.320],
    ["M9", 170.452, 255.920],
    ["M9", 120.452, 41.520],
    ["M9", 120.452, 45.120],
    ["M9", 120.452, 48.720],
    ["M9", 120.452, 52.320],
    ["M9", 120.452, 55.920],
    ["M9", 120.452, 91.520],
    ["M9", 120.452, 95.120],
    ["M9", 120.452, 98.720],
    ["M9", 120.452, 102.320],
    ["M9", 120.452, 105.920],
    ["M9", 120.452, 141.520],
    ["M9", 120.452, 145.120],
    ["M9", 120.452, 148.720],
    ["M9", 120.452, 152.320],
    ["M9", 120.452, 155.920],
    ["M9", 120.452, 191.520],
    ["M9", 120.452, 195.120],
    ["M9", 120.452, 198.720],
    ["M9", 120.452, 202.320],
    ["M9", 120.452, 205.920],
    ["M9", 120.452, 241.520],
    ["M9", 120.452, 245.120],
    ["M9", 120.452, 248.720],
    ["M9", 120.452, 252.320],
    ["M9", 120.452, 255.920],
    ["M9", 70.452, 41.520],
    ["M9", 70.452, 45.120],
    ["M9", 70.452, 48.720],
    ["M9", 70.452, 52.320],
    ["M9", 70.452, 55.920],
    ["M9", 70.452, 91.520],
    ["M9", 70.452, 95.120],
    ["M9", 70.452, 98.720],
    ["M9", 70.452, 102.320],
    ["M9", 70.452, 105.920],
    ["M9", 70.452, 141.520],
    ["M9", 70.452, 145.120],
    ["M9", 70.452, 148.720],
    ["M9", 70.452, 152.320],
    ["M9", 70.452, 155.920],
    ["M9", 70.452, 191.520],
    ["M9", 70.452, 195.120],
    ["M9", 70.452, 198.720],
    ["M9", 70.452, 202.320],
    ["M9", 70.452, 205.920],
    ["M9", 70.452, 241.520],
    ["M9", 70.452, 245.120],
    ["M9", 70.452, 248.720],
    ["M9", 70.452, 252.320],
    ["M9", 70.452, 255.920]
]
