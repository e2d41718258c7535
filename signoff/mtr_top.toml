include = "signoff/mtr_top.limits.toml"
design = "designs/mtr_top.json"
patience = 8

[files]
synth = "build/mtr_top/1_synth.v"
odb = "build/mtr_top/6_final.odb"
gds = "build/mtr_top/6_final.gds"

# PORT BUDGETS NOT IN THE LIMITS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]            # scan ports are idle in functional mode
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["unit_id*"]
modes = ["func"]
input_ns = [0.0, 5.0]            # static strap, timed as a ring input

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "mtr_tile"
lef = "build/mtr_tile/mtr_tile.lef"
gds = "build/mtr_tile/6_final.gds"
lib = { slow = "build/mtr_tile/mtr_tile_slow.lib", fast = "build/mtr_tile/mtr_tile_fast.lib", typical = "build/mtr_tile/mtr_tile_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# CLOCK-DOMAIN CROSSINGS
# clk and ring_clk meet only in the ring master, as the specification's reset sections
# describe.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_bridge.ring_ack", "u_ring_master.u_core_reset.reset_request", "u_ring_master.u_port.core_ack", "u_ring_master.u_ring_reset.reset_request", "u_ring_master.u_request_fifo.write_gray", "u_ring_master.u_response_fifo.write_gray", "u_ring_master.u_request_fifo.write_binary[2]", "u_ring_master.u_response_fifo.write_binary[2]"]
reason = "reset request and acknowledge levels and Gray write pointers, each into a two-flop synchronizer; synthesis keeps the pointers' top bit once, as write_binary[2]"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_master.u_core_reset.u_pin_sync.sync_meta"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_master.u_ring_reset.u_pin_sync.sync_meta"]
reason = "asynchronous ring reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_response_fifo.g_entry[*].word", "u_ring_master.u_request_fifo.g_entry[*].word"]
reason = "FIFO storage, read only at entries that the synchronized Gray write pointer has passed"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["vis_data[56]", "vis_data[57]", "vis_data[58]", "vis_data[59]", "vis_data[60]", "vis_data[61]", "vis_data[62]", "vis_data[63]", "vis_data[120]", "vis_data[121]", "vis_data[122]", "vis_data[123]", "vis_data[124]", "vis_data[125]", "vis_data[126]", "vis_data[127]", "vis_data[184]", "vis_data[185]", "vis_data[186]", "vis_data[187]", "vis_data[188]", "vis_data[189]", "vis_data[190]", "vis_data[191]", "vis_data[248]", "vis_data[249]", "vis_data[250]", "vis_data[251]", "vis_data[252]", "vis_data[253]", "vis_data[254]", "vis_data[255]"]
reason = "the top byte of each 64-bit bank word in a readout beat is zero: the specification, section Resolve, gives the bank word as {8'h00, depth, id}"
