include = "signoff/wmf_top.limits.toml"
design = "designs/wmf_top.json"

[files]
synth = "build/wmf_top/1_synth.v"
def = "build/wmf_top/final.def"
gds = "build/wmf_top/final.gds"

# Release 2.1 keeps release 2.0's physical interface, which is release
# 1.1's, so the SoC's floorplan, bumps and repeater paths stay as they are.
# The reference is release 2.0's routed top, rebuilt from its own commit by
# make release-2-0-reference.
[frozen]
start = "build/release_2_0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "pin-compatible with release 2.0; spare cells and the revision register are added inside"

# Power at the workload, TT: release 1.1 gave 262.49 mW, of which 185.7 mW
# in the tiles. A tile at 13.1 mW saves 28.5 mW, and 236 mW is 10% below
# release 1.1.
[[goal]]
figure = "power_mw"
max = 236

[[mode]]
name = "func"
sdc = ["constraints/wmf_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wmf_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "wmf_tile"
lef = "build/wmf_tile/views/wmf_tile.lef"
gds = "build/wmf_tile/final.gds"
lib = { slow = "build/wmf_tile/views/wmf_tile_ss.lib", typical = "build/wmf_tile/views/wmf_tile_tt.lib", fast = "build/wmf_tile/views/wmf_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, taken through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
modes = ["func"]
reason = "driven on ring_clk, taken through the ring reset synchronizer"

[power]
workload = "test=workload"
# Feed points of the bump pads of the integration notes (Power), printed by
# flow/bump_sources.py: 13 x 8 pads a net on a 43.2 um grid, each fed along
# the M9 strap under it.
sources.VDD = [["M9", 9.18, 1.98], ["M9", 9.18, 5.58], ["M9", 9.18, 9.18], ["M9", 9.18, 12.78], ["M9", 9.18, 16.38], ["M9", 9.18, 45.18], ["M9", 9.18, 48.78], ["M9", 9.18, 52.38], ["M9", 9.18, 55.98], ["M9", 9.18, 59.58], ["M9", 9.18, 88.38], ["M9", 9.18, 91.98], ["M9", 9.18, 95.58], ["M9", 9.18, 99.18], ["M9", 9.18, 102.78], ["M9", 9.18, 131.58], ["M9", 9.18, 135.18], ["M9", 9.18, 138.78], ["M9", 9.18, 142.38], ["M9", 9.18, 145.98], ["M9", 9.18, 174.78], ["M9", 9.18, 178.38], ["M9", 9.18, 181.98], ["M9", 9.18, 185.58], ["M9", 9.18, 189.18], ["M9", 9.18, 217.98], ["M9", 9.18, 221.58], ["M9", 9.18, 225.18], ["M9", 9.18, 228.78], ["M9", 9.18, 232.38], ["M9", 9.18, 261.18], ["M9", 9.18, 264.78], ["M9", 9.18, 268.38], ["M9", 9.18, 271.98], ["M9", 9.18, 275.58], ["M9", 9.18, 304.38], ["M9", 9.18, 307.98], ["M9", 9.18, 311.58], ["M9", 9.18, 315.18], ["M9", 9.18, 318.78], ["M9", 52.38, 1.98], ["M9", 52.38, 5.58], ["M9", 52.38, 9.18], ["M9", 52.38, 12.78], ["M9", 52.38, 16.38], ["M9", 52.38, 45.18], ["M9", 52.38, 48.78], ["M9", 52.38, 52.38], ["M9", 52.38, 55.98], ["M9", 52.38, 59.58], ["M9", 52.38, 88.38], ["M9", 52.38, 91.98], ["M9", 52.38, 95.58], ["M9", 52.38, 99.18], ["M9", 52.38, 102.78], ["M9", 52.38, 131.58], ["M9", 52.38, 135.18], ["M9", 52.38, 138.78], ["M9", 52.38, 142.38], ["M9", 52.38, 145.98], ["M9", 52.38, 174.78], ["M9", 52.38, 178.38], ["M9", 52.38, 181.98], ["M9", 52.38, 185.58], ["M9", 52.38, 189.18], ["M9", 52.38, 217.98], ["M9", 52.38, 221.58], ["M9", 52.38, 225.18], ["M9", 52.38, 228.78], ["M9", 52.38, 232.38], ["M9", 52.38, 261.18], ["M9", 52.38, 264.78], ["M9", 52.38, 268.38], ["M9", 52.38, 271.98], ["M9", 52.38, 275.58], ["M9", 52.38, 304.38], ["M9", 52.38, 307.98], ["M9", 52.38, 311.58], ["M9", 52.38, 315.18], ["M9", 52.38, 318.78], ["M9", 95.58, 1.98], ["M9", 95.58, 5.58], ["M9", 95.58, 9.18], ["M9", 95.58, 12.78], ["M9", 95.58, 16.38], ["M9", 95.58, 45.18], ["M9", 95.58, 48.78], ["M9", 95.58, 52.38], ["M9", 95.58, 55.98], ["M9", 95.58, 59.58], ["M9", 95.58, 88.38], ["M9", 95.58, 91.98], ["M9", 95.58, 95.58], ["M9", 95.58, 99.18], ["M9", 95.58, 102.78], ["M9", 95.58, 131.58], ["M9", 95.58, 135.18], ["M9", 95.58, 138.78], ["M9", 95.58, 142.38], ["M9", 95.58, 145.98], ["M9", 95.58, 174.78], ["M9", 95.58, 178.38], ["M9", 95.58, 181.98], ["M9", 95.58, 185.58], ["M9", 95.58, 189.18], ["M9", 95.58, 217.98], ["M9", 95.58, 221.58], ["M9", 95.58, 225.18], ["M9", 95.58, 228.78], ["M9", 95.58, 232.38], ["M9", 95.58, 261.18], ["M9", 95.58, 264.78], ["M9", 95.58, 268.38], ["M9", 95.58, 271.98], ["M9", 95.58, 275.58], ["M9", 95.58, 304.38], ["M9", 95.58, 307.98], ["M9", 95.58, 311.58], ["M9", 95.58, 315.18], ["M9", 95.58, 318.78], ["M9", 138.78, 1.98], ["M9", 138.78, 5.58], ["M9", 138.78, 9.18], ["M9", 138.78, 12.78], ["M9", 138.78, 16.38], ["M9", 138.78, 45.18], ["M9", 138.78, 48.78], ["M9", 138.78, 52.38], ["M9", 138.78, 55.98], ["M9", 138.78, 59.58], ["M9", 138.78, 88.38], ["M9", 138.78, 91.98], ["M9", 138.78, 95.58], ["M9", 138.78, 99.18], ["M9", 138.78, 102.78], ["M9", 138.78, 131.58], ["M9", 138.78, 135.18], ["M9", 138.78, 138.78], ["M9", 138.78, 142.38], ["M9", 138.78, 145.98], ["M9", 138.78, 174.78], ["M9", 138.78, 178.38], ["M9", 138.78, 181.98], ["M9", 138.78, 185.58], ["M9", 138.78, 189.18], ["M9", 138.78, 217.98], ["M9", 138.78, 221.58], ["M9", 138.78, 225.18], ["M9", 138.78, 228.78], ["M9", 138.78, 232.38], ["M9", 138.78, 261.18], ["M9", 138.78, 264.78], ["M9", 138.78, 268.38], ["M9", 138.78, 271.98], ["M9", 138.78, 275.58], ["M9", 138.78, 304.38], ["M9", 138.78, 307.98], ["M9", 138.78, 311.58], ["M9", 138.78, 315.18], ["M9", 138.78, 318.78], ["M9", 181.98, 1.98], ["M9", 181.98, 5.58], ["M9", 181.98, 9.18], ["M9", 181.98, 12.78], ["M9", 181.98, 16.38], ["M9", 181.98, 45.18], ["M9", 181.98, 48.78], ["M9", 181.98, 52.38], ["M9", 181.98, 55.98], ["M9", 181.98, 59.58], ["M9", 181.98, 88.38], ["M9", 181.98, 91.98], ["M9", 181.98, 95.58], ["M9", 181.98, 99.18], ["M9", 181.98, 102.78], ["M9", 181.98, 131.58], ["M9", 181.98, 135.18], ["M9", 181.98, 138.78], ["M9", 181.98, 142.38], ["M9", 181.98, 145.98], ["M9", 181.98, 174.78], ["M9", 181.98, 178.38], ["M9", 181.98, 181.98], ["M9", 181.98, 185.58], ["M9", 181.98, 189.18], ["M9", 181.98, 217.98], ["M9", 181.98, 221.58], ["M9", 181.98, 225.18], ["M9", 181.98, 228.78], ["M9", 181.98, 232.38], ["M9", 181.98, 261.18], ["M9", 181.98, 264.78], ["M9", 181.98, 268.38], ["M9", 181.98, 271.98], ["M9", 181.98, 275.58], ["M9", 181.98, 304.38], ["M9", 181.98, 307.98], ["M9", 181.98, 311.58], ["M9", 181.98, 315.18], ["M9", 181.98, 318.78], ["M9", 225.18, 1.98], ["M9", 225.18, 5.58], ["M9", 225.18, 9.18], ["M9", 225.18, 12.78], ["M9", 225.18, 16.38], ["M9", 225.18, 45.18], ["M9", 225.18, 48.78], ["M9", 225.18, 52.38], ["M9", 225.18, 55.98], ["M9", 225.18, 59.58], ["M9", 225.18, 88.38], ["M9", 225.18, 91.98], ["M9", 225.18, 95.58], ["M9", 225.18, 99.18], ["M9", 225.18, 102.78], ["M9", 225.18, 131.58], ["M9", 225.18, 135.18], ["M9", 225.18, 138.78], ["M9", 225.18, 142.38], ["M9", 225.18, 145.98], ["M9", 225.18, 174.78], ["M9", 225.18, 178.38], ["M9", 225.18, 181.98], ["M9", 225.18, 185.58], ["M9", 225.18, 189.18], ["M9", 225.18, 217.98], ["M9", 225.18, 221.58], ["M9", 225.18, 225.18], ["M9", 225.18, 228.78], ["M9", 225.18, 232.38], ["M9", 225.18, 261.18], ["M9", 225.18, 264.78], ["M9", 225.18, 268.38], ["M9", 225.18, 271.98], ["M9", 225.18, 275.58], ["M9", 225.18, 304.38], ["M9", 225.18, 307.98], ["M9", 225.18, 311.58], ["M9", 225.18, 315.18], ["M9", 225.18, 318.78], ["M9", 268.38, 1.98], ["M9", 268.38, 5.58], ["M9", 268.38, 9.18], ["M9", 268.38, 12.78], ["M9", 268.38, 16.38], ["M9", 268.38, 45.18], ["M9", 268.38, 48.78], ["M9", 268.38, 52.38], ["M9", 268.38, 55.98], ["M9", 268.38, 59.58], ["M9", 268.38, 88.38], ["M9", 268.38, 91.98], ["M9", 268.38, 95.58], ["M9", 268.38, 99.18], ["M9", 268.38, 102.78], ["M9", 268.38, 131.58], ["M9", 268.38, 135.18], ["M9", 268.38, 138.78], ["M9", 268.38, 142.38], ["M9", 268.38, 145.98], ["M9", 268.38, 174.78], ["M9", 268.38, 178.38], ["M9", 268.38, 181.98], ["M9", 268.38, 185.58], ["M9", 268.38, 189.18], ["M9", 268.38, 217.98], ["M9", 268.38, 221.58], ["M9", 268.38, 225.18], ["M9", 268.38, 228.78], ["M9", 268.38, 232.38], ["M9", 268.38, 261.18], ["M9", 268.38, 264.78], ["M9", 268.38, 268.38], ["M9", 268.38, 271.98], ["M9", 268.38, 275.58], ["M9", 268.38, 304.38], ["M9", 268.38, 307.98], ["M9", 268.38, 311.58], ["M9", 268.38, 315.18], ["M9", 268.38, 318.78], ["M9", 311.58, 1.98], ["M9", 311.58, 5.58], ["M9", 311.58, 9.18], ["M9", 311.58, 12.78], ["M9", 311.58, 16.38], ["M9", 311.58, 45.18], ["M9", 311.58, 48.78], ["M9", 311.58, 52.38], ["M9", 311.58, 55.98], ["M9", 311.58, 59.58], ["M9", 311.58, 88.38], ["M9", 311.58, 91.98], ["M9", 311.58, 95.58], ["M9", 311.58, 99.18], ["M9", 311.58, 102.78], ["M9", 311.58, 131.58], ["M9", 311.58, 135.18], ["M9", 311.58, 138.78], ["M9", 311.58, 142.38], ["M9", 311.58, 145.98], ["M9", 311.58, 174.78], ["M9", 311.58, 178.38], ["M9", 311.58, 181.98], ["M9", 311.58, 185.58], ["M9", 311.58, 189.18], ["M9", 311.58, 217.98], ["M9", 311.58, 221.58], ["M9", 311.58, 225.18], ["M9", 311.58, 228.78], ["M9", 311.58, 232.38], ["M9", 311.58, 261.18], ["M9", 311.58, 264.78], ["M9", 311.58, 268.38], ["M9", 311.58, 271.98], ["M9", 311.58, 275.58], ["M9", 311.58, 304.38], ["M9", 311.58, 307.98], ["M9", 311.58, 311.58], ["M9", 311.58, 315.18], ["M9", 311.58, 318.78], ["M9", 354.78, 1.98], ["M9", 354.78, 5.58], ["M9", 354.78, 9.18], ["M9", 354.78, 12.78], ["M9", 354.78, 16.38], ["M9", 354.78, 45.18], ["M9", 354.78, 48.78], ["M9", 354.78, 52.38], ["M9", 354.78, 55.98], ["M9", 354.78, 59.58], ["M9", 354.78, 88.38], ["M9", 354.78, 91.98], ["M9", 354.78, 95.58], ["M9", 354.78, 99.18], ["M9", 354.78, 102.78], ["M9", 354.78, 131.58], ["M9", 354.78, 135.18], ["M9", 354.78, 138.78], ["M9", 354.78, 142.38], ["M9", 354.78, 145.98], ["M9", 354.78, 174.78], ["M9", 354.78, 178.38], ["M9", 354.78, 181.98], ["M9", 354.78, 185.58], ["M9", 354.78, 189.18], ["M9", 354.78, 217.98], ["M9", 354.78, 221.58], ["M9", 354.78, 225.18], ["M9", 354.78, 228.78], ["M9", 354.78, 232.38], ["M9", 354.78, 261.18], ["M9", 354.78, 264.78], ["M9", 354.78, 268.38], ["M9", 354.78, 271.98], ["M9", 354.78, 275.58], ["M9", 354.78, 304.38], ["M9", 354.78, 307.98], ["M9", 354.78, 311.58], ["M9", 354.78, 315.18], ["M9", 354.78, 318.78], ["M9", 397.98, 1.98], ["M9", 397.98, 5.58], ["M9", 397.98, 9.18], ["M9", 397.98, 12.78], ["M9", 397.98, 16.38], ["M9", 397.98, 45.18], ["M9", 397.98, 48.78], ["M9", 397.98, 52.38], ["M9", 397.98, 55.98], ["M9", 397.98, 59.58], ["M9", 397.98, 88.38], ["M9", 397.98, 91.98], ["M9", 397.98, 95.58], ["M9", 397.98, 99.18], ["M9", 397.98, 102.78], ["M9", 397.98, 131.58], ["M9", 397.98, 135.18], ["M9", 397.98, 138.78], ["M9", 397.98, 142.38], ["M9", 397.98, 145.98], ["M9", 397.98, 174.78], ["M9", 397.98, 178.38], ["M9", 397.98, 181.98], ["M9", 397.98, 185.58], ["M9", 397.98, 189.18], ["M9", 397.98, 217.98], ["M9", 397.98, 221.58], ["M9", 397.98, 225.18], ["M9", 397.98, 228.78], ["M9", 397.98, 232.38], ["M9", 397.98, 261.18], ["M9", 397.98, 264.78], ["M9", 397.98, 268.38], ["M9", 397.98, 271.98], ["M9", 397.98, 275.58], ["M9", 397.98, 304.38], ["M9", 397.98, 307.98], ["M9", 397.98, 311.58], ["M9", 397.98, 315.18], ["M9", 397.98, 318.78], ["M9", 441.18, 1.98], ["M9", 441.18, 5.58], ["M9", 441.18, 9.18], ["M9", 441.18, 12.78], ["M9", 441.18, 16.38], ["M9", 441.18, 45.18], ["M9", 441.18, 48.78], ["M9", 441.18, 52.38], ["M9", 441.18, 55.98], ["M9", 441.18, 59.58], ["M9", 441.18, 88.38], ["M9", 441.18, 91.98], ["M9", 441.18, 95.58], ["M9", 441.18, 99.18], ["M9", 441.18, 102.78], ["M9", 441.18, 131.58], ["M9", 441.18, 135.18], ["M9", 441.18, 138.78], ["M9", 441.18, 142.38], ["M9", 441.18, 145.98], ["M9", 441.18, 174.78], ["M9", 441.18, 178.38], ["M9", 441.18, 181.98], ["M9", 441.18, 185.58], ["M9", 441.18, 189.18], ["M9", 441.18, 217.98], ["M9", 441.18, 221.58], ["M9", 441.18, 225.18], ["M9", 441.18, 228.78], ["M9", 441.18, 232.38], ["M9", 441.18, 261.18], ["M9", 441.18, 264.78], ["M9", 441.18, 268.38], ["M9", 441.18, 271.98], ["M9", 441.18, 275.58], ["M9", 441.18, 304.38], ["M9", 441.18, 307.98], ["M9", 441.18, 311.58], ["M9", 441.18, 315.18], ["M9", 441.18, 318.78], ["M9", 484.38, 1.98], ["M9", 484.38, 5.58], ["M9", 484.38, 9.18], ["M9", 484.38, 12.78], ["M9", 484.38, 16.38], ["M9", 484.38, 45.18], ["M9", 484.38, 48.78], ["M9", 484.38, 52.38], ["M9", 484.38, 55.98], ["M9", 484.38, 59.58], ["M9", 484.38, 88.38], ["M9", 484.38, 91.98], ["M9", 484.38, 95.58], ["M9", 484.38, 99.18], ["M9", 484.38, 102.78], ["M9", 484.38, 131.58], ["M9", 484.38, 135.18], ["M9", 484.38, 138.78], ["M9", 484.38, 142.38], ["M9", 484.38, 145.98], ["M9", 484.38, 174.78], ["M9", 484.38, 178.38], ["M9", 484.38, 181.98], ["M9", 484.38, 185.58], ["M9", 484.38, 189.18], ["M9", 484.38, 217.98], ["M9", 484.38, 221.58], ["M9", 484.38, 225.18], ["M9", 484.38, 228.78], ["M9", 484.38, 232.38], ["M9", 484.38, 261.18], ["M9", 484.38, 264.78], ["M9", 484.38, 268.38], ["M9", 484.38, 271.98], ["M9", 484.38, 275.58], ["M9", 484.38, 304.38], ["M9", 484.38, 307.98], ["M9", 484.38, 311.58], ["M9", 484.38, 315.18], ["M9", 484.38, 318.78], ["M9", 527.58, 1.98], ["M9", 527.58, 5.58], ["M9", 527.58, 9.18], ["M9", 527.58, 12.78], ["M9", 527.58, 16.38], ["M9", 527.58, 45.18], ["M9", 527.58, 48.78], ["M9", 527.58, 52.38], ["M9", 527.58, 55.98], ["M9", 527.58, 59.58], ["M9", 527.58, 88.38], ["M9", 527.58, 91.98], ["M9", 527.58, 95.58], ["M9", 527.58, 99.18], ["M9", 527.58, 102.78], ["M9", 527.58, 131.58], ["M9", 527.58, 135.18], ["M9", 527.58, 138.78], ["M9", 527.58, 142.38], ["M9", 527.58, 145.98], ["M9", 527.58, 174.78], ["M9", 527.58, 178.38], ["M9", 527.58, 181.98], ["M9", 527.58, 185.58], ["M9", 527.58, 189.18], ["M9", 527.58, 217.98], ["M9", 527.58, 221.58], ["M9", 527.58, 225.18], ["M9", 527.58, 228.78], ["M9", 527.58, 232.38], ["M9", 527.58, 261.18], ["M9", 527.58, 264.78], ["M9", 527.58, 268.38], ["M9", 527.58, 271.98], ["M9", 527.58, 275.58], ["M9", 527.58, 304.38], ["M9", 527.58, 307.98], ["M9", 527.58, 311.58], ["M9", 527.58, 315.18], ["M9", 527.58, 318.78]]
sources.VSS = [["M9", 25.38, 23.58], ["M9", 25.38, 27.18], ["M9", 25.38, 30.78], ["M9", 25.38, 34.38], ["M9", 25.38, 37.98], ["M9", 25.38, 66.78], ["M9", 25.38, 70.38], ["M9", 25.38, 73.98], ["M9", 25.38, 77.58], ["M9", 25.38, 81.18], ["M9", 25.38, 109.98], ["M9", 25.38, 113.58], ["M9", 25.38, 117.18], ["M9", 25.38, 120.78], ["M9", 25.38, 124.38], ["M9", 25.38, 153.18], ["M9", 25.38, 156.78], ["M9", 25.38, 160.38], ["M9", 25.38, 163.98], ["M9", 25.38, 167.58], ["M9", 25.38, 196.38], ["M9", 25.38, 199.98], ["M9", 25.38, 203.58], ["M9", 25.38, 207.18], ["M9", 25.38, 210.78], ["M9", 25.38, 239.58], ["M9", 25.38, 243.18], ["M9", 25.38, 246.78], ["M9", 25.38, 250.38], ["M9", 25.38, 253.98], ["M9", 25.38, 282.78], ["M9", 25.38, 286.38], ["M9", 25.38, 289.98], ["M9", 25.38, 293.58], ["M9", 25.38, 297.18], ["M9", 25.38, 325.98], ["M9", 25.38, 329.58], ["M9", 25.38, 333.18], ["M9", 25.38, 336.78], ["M9", 25.38, 340.38], ["M9", 68.58, 23.58], ["M9", 68.58, 27.18], ["M9", 68.58, 30.78], ["M9", 68.58, 34.38], ["M9", 68.58, 37.98], ["M9", 68.58, 66.78], ["M9", 68.58, 70.38], ["M9", 68.58, 73.98], ["M9", 68.58, 77.58], ["M9", 68.58, 81.18], ["M9", 68.58, 109.98], ["M9", 68.58, 113.58], ["M9", 68.58, 117.18], ["M9", 68.58, 120.78], ["M9", 68.58, 124.38], ["M9", 68.58, 153.18], ["M9", 68.58, 156.78], ["M9", 68.58, 160.38], ["M9", 68.58, 163.98], ["M9", 68.58, 167.58], ["M9", 68.58, 196.38], ["M9", 68.58, 199.98], ["M9", 68.58, 203.58], ["M9", 68.58, 207.18], ["M9", 68.58, 210.78], ["M9", 68.58, 239.58], ["M9", 68.58, 243.18], ["M9", 68.58, 246.78], ["M9", 68.58, 250.38], ["M9", 68.58, 253.98], ["M9", 68.58, 282.78], ["M9", 68.58, 286.38], ["M9", 68.58, 289.98], ["M9", 68.58, 293.58], ["M9", 68.58, 297.18], ["M9", 68.58, 325.98], ["M9", 68.58, 329.58], ["M9", 68.58, 333.18], ["M9", 68.58, 336.78], ["M9", 68.58, 340.38], ["M9", 111.78, 23.58], ["M9", 111.78, 27.18], ["M9", 111.78, 30.78], ["M9", 111.78, 34.38], ["M9", 111.78, 37.98], ["M9", 111.78, 66.78], ["M9", 111.78, 70.38], ["M9", 111.78, 73.98], ["M9", 111.78, 77.58], ["M9", 111.78, 81.18], ["M9", 111.78, 109.98], ["M9", 111.78, 113.58], ["M9", 111.78, 117.18], ["M9", 111.78, 120.78], ["M9", 111.78, 124.38], ["M9", 111.78, 153.18], ["M9", 111.78, 156.78], ["M9", 111.78, 160.38], ["M9", 111.78, 163.98], ["M9", 111.78, 167.58], ["M9", 111.78, 196.38], ["M9", 111.78, 199.98], ["M9", 111.78, 203.58], ["M9", 111.78, 207.18], ["M9", 111.78, 210.78], ["M9", 111.78, 239.58], ["M9", 111.78, 243.18], ["M9", 111.78, 246.78], ["M9", 111.78, 250.38], ["M9", 111.78, 253.98], ["M9", 111.78, 282.78], ["M9", 111.78, 286.38], ["M9", 111.78, 289.98], ["M9", 111.78, 293.58], ["M9", 111.78, 297.18], ["M9", 111.78, 325.98], ["M9", 111.78, 329.58], ["M9", 111.78, 333.18], ["M9", 111.78, 336.78], ["M9", 111.78, 340.38], ["M9", 154.98, 23.58], ["M9", 154.98, 27.18], ["M9", 154.98, 30.78], ["M9", 154.98, 34.38], ["M9", 154.98, 37.98], ["M9", 154.98, 66.78], ["M9", 154.98, 70.38], ["M9", 154.98, 73.98], ["M9", 154.98, 77.58], ["M9", 154.98, 81.18], ["M9", 154.98, 109.98], ["M9", 154.98, 113.58], ["M9", 154.98, 117.18], ["M9", 154.98, 120.78], ["M9", 154.98, 124.38], ["M9", 154.98, 153.18], ["M9", 154.98, 156.78], ["M9", 154.98, 160.38], ["M9", 154.98, 163.98], ["M9", 154.98, 167.58], ["M9", 154.98, 196.38], ["M9", 154.98, 199.98], ["M9", 154.98, 203.58], ["M9", 154.98, 207.18], ["M9", 154.98, 210.78], ["M9", 154.98, 239.58], ["M9", 154.98, 243.18], ["M9", 154.98, 246.78], ["M9", 154.98, 250.38], ["M9", 154.98, 253.98], ["M9", 154.98, 282.78], ["M9", 154.98, 286.38], ["M9", 154.98, 289.98], ["M9", 154.98, 293.58], ["M9", 154.98, 297.18], ["M9", 154.98, 325.98], ["M9", 154.98, 329.58], ["M9", 154.98, 333.18], ["M9", 154.98, 336.78], ["M9", 154.98, 340.38], ["M9", 198.18, 23.58], ["M9", 198.18, 27.18], ["M9", 198.18, 30.78], ["M9", 198.18, 34.38], ["M9", 198.18, 37.98], ["M9", 198.18, 66.78], ["M9", 198.18, 70.38], ["M9", 198.18, 73.98], ["M9", 198.18, 77.58], ["M9", 198.18, 81.18], ["M9", 198.18, 109.98], ["M9", 198.18, 113.58], ["M9", 198.18, 117.18], ["M9", 198.18, 120.78], ["M9", 198.18, 124.38], ["M9", 198.18, 153.18], ["M9", 198.18, 156.78], ["M9", 198.18, 160.38], ["M9", 198.18, 163.98], ["M9", 198.18, 167.58], ["M9", 198.18, 196.38], ["M9", 198.18, 199.98], ["M9", 198.18, 203.58], ["M9", 198.18, 207.18], ["M9", 198.18, 210.78], ["M9", 198.18, 239.58], ["M9", 198.18, 243.18], ["M9", 198.18, 246.78], ["M9", 198.18, 250.38], ["M9", 198.18, 253.98], ["M9", 198.18, 282.78], ["M9", 198.18, 286.38], ["M9", 198.18, 289.98], ["M9", 198.18, 293.58], ["M9", 198.18, 297.18], ["M9", 198.18, 325.98], ["M9", 198.18, 329.58], ["M9", 198.18, 333.18], ["M9", 198.18, 336.78], ["M9", 198.18, 340.38], ["M9", 241.38, 23.58], ["M9", 241.38, 27.18], ["M9", 241.38, 30.78], ["M9", 241.38, 34.38], ["M9", 241.38, 37.98], ["M9", 241.38, 66.78], ["M9", 241.38, 70.38], ["M9", 241.38, 73.98], ["M9", 241.38, 77.58], ["M9", 241.38, 81.18], ["M9", 241.38, 109.98], ["M9", 241.38, 113.58], ["M9", 241.38, 117.18], ["M9", 241.38, 120.78], ["M9", 241.38, 124.38], ["M9", 241.38, 153.18], ["M9", 241.38, 156.78], ["M9", 241.38, 160.38], ["M9", 241.38, 163.98], ["M9", 241.38, 167.58], ["M9", 241.38, 196.38], ["M9", 241.38, 199.98], ["M9", 241.38, 203.58], ["M9", 241.38, 207.18], ["M9", 241.38, 210.78], ["M9", 241.38, 239.58], ["M9", 241.38, 243.18], ["M9", 241.38, 246.78], ["M9", 241.38, 250.38], ["M9", 241.38, 253.98], ["M9", 241.38, 282.78], ["M9", 241.38, 286.38], ["M9", 241.38, 289.98], ["M9", 241.38, 293.58], ["M9", 241.38, 297.18], ["M9", 241.38, 325.98], ["M9", 241.38, 329.58], ["M9", 241.38, 333.18], ["M9", 241.38, 336.78], ["M9", 241.38, 340.38], ["M9", 284.58, 23.58], ["M9", 284.58, 27.18], ["M9", 284.58, 30.78], ["M9", 284.58, 34.38], ["M9", 284.58, 37.98], ["M9", 284.58, 66.78], ["M9", 284.58, 70.38], ["M9", 284.58, 73.98], ["M9", 284.58, 77.58], ["M9", 284.58, 81.18], ["M9", 284.58, 109.98], ["M9", 284.58, 113.58], ["M9", 284.58, 117.18], ["M9", 284.58, 120.78], ["M9", 284.58, 124.38], ["M9", 284.58, 153.18], ["M9", 284.58, 156.78], ["M9", 284.58, 160.38], ["M9", 284.58, 163.98], ["M9", 284.58, 167.58], ["M9", 284.58, 196.38], ["M9", 284.58, 199.98], ["M9", 284.58, 203.58], ["M9", 284.58, 207.18], ["M9", 284.58, 210.78], ["M9", 284.58, 239.58], ["M9", 284.58, 243.18], ["M9", 284.58, 246.78], ["M9", 284.58, 250.38], ["M9", 284.58, 253.98], ["M9", 284.58, 282.78], ["M9", 284.58, 286.38], ["M9", 284.58, 289.98], ["M9", 284.58, 293.58], ["M9", 284.58, 297.18], ["M9", 284.58, 325.98], ["M9", 284.58, 329.58], ["M9", 284.58, 333.18], ["M9", 284.58, 336.78], ["M9", 284.58, 340.38], ["M9", 327.78, 23.58], ["M9", 327.78, 27.18], ["M9", 327.78, 30.78], ["M9", 327.78, 34.38], ["M9", 327.78, 37.98], ["M9", 327.78, 66.78], ["M9", 327.78, 70.38], ["M9", 327.78, 73.98], ["M9", 327.78, 77.58], ["M9", 327.78, 81.18], ["M9", 327.78, 109.98], ["M9", 327.78, 113.58], ["M9", 327.78, 117.18], ["M9", 327.78, 120.78], ["M9", 327.78, 124.38], ["M9", 327.78, 153.18], ["M9", 327.78, 156.78], ["M9", 327.78, 160.38], ["M9", 327.78, 163.98], ["M9", 327.78, 167.58], ["M9", 327.78, 196.38], ["M9", 327.78, 199.98], ["M9", 327.78, 203.58], ["M9", 327.78, 207.18], ["M9", 327.78, 210.78], ["M9", 327.78, 239.58], ["M9", 327.78, 243.18], ["M9", 327.78, 246.78], ["M9", 327.78, 250.38], ["M9", 327.78, 253.98], ["M9", 327.78, 282.78], ["M9", 327.78, 286.38], ["M9", 327.78, 289.98], ["M9", 327.78, 293.58], ["M9", 327.78, 297.18], ["M9", 327.78, 325.98], ["M9", 327.78, 329.58], ["M9", 327.78, 333.18], ["M9", 327.78, 336.78], ["M9", 327.78, 340.38], ["M9", 370.98, 23.58], ["M9", 370.98, 27.18], ["M9", 370.98, 30.78], ["M9", 370.98, 34.38], ["M9", 370.98, 37.98], ["M9", 370.98, 66.78], ["M9", 370.98, 70.38], ["M9", 370.98, 73.98], ["M9", 370.98, 77.58], ["M9", 370.98, 81.18], ["M9", 370.98, 109.98], ["M9", 370.98, 113.58], ["M9", 370.98, 117.18], ["M9", 370.98, 120.78], ["M9", 370.98, 124.38], ["M9", 370.98, 153.18], ["M9", 370.98, 156.78], ["M9", 370.98, 160.38], ["M9", 370.98, 163.98], ["M9", 370.98, 167.58], ["M9", 370.98, 196.38], ["M9", 370.98, 199.98], ["M9", 370.98, 203.58], ["M9", 370.98, 207.18], ["M9", 370.98, 210.78], ["M9", 370.98, 239.58], ["M9", 370.98, 243.18], ["M9", 370.98, 246.78], ["M9", 370.98, 250.38], ["M9", 370.98, 253.98], ["M9", 370.98, 282.78], ["M9", 370.98, 286.38], ["M9", 370.98, 289.98], ["M9", 370.98, 293.58], ["M9", 370.98, 297.18], ["M9", 370.98, 325.98], ["M9", 370.98, 329.58], ["M9", 370.98, 333.18], ["M9", 370.98, 336.78], ["M9", 370.98, 340.38], ["M9", 414.18, 23.58], ["M9", 414.18, 27.18], ["M9", 414.18, 30.78], ["M9", 414.18, 34.38], ["M9", 414.18, 37.98], ["M9", 414.18, 66.78], ["M9", 414.18, 70.38], ["M9", 414.18, 73.98], ["M9", 414.18, 77.58], ["M9", 414.18, 81.18], ["M9", 414.18, 109.98], ["M9", 414.18, 113.58], ["M9", 414.18, 117.18], ["M9", 414.18, 120.78], ["M9", 414.18, 124.38], ["M9", 414.18, 153.18], ["M9", 414.18, 156.78], ["M9", 414.18, 160.38], ["M9", 414.18, 163.98], ["M9", 414.18, 167.58], ["M9", 414.18, 196.38], ["M9", 414.18, 199.98], ["M9", 414.18, 203.58], ["M9", 414.18, 207.18], ["M9", 414.18, 210.78], ["M9", 414.18, 239.58], ["M9", 414.18, 243.18], ["M9", 414.18, 246.78], ["M9", 414.18, 250.38], ["M9", 414.18, 253.98], ["M9", 414.18, 282.78], ["M9", 414.18, 286.38], ["M9", 414.18, 289.98], ["M9", 414.18, 293.58], ["M9", 414.18, 297.18], ["M9", 414.18, 325.98], ["M9", 414.18, 329.58], ["M9", 414.18, 333.18], ["M9", 414.18, 336.78], ["M9", 414.18, 340.38], ["M9", 457.38, 23.58], ["M9", 457.38, 27.18], ["M9", 457.38, 30.78], ["M9", 457.38, 34.38], ["M9", 457.38, 37.98], ["M9", 457.38, 66.78], ["M9", 457.38, 70.38], ["M9", 457.38, 73.98], ["M9", 457.38, 77.58], ["M9", 457.38, 81.18], ["M9", 457.38, 109.98], ["M9", 457.38, 113.58], ["M9", 457.38, 117.18], ["M9", 457.38, 120.78], ["M9", 457.38, 124.38], ["M9", 457.38, 153.18], ["M9", 457.38, 156.78], ["M9", 457.38, 160.38], ["M9", 457.38, 163.98], ["M9", 457.38, 167.58], ["M9", 457.38, 196.38], ["M9", 457.38, 199.98], ["M9", 457.38, 203.58], ["M9", 457.38, 207.18], ["M9", 457.38, 210.78], ["M9", 457.38, 239.58], ["M9", 457.38, 243.18], ["M9", 457.38, 246.78], ["M9", 457.38, 250.38], ["M9", 457.38, 253.98], ["M9", 457.38, 282.78], ["M9", 457.38, 286.38], ["M9", 457.38, 289.98], ["M9", 457.38, 293.58], ["M9", 457.38, 297.18], ["M9", 457.38, 325.98], ["M9", 457.38, 329.58], ["M9", 457.38, 333.18], ["M9", 457.38, 336.78], ["M9", 457.38, 340.38], ["M9", 500.58, 23.58], ["M9", 500.58, 27.18], ["M9", 500.58, 30.78], ["M9", 500.58, 34.38], ["M9", 500.58, 37.98], ["M9", 500.58, 66.78], ["M9", 500.58, 70.38], ["M9", 500.58, 73.98], ["M9", 500.58, 77.58], ["M9", 500.58, 81.18], ["M9", 500.58, 109.98], ["M9", 500.58, 113.58], ["M9", 500.58, 117.18], ["M9", 500.58, 120.78], ["M9", 500.58, 124.38], ["M9", 500.58, 153.18], ["M9", 500.58, 156.78], ["M9", 500.58, 160.38], ["M9", 500.58, 163.98], ["M9", 500.58, 167.58], ["M9", 500.58, 196.38], ["M9", 500.58, 199.98], ["M9", 500.58, 203.58], ["M9", 500.58, 207.18], ["M9", 500.58, 210.78], ["M9", 500.58, 239.58], ["M9", 500.58, 243.18], ["M9", 500.58, 246.78], ["M9", 500.58, 250.38], ["M9", 500.58, 253.98], ["M9", 500.58, 282.78], ["M9", 500.58, 286.38], ["M9", 500.58, 289.98], ["M9", 500.58, 293.58], ["M9", 500.58, 297.18], ["M9", 500.58, 325.98], ["M9", 500.58, 329.58], ["M9", 500.58, 333.18], ["M9", 500.58, 336.78], ["M9", 500.58, 340.38], ["M9", 543.78, 23.58], ["M9", 543.78, 27.18], ["M9", 543.78, 30.78], ["M9", 543.78, 34.38], ["M9", 543.78, 37.98], ["M9", 543.78, 66.78], ["M9", 543.78, 70.38], ["M9", 543.78, 73.98], ["M9", 543.78, 77.58], ["M9", 543.78, 81.18], ["M9", 543.78, 109.98], ["M9", 543.78, 113.58], ["M9", 543.78, 117.18], ["M9", 543.78, 120.78], ["M9", 543.78, 124.38], ["M9", 543.78, 153.18], ["M9", 543.78, 156.78], ["M9", 543.78, 160.38], ["M9", 543.78, 163.98], ["M9", 543.78, 167.58], ["M9", 543.78, 196.38], ["M9", 543.78, 199.98], ["M9", 543.78, 203.58], ["M9", 543.78, 207.18], ["M9", 543.78, 210.78], ["M9", 543.78, 239.58], ["M9", 543.78, 243.18], ["M9", 543.78, 246.78], ["M9", 543.78, 250.38], ["M9", 543.78, 253.98], ["M9", 543.78, 282.78], ["M9", 543.78, 286.38], ["M9", 543.78, 289.98], ["M9", 543.78, 293.58], ["M9", 543.78, 297.18], ["M9", 543.78, 325.98], ["M9", 543.78, 329.58], ["M9", 543.78, 333.18], ["M9", 543.78, 336.78], ["M9", 543.78, 340.38]]

# Every port, the clocks included, is driven by a BUFx4 and loaded with 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The ring master drives its reset on ring_clk, with the ring's budget.
[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 5.0]

# Scan ports take half of the shift period, and a tenth of clk in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0667]
output_ns = [0.0, 0.0667]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "flow_in_*"
modes = ["shift"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]

[[timing.port]]
name = "refined_out_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["flow_in_data[34]", "flow_in_data[35]", "flow_in_data[36]", "flow_in_data[37]", "flow_in_data[38]", "flow_in_data[39]", "flow_in_data[40]", "flow_in_data[41]", "flow_in_data[42]", "flow_in_data[43]", "flow_in_data[44]", "flow_in_data[45]", "flow_in_data[46]", "flow_in_data[47]", "flow_in_data[48]", "flow_in_data[49]", "flow_in_data[50]", "flow_in_data[51]", "flow_in_data[52]", "flow_in_data[53]", "flow_in_data[54]", "flow_in_data[55]", "flow_in_data[56]", "flow_in_data[57]", "flow_in_data[58]", "flow_in_data[59]", "flow_in_data[60]", "flow_in_data[61]", "flow_in_data[62]", "flow_in_data[63]"]
reason = "reserved bits of the flow-in beat, which the interface leaves unread"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase request and acknowledge levels of the ring command crossing, each taken through wmf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command"]
to = ["u_ring.core_command"]
reason = "the command is held in ring_clk flops while the request is high and taken into the core once the synchronized request rises; a ring reset lowers the request at least five ring_clk cycles before the receiver can change the command, longer than the two clk cycles in which the synchronized request follows while clk is at least as fast as ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reply_data"]
to = ["u_ring.reply"]
reason = "the reply is held in core flops while the acknowledge is high, which a core reset keeps until the request falls, and loaded into the ring's shifter once the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_ring.reply"]
to = ["scan_out"]
reason = "the end of scan chain 0 in the ring's reply shift register reaches scan_out[0], which carries data only in shift mode, where both clocks run from the tester at 10 ns, in phase, and the hop is timed"
