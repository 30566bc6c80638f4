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

# Scan inputs in functional mode
# Their setup is false in func (scan_en is held low, so no SI pin captures), which makes them
# asynchronous to the crossing search where they enter the tiles' scan_in pins.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan flops' SI pins, in the tiles and at the top, and those capture D while scan_en is held low in func; the RTL leaves scan_in unread and the equivalence check holds scan_en at 0. Shift is timed in scan_shift."

# Constant outputs
[[allow]]
what = "constant_output"
names = ["pix_out_data[63]"]
reason = "the specification (Reconstruction filter, Pixel stream) defines bit 63 of a pixel beat as zero; bits 62:60 carry the frame and block marks"

# Bump array
# Each rail has a 16 um pad every 50 um on its M9 straps, the VSS pads a quarter pitch east and half
# a pitch north of the VDD pads, and each pad feeds five points along the strap under it. The grid stage writes this list beside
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
    ["M9", 445.020, 7.880],
    ["M9", 445.020, 11.480],
    ["M9", 445.020, 15.080],
    ["M9", 445.020, 18.680],
    ["M9", 445.020, 22.280],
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
    ["M9", 395.020, 7.880],
    ["M9", 395.020, 11.480],
    ["M9", 395.020, 15.080],
    ["M9", 395.020, 18.680],
    ["M9", 395.020, 22.280],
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
    ["M9", 345.020, 7.880],
    ["M9", 345.020, 11.480],
    ["M9", 345.020, 15.080],
    ["M9", 345.020, 18.680],
    ["M9", 345.020, 22.280],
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
    ["M9", 295.020, 7.880],
    ["M9", 295.020, 11.480],
    ["M9", 295.020, 15.080],
    ["M9", 295.020, 18.680],
    ["M9", 295.020, 22.280],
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
    ["M9", 245.020, 7.880],
    ["M9", 245.020, 11.480],
    ["M9", 245.020, 15.080],
    ["M9", 245.020, 18.680],
    ["M9", 245.020, 22.280],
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
    ["M9", 195.020, 7.880],
    ["M9", 195.020, 11.480],
    ["M9", 195.020, 15.080],
    ["M9", 195.020, 18.680],
    ["M9", 195.020, 22.280],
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
    ["M9", 145.020, 7.880],
    ["M9", 145.020, 11.480],
    ["M9", 145.020, 15.080],
    ["M9", 145.020, 18.680],
    ["M9", 145.020, 22.280],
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
    ["M9", 95.020, 7.880],
    ["M9", 95.020, 11.480],
    ["M9", 95.020, 15.080],
    ["M9", 95.020, 18.680],
    ["M9", 95.020, 22.280],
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
    ["M9", 45.020, 7.880],
    ["M9", 45.020, 11.480],
    ["M9", 45.020, 15.080],
    ["M9", 45.020, 18.680],
    ["M9", 45.020, 22.280],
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
    ["M9", 707.520, 182.880],
    ["M9", 707.520, 186.480],
    ["M9", 707.520, 190.080],
    ["M9", 707.520, 193.680],
    ["M9", 707.520, 197.280],
    ["M9", 707.520, 232.880],
    ["M9", 707.520, 236.480],
    ["M9", 707.520, 240.080],
    ["M9", 707.520, 243.680],
    ["M9", 707.520, 247.280],
    ["M9", 707.520, 282.880],
    ["M9", 707.520, 286.480],
    ["M9", 707.520, 290.080],
    ["M9", 707.520, 293.680],
    ["M9", 707.520, 297.280],
    ["M9", 657.520, 182.880],
    ["M9", 657.520, 186.480],
    ["M9", 657.520, 190.080],
    ["M9", 657.520, 193.680],
    ["M9", 657.520, 197.280],
    ["M9", 657.520, 232.880],
    ["M9", 657.520, 236.480],
    ["M9", 657.520, 240.080],
    ["M9", 657.520, 243.680],
    ["M9", 657.520, 247.280],
    ["M9", 657.520, 282.880],
    ["M9", 657.520, 286.480],
    ["M9", 657.520, 290.080],
    ["M9", 657.520, 293.680],
    ["M9", 657.520, 297.280],
    ["M9", 607.520, 182.880],
    ["M9", 607.520, 186.480],
    ["M9", 607.520, 190.080],
    ["M9", 607.520, 193.680],
    ["M9", 607.520, 197.280],
    ["M9", 607.520, 232.880],
    ["M9", 607.520, 236.480],
    ["M9", 607.520, 240.080],
    ["M9", 607.520, 243.680],
    ["M9", 607.520, 247.280],
    ["M9", 607.520, 282.880],
    ["M9", 607.520, 286.480],
    ["M9", 607.520, 290.080],
    ["M9", 607.520, 293.680],
    ["M9", 607.520, 297.280],
    ["M9", 557.520, 182.880],
    ["M9", 557.520, 186.480],
    ["M9", 557.520, 190.080],
    ["M9", 557.520, 193.680],
    ["M9", 557.520, 197.280],
    ["M9", 557.520, 232.880],
    ["M9", 557.520, 236.480],
    ["M9", 557.520, 240.080],
    ["M9", 557.520, 243.680],
    ["M9", 557.520, 247.280],
    ["M9", 557.520, 282.880],
    ["M9", 557.520, 286.480],
    ["M9", 557.520, 290.080],
    ["M9", 557.520, 293.680],
    ["M9", 557.520, 297.280],
    ["M9", 507.520, 182.880],
    ["M9", 507.520, 186.480],
    ["M9", 507.520, 190.080],
    ["M9", 507.520, 193.680],
    ["M9", 507.520, 197.280],
    ["M9", 507.520, 232.880],
    ["M9", 507.520, 236.480],
    ["M9", 507.520, 240.080],
    ["M9", 507.520, 243.680],
    ["M9", 507.520, 247.280],
    ["M9", 507.520, 282.880],
    ["M9", 507.520, 286.480],
    ["M9", 507.520, 290.080],
    ["M9", 507.520, 293.680],
    ["M9", 507.520, 297.280],
    ["M9", 457.520, 32.880],
    ["M9", 457.520, 36.480],
    ["M9", 457.520, 40.080],
    ["M9", 457.520, 43.680],
    ["M9", 457.520, 47.280],
    ["M9", 457.520, 82.880],
    ["M9", 457.520, 86.480],
    ["M9", 457.520, 90.080],
    ["M9", 457.520, 93.680],
    ["M9", 457.520, 97.280],
    ["M9", 457.520, 132.880],
    ["M9", 457.520, 136.480],
    ["M9", 457.520, 140.080],
    ["M9", 457.520, 143.680],
    ["M9", 457.520, 147.280],
    ["M9", 457.520, 182.880],
    ["M9", 457.520, 186.480],
    ["M9", 457.520, 190.080],
    ["M9", 457.520, 193.680],
    ["M9", 457.520, 197.280],
    ["M9", 457.520, 232.880],
    ["M9", 457.520, 236.480],
    ["M9", 457.520, 240.080],
    ["M9", 457.520, 243.680],
    ["M9", 457.520, 247.280],
    ["M9", 457.520, 282.880],
    ["M9", 457.520, 286.480],
    ["M9", 457.520, 290.080],
    ["M9", 457.520, 293.680],
    ["M9", 457.520, 297.280],
    ["M9", 407.520, 32.880],
    ["M9", 407.520, 36.480],
    ["M9", 407.520, 40.080],
    ["M9", 407.520, 43.680],
    ["M9", 407.520, 47.280],
    ["M9", 407.520, 82.880],
    ["M9", 407.520, 86.480],
    ["M9", 407.520, 90.080],
    ["M9", 407.520, 93.680],
    ["M9", 407.520, 97.280],
    ["M9", 407.520, 132.880],
    ["M9", 407.520, 136.480],
    ["M9", 407.520, 140.080],
    ["M9", 407.520, 143.680],
    ["M9", 407.520, 147.280],
    ["M9", 407.520, 182.880],
    ["M9", 407.520, 186.480],
    ["M9", 407.520, 190.080],
    ["M9", 407.520, 193.680],
    ["M9", 407.520, 197.280],
    ["M9", 407.520, 232.880],
    ["M9", 407.520, 236.480],
    ["M9", 407.520, 240.080],
    ["M9", 407.520, 243.680],
    ["M9", 407.520, 247.280],
    ["M9", 407.520, 282.880],
    ["M9", 407.520, 286.480],
    ["M9", 407.520, 290.080],
    ["M9", 407.520, 293.680],
    ["M9", 407.520, 297.280],
    ["M9", 357.520, 32.880],
    ["M9", 357.520, 36.480],
    ["M9", 357.520, 40.080],
    ["M9", 357.520, 43.680],
    ["M9", 357.520, 47.280],
    ["M9", 357.520, 82.880],
    ["M9", 357.520, 86.480],
    ["M9", 357.520, 90.080],
    ["M9", 357.520, 93.680],
    ["M9", 357.520, 97.280],
    ["M9", 357.520, 132.880],
    ["M9", 357.520, 136.480],
    ["M9", 357.520, 140.080],
    ["M9", 357.520, 143.680],
    ["M9", 357.520, 147.280],
    ["M9", 357.520, 182.880],
    ["M9", 357.520, 186.480],
    ["M9", 357.520, 190.080],
    ["M9", 357.520, 193.680],
    ["M9", 357.520, 197.280],
    ["M9", 357.520, 232.880],
    ["M9", 357.520, 236.480],
    ["M9", 357.520, 240.080],
    ["M9", 357.520, 243.680],
    ["M9", 357.520, 247.280],
    ["M9", 357.520, 282.880],
    ["M9", 357.520, 286.480],
    ["M9", 357.520, 290.080],
    ["M9", 357.520, 293.680],
    ["M9", 357.520, 297.280],
    ["M9", 307.520, 32.880],
    ["M9", 307.520, 36.480],
    ["M9", 307.520, 40.080],
    ["M9", 307.520, 43.680],
    ["M9", 307.520, 47.280],
    ["M9", 307.520, 82.880],
    ["M9", 307.520, 86.480],
    ["M9", 307.520, 90.080],
    ["M9", 307.520, 93.680],
    ["M9", 307.520, 97.280],
    ["M9", 307.520, 132.880],
    ["M9", 307.520, 136.480],
    ["M9", 307.520, 140.080],
    ["M9", 307.520, 143.680],
    ["M9", 307.520, 147.280],
    ["M9", 307.520, 182.880],
    ["M9", 307.520, 186.480],
    ["M9", 307.520, 190.080],
    ["M9", 307.520, 193.680],
    ["M9", 307.520, 197.280],
    ["M9", 307.520, 232.880],
    ["M9", 307.520, 236.480],
    ["M9", 307.520, 240.080],
    ["M9", 307.520, 243.680],
    ["M9", 307.520, 247.280],
    ["M9", 307.520, 282.880],
    ["M9", 307.520, 286.480],
    ["M9", 307.520, 290.080],
    ["M9", 307.520, 293.680],
    ["M9", 307.520, 297.280],
    ["M9", 257.520, 32.880],
    ["M9", 257.520, 36.480],
    ["M9", 257.520, 40.080],
    ["M9", 257.520, 43.680],
    ["M9", 257.520, 47.280],
    ["M9", 257.520, 82.880],
    ["M9", 257.520, 86.480],
    ["M9", 257.520, 90.080],
    ["M9", 257.520, 93.680],
    ["M9", 257.520, 97.280],
    ["M9", 257.520, 132.880],
    ["M9", 257.520, 136.480],
    ["M9", 257.520, 140.080],
    ["M9", 257.520, 143.680],
    ["M9", 257.520, 147.280],
    ["M9", 257.520, 182.880],
    ["M9", 257.520, 186.480],
    ["M9", 257.520, 190.080],
    ["M9", 257.520, 193.680],
    ["M9", 257.520, 197.280],
    ["M9", 257.520, 232.880],
    ["M9", 257.520, 236.480],
    ["M9", 257.520, 240.080],
    ["M9", 257.520, 243.680],
    ["M9", 257.520, 247.280],
    ["M9", 257.520, 282.880],
    ["M9", 257.520, 286.480],
    ["M9", 257.520, 290.080],
    ["M9", 257.520, 293.680],
    ["M9", 257.520, 297.280],
    ["M9", 207.520, 32.880],
    ["M9", 207.520, 36.480],
    ["M9", 207.520, 40.080],
    ["M9", 207.520, 43.680],
    ["M9", 207.520, 47.280],
    ["M9", 207.520, 82.880],
    ["M9", 207.520, 86.480],
    ["M9", 207.520, 90.080],
    ["M9", 207.520, 93.680],
    ["M9", 207.520, 97.280],
    ["M9", 207.520, 132.880],
    ["M9", 207.520, 136.480],
    ["M9", 207.520, 140.080],
    ["M9", 207.520, 143.680],
    ["M9", 207.520, 147.280],
    ["M9", 207.520, 182.880],
    ["M9", 207.520, 186.480],
    ["M9", 207.520, 190.080],
    ["M9", 207.520, 193.680],
    ["M9", 207.520, 197.280],
    ["M9", 207.520, 232.880],
    ["M9", 207.520, 236.480],
    ["M9", 207.520, 240.080],
    ["M9", 207.520, 243.680],
    ["M9", 207.520, 247.280],
    ["M9", 207.520, 282.880],
    ["M9", 207.520, 286.480],
    ["M9", 207.520, 290.080],
    ["M9", 207.520, 293.680],
    ["M9", 207.520, 297.280],
    ["M9", 157.520, 32.880],
    ["M9", 157.520, 36.480],
    ["M9", 157.520, 40.080],
    ["M9", 157.520, 43.680],
    ["M9", 157.520, 47.280],
    ["M9", 157.520, 82.880],
    ["M9", 157.520, 86.480],
    ["M9", 157.520, 90.080],
    ["M9", 157.520, 93.680],
    ["M9", 157.520, 97.280],
    ["M9", 157.520, 132.880],
    ["M9", 157.520, 136.480],
    ["M9", 157.520, 140.080],
    ["M9", 157.520, 143.680],
    ["M9", 157.520, 147.280],
    ["M9", 157.520, 182.880],
    ["M9", 157.520, 186.480],
    ["M9", 157.520, 190.080],
    ["M9", 157.520, 193.680],
    ["M9", 157.520, 197.280],
    ["M9", 157.520, 232.880],
    ["M9", 157.520, 236.480],
    ["M9", 157.520, 240.080],
    ["M9", 157.520, 243.680],
    ["M9", 157.520, 247.280],
    ["M9", 157.520, 282.880],
    ["M9", 157.520, 286.480],
    ["M9", 157.520, 290.080],
    ["M9", 157.520, 293.680],
    ["M9", 157.520, 297.280],
    ["M9", 107.520, 32.880],
    ["M9", 107.520, 36.480],
    ["M9", 107.520, 40.080],
    ["M9", 107.520, 43.680],
    ["M9", 107.520, 47.280],
    ["M9", 107.520, 82.880],
    ["M9", 107.520, 86.480],
    ["M9", 107.520, 90.080],
    ["M9", 107.520, 93.680],
    ["M9", 107.520, 97.280],
    ["M9", 107.520, 132.880],
    ["M9", 107.520, 136.480],
    ["M9", 107.520, 140.080],
    ["M9", 107.520, 143.680],
    ["M9", 107.520, 147.280],
    ["M9", 107.520, 182.880],
    ["M9", 107.520, 186.480],
    ["M9", 107.520, 190.080],
    ["M9", 107.520, 193.680],
    ["M9", 107.520, 197.280],
    ["M9", 107.520, 232.880],
    ["M9", 107.520, 236.480],
    ["M9", 107.520, 240.080],
    ["M9", 107.520, 243.680],
    ["M9", 107.520, 247.280],
    ["M9", 107.520, 282.880],
    ["M9", 107.520, 286.480],
    ["M9", 107.520, 290.080],
    ["M9", 107.520, 293.680],
    ["M9", 107.520, 297.280],
    ["M9", 57.520, 32.880],
    ["M9", 57.520, 36.480],
    ["M9", 57.520, 40.080],
    ["M9", 57.520, 43.680],
    ["M9", 57.520, 47.280],
    ["M9", 57.520, 82.880],
    ["M9", 57.520, 86.480],
    ["M9", 57.520, 90.080],
    ["M9", 57.520, 93.680],
    ["M9", 57.520, 97.280],
    ["M9", 57.520, 132.880],
    ["M9", 57.520, 136.480],
    ["M9", 57.520, 140.080],
    ["M9", 57.520, 143.680],
    ["M9", 57.520, 147.280],
    ["M9", 57.520, 182.880],
    ["M9", 57.520, 186.480],
    ["M9", 57.520, 190.080],
    ["M9", 57.520, 193.680],
    ["M9", 57.520, 197.280],
    ["M9", 57.520, 232.880],
    ["M9", 57.520, 236.480],
    ["M9", 57.520, 240.080],
    ["M9", 57.520, 243.680],
    ["M9", 57.520, 247.280],
    ["M9", 57.520, 282.880],
    ["M9", 57.520, 286.480],
    ["M9", 57.520, 290.080],
    ["M9", 57.520, 293.680],
    ["M9", 57.520, 297.280]
]
