kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "flow_in_*"
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]

[[timing.port]]
name = "refined_out_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_mpx_per_s"
min = 691.2

# Outline frozen at RTL freeze: die 564.192 x 352.620 um
[[goal]]
figure = "die_area_um2"
max = 198946
