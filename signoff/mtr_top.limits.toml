kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% per rail; each tile holds the other 0.5%

[routing]
top_layer = "M7"               # the top routes M1 to M7; M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeregfile_64x64 = 0.6 }   # estimates for the cluster buffers and the depth banks

# CLOCKS BY MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.0, 0.65]         # the binning stage sits across the GPU
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["vis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]         # the adjacent tile buffer
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]          # against ring_clk
output_ns = [0.0, 5.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]          # half of the 10 ns shift period for the tester
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cluster_cycles"   # first to last issue of a 48-triangle cluster of one-quad triangles, slowest tile
max = 48

[[goal]]
figure = "bench_readout_cycles"   # first to last visibility beat of one frame, vis_ready held high
max = 512

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"           # 716.256 x 204.408 um: two rows of four tiles, the bank band, the west and east ends
max = 146409
