kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.4
fakeram_256x64 = 1.4
fakeram7_256x32 = 0.8
fakeram7_64x28 = 0.4

# Outline fixed at RTL freeze: 53% utilization, die 98.28 x 101.52 um
[[goal]]
figure = "die_area_um2"
max = 9978
