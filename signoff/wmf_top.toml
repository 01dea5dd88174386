include = "signoff/wmf_top.limits.toml"
design = "designs/wmf_top.json"

[files]
synth = "build/wmf_top/1_synth.v"
def = "build/wmf_top/final.def"
gds = "build/wmf_top/final.gds"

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
