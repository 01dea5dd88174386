include = "signoff/wmf_tile.limits.toml"
design = "designs/wmf_tile.json"

[files]
synth = "build/wmf_tile/1_synth.v"
def = "build/wmf_tile/final.def"
gds = "build/wmf_tile/final.gds"

# Power at the stream run, TT: 15% below release 1.1's 15.47 mW. The
# lanes' always-clocked pipeline flops took 7.37 mW, and removing about
# 1,900 of them at 2.24 uW each saves more than the 2.4 mW asked.
[[goal]]
figure = "power_mw"
max = 13.1

# Tile port budgets: 400 ps for the top's launch flop and channel wire,
# the rest inside the tile to its port flops.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "DFFHQNx2_ASAP7_75t_R"
load_ff = 4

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

[[allow]]
what = "unread_input"
names = ["col_last", "test_mode"]
reason = "the tile takes a window as complete from col_slots[4], which col_last repeats for the top's own use and an assertion compares; the tile has no synchronizer for test_mode to bypass, and the port is kept so that both levels share one test interface"
