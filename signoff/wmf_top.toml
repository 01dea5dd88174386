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
# Bump sites of the integration notes: 13 x 8 a net on a 43.2 um grid.
sources.VDD = [["M9", 9.18, 9.18], ["M9", 9.18, 52.38], ["M9", 9.18, 95.58], ["M9", 9.18, 138.78], ["M9", 9.18, 181.98], ["M9", 9.18, 225.18], ["M9", 9.18, 268.38], ["M9", 9.18, 311.58], ["M9", 52.38, 9.18], ["M9", 52.38, 52.38], ["M9", 52.38, 95.58], ["M9", 52.38, 138.78], ["M9", 52.38, 181.98], ["M9", 52.38, 225.18], ["M9", 52.38, 268.38], ["M9", 52.38, 311.58], ["M9", 95.58, 9.18], ["M9", 95.58, 52.38], ["M9", 95.58, 95.58], ["M9", 95.58, 138.78], ["M9", 95.58, 181.98], ["M9", 95.58, 225.18], ["M9", 95.58, 268.38], ["M9", 95.58, 311.58], ["M9", 138.78, 9.18], ["M9", 138.78, 52.38], ["M9", 138.78, 95.58], ["M9", 138.78, 138.78], ["M9", 138.78, 181.98], ["M9", 138.78, 225.18], ["M9", 138.78, 268.38], ["M9", 138.78, 311.58], ["M9", 181.98, 9.18], ["M9", 181.98, 52.38], ["M9", 181.98, 95.58], ["M9", 181.98, 138.78], ["M9", 181.98, 181.98], ["M9", 181.98, 225.18], ["M9", 181.98, 268.38], ["M9", 181.98, 311.58], ["M9", 225.18, 9.18], ["M9", 225.18, 52.38], ["M9", 225.18, 95.58], ["M9", 225.18, 138.78], ["M9", 225.18, 181.98], ["M9", 225.18, 225.18], ["M9", 225.18, 268.38], ["M9", 225.18, 311.58], ["M9", 268.38, 9.18], ["M9", 268.38, 52.38], ["M9", 268.38, 95.58], ["M9", 268.38, 138.78], ["M9", 268.38, 181.98], ["M9", 268.38, 225.18], ["M9", 268.38, 268.38], ["M9", 268.38, 311.58], ["M9", 311.58, 9.18], ["M9", 311.58, 52.38], ["M9", 311.58, 95.58], ["M9", 311.58, 138.78], ["M9", 311.58, 181.98], ["M9", 311.58, 225.18], ["M9", 311.58, 268.38], ["M9", 311.58, 311.58], ["M9", 354.78, 9.18], ["M9", 354.78, 52.38], ["M9", 354.78, 95.58], ["M9", 354.78, 138.78], ["M9", 354.78, 181.98], ["M9", 354.78, 225.18], ["M9", 354.78, 268.38], ["M9", 354.78, 311.58], ["M9", 397.98, 9.18], ["M9", 397.98, 52.38], ["M9", 397.98, 95.58], ["M9", 397.98, 138.78], ["M9", 397.98, 181.98], ["M9", 397.98, 225.18], ["M9", 397.98, 268.38], ["M9", 397.98, 311.58], ["M9", 441.18, 9.18], ["M9", 441.18, 52.38], ["M9", 441.18, 95.58], ["M9", 441.18, 138.78], ["M9", 441.18, 181.98], ["M9", 441.18, 225.18], ["M9", 441.18, 268.38], ["M9", 441.18, 311.58], ["M9", 484.38, 9.18], ["M9", 484.38, 52.38], ["M9", 484.38, 95.58], ["M9", 484.38, 138.78], ["M9", 484.38, 181.98], ["M9", 484.38, 225.18], ["M9", 484.38, 268.38], ["M9", 484.38, 311.58], ["M9", 527.58, 9.18], ["M9", 527.58, 52.38], ["M9", 527.58, 95.58], ["M9", 527.58, 138.78], ["M9", 527.58, 181.98], ["M9", 527.58, 225.18], ["M9", 527.58, 268.38], ["M9", 527.58, 311.58]]
sources.VSS = [["M9", 25.38, 30.78], ["M9", 25.38, 73.98], ["M9", 25.38, 117.18], ["M9", 25.38, 160.38], ["M9", 25.38, 203.58], ["M9", 25.38, 246.78], ["M9", 25.38, 289.98], ["M9", 25.38, 333.18], ["M9", 68.58, 30.78], ["M9", 68.58, 73.98], ["M9", 68.58, 117.18], ["M9", 68.58, 160.38], ["M9", 68.58, 203.58], ["M9", 68.58, 246.78], ["M9", 68.58, 289.98], ["M9", 68.58, 333.18], ["M9", 111.78, 30.78], ["M9", 111.78, 73.98], ["M9", 111.78, 117.18], ["M9", 111.78, 160.38], ["M9", 111.78, 203.58], ["M9", 111.78, 246.78], ["M9", 111.78, 289.98], ["M9", 111.78, 333.18], ["M9", 154.98, 30.78], ["M9", 154.98, 73.98], ["M9", 154.98, 117.18], ["M9", 154.98, 160.38], ["M9", 154.98, 203.58], ["M9", 154.98, 246.78], ["M9", 154.98, 289.98], ["M9", 154.98, 333.18], ["M9", 198.18, 30.78], ["M9", 198.18, 73.98], ["M9", 198.18, 117.18], ["M9", 198.18, 160.38], ["M9", 198.18, 203.58], ["M9", 198.18, 246.78], ["M9", 198.18, 289.98], ["M9", 198.18, 333.18], ["M9", 241.38, 30.78], ["M9", 241.38, 73.98], ["M9", 241.38, 117.18], ["M9", 241.38, 160.38], ["M9", 241.38, 203.58], ["M9", 241.38, 246.78], ["M9", 241.38, 289.98], ["M9", 241.38, 333.18], ["M9", 284.58, 30.78], ["M9", 284.58, 73.98], ["M9", 284.58, 117.18], ["M9", 284.58, 160.38], ["M9", 284.58, 203.58], ["M9", 284.58, 246.78], ["M9", 284.58, 289.98], ["M9", 284.58, 333.18], ["M9", 327.78, 30.78], ["M9", 327.78, 73.98], ["M9", 327.78, 117.18], ["M9", 327.78, 160.38], ["M9", 327.78, 203.58], ["M9", 327.78, 246.78], ["M9", 327.78, 289.98], ["M9", 327.78, 333.18], ["M9", 370.98, 30.78], ["M9", 370.98, 73.98], ["M9", 370.98, 117.18], ["M9", 370.98, 160.38], ["M9", 370.98, 203.58], ["M9", 370.98, 246.78], ["M9", 370.98, 289.98], ["M9", 370.98, 333.18], ["M9", 414.18, 30.78], ["M9", 414.18, 73.98], ["M9", 414.18, 117.18], ["M9", 414.18, 160.38], ["M9", 414.18, 203.58], ["M9", 414.18, 246.78], ["M9", 414.18, 289.98], ["M9", 414.18, 333.18], ["M9", 457.38, 30.78], ["M9", 457.38, 73.98], ["M9", 457.38, 117.18], ["M9", 457.38, 160.38], ["M9", 457.38, 203.58], ["M9", 457.38, 246.78], ["M9", 457.38, 289.98], ["M9", 457.38, 333.18], ["M9", 500.58, 30.78], ["M9", 500.58, 73.98], ["M9", 500.58, 117.18], ["M9", 500.58, 160.38], ["M9", 500.58, 203.58], ["M9", 500.58, 246.78], ["M9", 500.58, 289.98], ["M9", 500.58, 333.18], ["M9", 543.78, 30.78], ["M9", 543.78, 73.98], ["M9", 543.78, 117.18], ["M9", 543.78, 160.38], ["M9", 543.78, 203.58], ["M9", 543.78, 246.78], ["M9", 543.78, 289.98], ["M9", 543.78, 333.18]]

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
reason = "the command is held in ring_clk flops while the request is high and taken into the core once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reply_data"]
to = ["u_ring.reply"]
reason = "the reply is held in core flops while the acknowledge is high and loaded into the ring's shifter once the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_ring.reply"]
to = ["scan_out"]
reason = "the end of scan chain 0 in the ring's shifter reaches scan_out[0], which carries data only in shift mode, where both clocks run from the tester at 10 ns"
