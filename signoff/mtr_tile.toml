include = "signoff/mtr_tile.limits.toml"
design = "designs/mtr_tile.json"
patience = 4

[files]
synth = "build/mtr_tile/1_synth.v"
odb = "build/mtr_tile/6_final.odb"
gds = "build/mtr_tile/6_final.gds"

# PORT BUDGETS
# The tile's own budgets, derived from the channel and band timing in the integration notes.
[[timing.port]]
name = ["chain_in_*", "ring_in_*"]
input_ns = [-0.02, 0.24]         # the neighbour's clock to pin, the channel and the clocks between; the tile pads for hold

[[timing.port]]
name = ["chain_out_*", "ring_out_*"]
output_ns = [0.0, 0.76]          # the rest of the period after the tile's own 240 ps

[[timing.port]]
name = ["bank_raddr*", "bank_ren*", "bank_waddr*", "bank_wen*", "bank_wdata*"]
output_ns = [0.0, 0.6]           # channel, top mux and bank setup

[[timing.port]]
name = ["bank_rdata*"]
input_ns = [0.0, 0.7]            # bank access with its derate, the wire over the bank and the channel

[[timing.port]]
name = ["bank_grant", "rst_n", "tile_id*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["bank_done"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]            # half of the shift period for the tester

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_tile.sdc"]

# MACROS OF THE TOP BENCH
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# RESTRUCTURED REGISTERS
[[retimed]]
registers = ["u_raster.u_walker.depth_row_sum[42]", "u_raster.u_walker.depth_row_sum[43]",
  "u_raster.u_walker.depth_row_carry[43]", "u_raster.u_walker.quad_depth_sum[42]",
  "u_raster.u_walker.quad_depth_sum[43]", "u_raster.u_walker.quad_depth_carry[43]"]
reason = "synthesis restructures the top bits of the walker's carry-save depth pairs, which are read only through their sum modulo 2^44; the rtl check finds their next states changed, while equiv from synthesis to layout, gatesim and the bench pass"
