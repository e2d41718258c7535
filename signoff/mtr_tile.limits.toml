kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% per rail; the top holds the other 1.5%

[routing]
top_layer = "M6"               # tiles route M1 to M6 only

# CLOCKS BY MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"        # 158.280 x 79.128 um, 2:1 at 58% utilization
max = 12525
