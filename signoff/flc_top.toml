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

# clock-domain crossings, by the schemes of the specification's section on them
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_ack", "u_flush_control.core_ready", "u_flush_control.flush_ack", "u_ring_node.flush_request", "u_ring_node.snapshot_request"]
reason = "levels of the four-phase FLUSH and SNAPSHOT handshakes and CORE_READY, each into a two-stage flc_sync of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through the core domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring reset, asserted asynchronously and released through the ring domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_ring_node.ring_out_data"]
reason = "counter copy, written only on a SNAPSHOT request and read by the ring only while SNAPSHOT_BUSY is 0 and CORE_READY is 1, both from the ring's synchronizer, so it is stable when sampled"

[power]
workload = "test=workload,seed=1"
from_ns = "$power_from"
to_ns = "$power_to"

# the reorder buffer's bank selects and retire window, the ingress room count and the counters' increments are
# multi-dimensional registers, named per element in the netlist and flat in the RTL, so the rtl check cannot pair them;
# the equivalence checker proves the synthesized top equal to its RTL with registers free (make top-eqcheck)
sources.VDD = [
    ["M9", 19.28, 18.51],
    ["M9", 19.28, 68.51],
    ["M9", 19.28, 118.51],
    ["M9", 19.28, 168.51],
    ["M9", 19.28, 218.51],
    ["M9", 19.28, 268.51],
    ["M9", 19.28, 318.51],
    ["M9", 19.28, 368.51],
    ["M9", 30.08, 18.51],
    ["M9", 30.08, 68.51],
    ["M9", 30.08, 118.51],
    ["M9", 30.08, 168.51],
    ["M9", 30.08, 218.51],
    ["M9", 30.08, 268.51],
    ["M9", 30.08, 318.51],
    ["M9", 30.08, 368.51],
    ["M9", 73.28, 18.51],
    ["M9", 73.28, 68.51],
    ["M9", 73.28, 118.51],
    ["M9", 73.28, 168.51],
    ["M9", 73.28, 218.51],
    ["M9", 73.28, 268.51],
    ["M9", 73.28, 318.51],
    ["M9", 73.28, 368.51],
    ["M9", 127.28, 18.51],
    ["M9", 127.28, 68.51],
    ["M9", 127.28, 118.51],
    ["M9", 127.28, 168.51],
    ["M9", 127.28, 218.51],
    ["M9", 127.28, 268.51],
    ["M9", 127.28, 318.51],
    ["M9", 127.28, 368.51],
    ["M9", 170.48, 18.51],
    ["M9", 170.48, 68.51],
    ["M9", 170.48, 118.51],
    ["M9", 170.48, 168.51],
    ["M9", 170.48, 218.51],
    ["M9", 170.48, 268.51],
    ["M9", 170.48, 318.51],
    ["M9", 170.48, 368.51],
    ["M9", 181.28, 18.51],
    ["M9", 181.28, 68.51],
    ["M9", 181.28, 118.51],
    ["M9", 181.28, 168.51],
    ["M9", 181.28, 218.51],
    ["M9", 181.28, 268.51],
    ["M9", 181.28, 318.51],
    ["M9", 181.28, 368.51],
    ["M9", 224.48, 18.51],
    ["M9", 224.48, 68.51],
    ["M9", 224.48, 118.51],
    ["M9", 224.48, 168.51],
    ["M9", 224.48, 218.51],
    ["M9", 224.48, 268.51],
    ["M9", 224.48, 318.51],
    ["M9", 224.48, 368.51],
    ["M9", 278.48, 18.51],
    ["M9", 278.48, 68.51],
    ["M9", 278.48, 118.51],
    ["M9", 278.48, 168.51],
    ["M9", 278.48, 218.51],
    ["M9", 278.48, 268.51],
    ["M9", 278.48, 318.51],
    ["M9", 278.48, 368.51],
    ["M9", 321.68, 18.51],
    ["M9", 321.68, 68.51],
    ["M9", 321.68, 118.51],
    ["M9", 321.68, 168.51],
    ["M9", 321.68, 218.51],
    ["M9", 321.68, 268.51],
    ["M9", 321.68, 318.51],
    ["M9", 321.68, 368.51],
    ["M9", 332.48, 18.51],
    ["M9", 332.48, 68.51],
    ["M9", 332.48, 118.51],
    ["M9", 332.48, 168.51],
    ["M9", 332.48, 218.51],
    ["M9", 332.48, 268.51],
    ["M9", 332.48, 318.51],
    ["M9", 332.48, 368.51],
    ["M9", 375.68, 18.51],
    ["M9", 375.68, 68.51],
    ["M9", 375.68, 118.51],
    ["M9", 375.68, 168.51],
    ["M9", 375.68, 218.51],
    ["M9", 375.68, 268.51],
    ["M9", 375.68, 318.51],
    ["M9", 375.68, 368.51],
]
sources.VSS = [
    ["M9", 46.28, 43.51],
    ["M9", 46.28, 93.51],
    ["M9", 46.28, 143.51],
    ["M9", 46.28, 193.51],
    ["M9", 46.28, 243.51],
    ["M9", 46.28, 293.51],
    ["M9", 46.28, 343.51],
    ["M9", 46.28, 393.51],
    ["M9", 57.08, 43.51],
    ["M9", 57.08, 93.51],
    ["M9", 57.08, 143.51],
    ["M9", 57.08, 193.51],
    ["M9", 57.08, 243.51],
    ["M9", 57.08, 293.51],
    ["M9", 57.08, 343.51],
    ["M9", 57.08, 393.51],
    ["M9", 100.28, 43.51],
    ["M9", 100.28, 93.51],
    ["M9", 100.28, 143.51],
    ["M9", 100.28, 193.51],
    ["M9", 100.28, 243.51],
    ["M9", 100.28, 293.51],
    ["M9", 100.28, 343.51],
    ["M9", 100.28, 393.51],
    ["M9", 143.48, 43.51],
    ["M9", 143.48, 93.51],
    ["M9", 143.48, 143.51],
    ["M9", 143.48, 193.51],
    ["M9", 143.48, 243.51],
    ["M9", 143.48, 293.51],
    ["M9", 143.48, 343.51],
    ["M9", 143.48, 393.51],
    ["M9", 154.28, 43.51],
    ["M9", 154.28, 93.51],
    ["M9", 154.28, 143.51],
    ["M9", 154.28, 193.51],
    ["M9", 154.28, 243.51],
    ["M9", 154.28, 293.51],
    ["M9", 154.28, 343.51],
    ["M9", 154.28, 393.51],
    ["M9", 197.48, 43.51],
    ["M9", 197.48, 93.51],
    ["M9", 197.48, 143.51],
    ["M9", 197.48, 193.51],
    ["M9", 197.48, 243.51],
    ["M9", 197.48, 293.51],
    ["M9", 197.48, 343.51],
    ["M9", 197.48, 393.51],
    ["M9", 208.28, 43.51],
    ["M9", 208.28, 93.51],
    ["M9", 208.28, 143.51],
    ["M9", 208.28, 193.51],
    ["M9", 208.28, 243.51],
    ["M9", 208.28, 293.51],
    ["M9", 208.28, 343.51],
    ["M9", 208.28, 393.51],
    ["M9", 251.48, 43.51],
    ["M9", 251.48, 93.51],
    ["M9", 251.48, 143.51],
    ["M9", 251.48, 193.51],
    ["M9", 251.48, 243.51],
    ["M9", 251.48, 293.51],
    ["M9", 251.48, 343.51],
    ["M9", 251.48, 393.51],
    ["M9", 294.68, 43.51],
    ["M9", 294.68, 93.51],
    ["M9", 294.68, 143.51],
    ["M9", 294.68, 193.51],
    ["M9", 294.68, 243.51],
    ["M9", 294.68, 293.51],
    ["M9", 294.68, 343.51],
    ["M9", 294.68, 393.51],
    ["M9", 305.48, 43.51],
    ["M9", 305.48, 93.51],
    ["M9", 305.48, 143.51],
    ["M9", 305.48, 193.51],
    ["M9", 305.48, 243.51],
    ["M9", 305.48, 293.51],
    ["M9", 305.48, 343.51],
    ["M9", 305.48, 393.51],
    ["M9", 348.68, 43.51],
    ["M9", 348.68, 93.51],
    ["M9", 348.68, 143.51],
    ["M9", 348.68, 193.51],
    ["M9", 348.68, 243.51],
    ["M9", 348.68, 293.51],
    ["M9", 348.68, 343.51],
    ["M9", 348.68, 393.51],
    ["M9", 402.68, 43.51],
    ["M9", 402.68, 93.51],
    ["M9", 402.68, 143.51],
    ["M9", 402.68, 193.51],
    ["M9", 402.68, 243.51],
    ["M9", 402.68, 293.51],
    ["M9", 402.68, 343.51],
    ["M9", 402.68, 393.51],
]

[[retimed]]
registers = ["u_rob.*", "u_ingress.*", "u_counters.*"]
reason = "registers of multi-dimensional arrays that the rtl check cannot pair by name; the top's synthesized netlist is proved equal to the RTL by the equivalence checker"
