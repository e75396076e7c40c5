# Sign-off configuration of the slice
include = "signoff/lro_slice.limits.toml"
design = "designs/lro_slice.json"

[files]
synth = "build/lro_slice/synth.v"
odb = "build/lro_slice/final.odb"
gds = "build/lro_slice/final.gds"

# Take the power for the IR analysis from the workload's mass-expiry window,
# whose edges the bench prints, and not from the mean of the whole run.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/lro_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lro_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# The slice has no reset synchronizer or clock multiplexer for test mode to
# act on. The port keeps the slice's test interface the same as the top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer or clock multiplexer in the slice for test mode to control; the port matches the top's test interface"

# port budgets of the slice, from the specification
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan chains stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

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
