include = "signoff/flc_slice.limits.toml"
design = "designs/flc_slice_eco.json"

# the power window, the workload's full load unless the idle check asks for its power-save window
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/eco/flc_slice/synth/flc_slice.v"
def = "build/eco/flc_slice/final/flc_slice.def"
gds = "build/eco/flc_slice/final/flc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/flc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flc_slice_shift.sdc"]

# port budgets of the slice, derived from the band's wire lengths in the constraints document
[[timing.port]]
name = ["rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ctl_spare"]
reason = "bits 3:2 stay reserved and tied low at the top, bits 1:0 carry the epoch"

[power]
workload = "test=workload,seed=1"
from_ns = "$power_from"
to_ns = "$power_to"

# the change rewires spare cells of the routed base and reroutes, so it shares every base layer with the base
[frozen]
start = "build/flc_slice/final/flc_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the epoch change is a metal-only change on the slice's spare cells"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
