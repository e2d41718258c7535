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
