include = "signoff/wmf_tile.limits.toml"
design = "designs/wmf_tile.json"

[files]
synth = "build/wmf_tile/1_synth.v"
def = "build/wmf_tile/final.def"
gds = "build/wmf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wmf_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wmf_tile.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=stream"
