# Sign-off configuration of the top level after ECO 1
include = ["signoff/lro_top.limits.toml", "signoff/lro_top.bumps.toml"]
design = "designs/lro_top_eco1.json"
patience = 4

# The slice's routed views; early runs before the slice is routed take the
# placed abstract with -D slice_views=abstract.
[vars]
slice_views = "views"

# The reference for equivalence is the patched RTL through the frozen synthesis
# script, and the layout is the frozen top's after the ECO script.
[files]
synth = "build/lro_top_eco1/synth/synth.v"
odb = "build/lro_top_eco1/final.odb"
gds = "build/lro_top_eco1/final.gds"

# The ECO starts from the frozen top's routed database and may add cells only
# where the change needs them.
[frozen]
start = "build/lro_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "ECO 1 adds the EtherType decode and the MAC address gates of the tuple to the frozen top"

# Take the power for the IR analysis from the workload's mass-expiry window,
# whose edges the bench prints, and not from the mean of the whole run.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/lro_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lro_top_shift.sdc"]

[[macro]]
name = "lro_slice"
lef = "build/lro_slice/$slice_views/lro_slice.lef"
gds = "build/lro_slice/final.gds"
lib = { slow = "build/lro_slice/$slice_views/lro_slice_SS.lib", typical = "build/lro_slice/$slice_views/lro_slice_TT.lib", fast = "build/lro_slice/$slice_views/lro_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# shift-mode budgets and the remaining ports
[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "descriptor_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan chains stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0, "g_slice*.u_slice/scan_in*" = 0 }
stage = "layout"
reason = "the chains are stitched by location after global placement, through the slices' scan inputs, and the RTL ties scan_out low"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the stitching puts a negative-level latch on the launching clock branch wherever a scan chain steps to another gated branch or across a slice's clock pin, so that the shifted bit is held for half a period, and each latch feeds one scan input only"

# clock-domain and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["tick_toggle_reg"]
reason = "the reference divider toggles once per tick and the time base takes the level through a two-stage synchronizer, then detects its edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
modes = ["func"]
reason = "asynchronous reset input, released in clk_core by the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ref_n"]
to = ["u_ref_reset.stage1_reg", "u_ref_reset.stage2_reg"]
modes = ["func"]
reason = "asynchronous reset input, released in clk_ref by the two-stage reset synchronizer"

# Pin the workload window's edges. A bench change that moves the window must
# fail here rather than have the power and IR checks measure another span.
[[goal]]
figure = "bench_workload_window_start_ns"
min = 10304
max = 10304

[[goal]]
figure = "bench_workload_window_end_ns"
min = 14400
max = 14400

# ECO 1 goals
[[goal]]
figure = "bench_non_ip_headers_per_kcycle"
min = 1000

[[goal]]
figure = "eco_cells_changed"
value = "frozen_cells_added + frozen_cells_removed"
max = 500
