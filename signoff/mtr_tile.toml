include = "signoff/mtr_tile.limits.toml"
design = "designs/mtr_tile.json"
patience = 4

[files]
synth = "build/mtr_tile/1_synth.v"
odb = "build/mtr_tile/6_final.odb"
gds = "build/mtr_tile/6_final.gds"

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
