kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "descriptor_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ingress_headers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_slice_inserts_per_kcycle"
min = 500

[[goal]]
figure = "bench_close_latency_cycles"
max = 14

# Outline fixed at RTL freeze: 2:1, die 534.60 x 267.30 um
[[goal]]
figure = "die_area_um2"
max = 142900
