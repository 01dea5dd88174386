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
