include = "signoff/flc_top.limits.toml"
design = "designs/flc_top.json"
patience = 4

# the power window, the workload's full load unless the idle check asks for its power-save window
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/flc_top/synth/flc_top.v"
def = "build/flc_top/final/flc_top.def"
gds = "build/flc_top/final/flc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/flc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flc_top_shift.sdc"]

# ports that the specification's limits leave without a budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_node_id"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "flc_slice"
lef = "build/flc_slice/views/flc_slice.lef"
gds = "build/flc_slice/final/flc_slice.gds"
lib = { slow = "build/flc_slice/views/flc_slice_slow.lib", typical = "build/flc_slice/views/flc_slice_typical.lib", fast = "build/flc_slice/views/flc_slice_fast.lib" }
report = "build/signoff/flc_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload,seed=1"
from_ns = "$power_from"
to_ns = "$power_to"
