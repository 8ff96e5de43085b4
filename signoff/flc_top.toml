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
    ["M9", 19.28, 12.11],
    ["M9", 19.28, 13.71],
    ["M9", 19.28, 15.31],
    ["M9", 19.28, 16.91],
    ["M9", 19.28, 18.51],
    ["M9", 19.28, 20.11],
    ["M9", 19.28, 21.71],
    ["M9", 19.28, 23.31],
    ["M9", 19.28, 24.91],
    ["M9", 19.28, 62.11],
    ["M9", 19.28, 63.71],
    ["M9", 19.28, 65.31],
    ["M9", 19.28, 66.91],
    ["M9", 19.28, 68.51],
    ["M9", 19.28, 70.11],
    ["M9", 19.28, 71.71],
    ["M9", 19.28, 73.31],
    ["M9", 19.28, 74.91],
    ["M9", 19.28, 112.11],
    ["M9", 19.28, 113.71],
    ["M9", 19.28, 115.31],
    ["M9", 19.28, 116.91],
    ["M9", 19.28, 118.51],
    ["M9", 19.28, 120.11],
    ["M9", 19.28, 121.71],
    ["M9", 19.28, 123.31],
    ["M9", 19.28, 124.91],
    ["M9", 19.28, 162.11],
    ["M9", 19.28, 163.71],
    ["M9", 19.28, 165.31],
    ["M9", 19.28, 166.91],
    ["M9", 19.28, 168.51],
    ["M9", 19.28, 170.11],
    ["M9", 19.28, 171.71],
    ["M9", 19.28, 173.31],
    ["M9", 19.28, 174.91],
    ["M9", 19.28, 212.11],
    ["M9", 19.28, 213.71],
    ["M9", 19.28, 215.31],
    ["M9", 19.28, 216.91],
    ["M9", 19.28, 218.51],
    ["M9", 19.28, 220.11],
    ["M9", 19.28, 221.71],
    ["M9", 19.28, 223.31],
    ["M9", 19.28, 224.91],
    ["M9", 19.28, 262.11],
    ["M9", 19.28, 263.71],
    ["M9", 19.28, 265.31],
    ["M9", 19.28, 266.91],
    ["M9", 19.28, 268.51],
    ["M9", 19.28, 270.11],
    ["M9", 19.28, 271.71],
    ["M9", 19.28, 273.31],
    ["M9", 19.28, 274.91],
    ["M9", 19.28, 312.11],
    ["M9", 19.28, 313.71],
    ["M9", 19.28, 315.31],
    ["M9", 19.28, 316.91],
    ["M9", 19.28, 318.51],
    ["M9", 19.28, 320.11],
    ["M9", 19.28, 321.71],
    ["M9", 19.28, 323.31],
    ["M9", 19.28, 324.91],
    ["M9", 19.28, 362.11],
    ["M9", 19.28, 363.71],
    ["M9", 19.28, 365.31],
    ["M9", 19.28, 366.91],
    ["M9", 19.28, 368.51],
    ["M9", 19.28, 370.11],
    ["M9", 19.28, 371.71],
    ["M9", 19.28, 373.31],
    ["M9", 19.28, 374.91],
    ["M9", 30.08, 12.11],
    ["M9", 30.08, 13.71],
    ["M9", 30.08, 15.31],
    ["M9", 30.08, 16.91],
    ["M9", 30.08, 18.51],
    ["M9", 30.08, 20.11],
    ["M9", 30.08, 21.71],
    ["M9", 30.08, 23.31],
    ["M9", 30.08, 24.91],
    ["M9", 30.08, 62.11],
    ["M9", 30.08, 63.71],
    ["M9", 30.08, 65.31],
    ["M9", 30.08, 66.91],
    ["M9", 30.08, 68.51],
    ["M9", 30.08, 70.11],
    ["M9", 30.08, 71.71],
    ["M9", 30.08, 73.31],
    ["M9", 30.08, 74.91],
    ["M9", 30.08, 112.11],
    ["M9", 30.08, 113.71],
    ["M9", 30.08, 115.31],
    ["M9", 30.08, 116.91],
    ["M9", 30.08, 118.51],
    ["M9", 30.08, 120.11],
    ["M9", 30.08, 121.71],
    ["M9", 30.08, 123.31],
    ["M9", 30.08, 124.91],
    ["M9", 30.08, 162.11],
    ["M9", 30.08, 163.71],
    ["M9", 30.08, 165.31],
    ["M9", 30.08, 166.91],
    ["M9", 30.08, 168.51],
    ["M9", 30.08, 170.11],
    ["M9", 30.08, 171.71],
    ["M9", 30.08, 173.31],
    ["M9", 30.08, 174.91],
    ["M9", 30.08, 212.11],
    ["M9", 30.08, 213.71],
    ["M9", 30.08, 215.31],
    ["M9", 30.08, 216.91],
    ["M9", 30.08, 218.51],
    ["M9", 30.08, 220.11],
    ["M9", 30.08, 221.71],
    ["M9", 30.08, 223.31],
    ["M9", 30.08, 224.91],
    ["M9", 30.08, 262.11],
    ["M9", 30.08, 263.71],
    ["M9", 30.08, 265.31],
    ["M9", 30.08, 266.91],
    ["M9", 30.08, 268.51],
    ["M9", 30.08, 270.11],
    ["M9", 30.08, 271.71],
    ["M9", 30.08, 273.31],
    ["M9", 30.08, 274.91],
    ["M9", 30.08, 312.11],
    ["M9", 30.08, 313.71],
    ["M9", 30.08, 315.31],
    ["M9", 30.08, 316.91],
    ["M9", 30.08, 318.51],
    ["M9", 30.08, 320.11],
    ["M9", 30.08, 321.71],
    ["M9", 30.08, 323.31],
    ["M9", 30.08, 324.91],
    ["M9", 30.08, 362.11],
    ["M9", 30.08, 363.71],
    ["M9", 30.08, 365.31],
    ["M9", 30.08, 366.91],
    ["M9", 30.08, 368.51],
    ["M9", 30.08, 370.11],
    ["M9", 30.08, 371.71],
    ["M9", 30.08, 373.31],
    ["M9", 30.08, 374.91],
    ["M9", 73.28, 12.11],
    ["M9", 73.28, 13.71],
    ["M9", 73.28, 15.31],
    ["M9", 73.28, 16.91],
    ["M9", 73.28, 18.51],
    ["M9", 73.28, 20.11],
    ["M9", 73.28, 21.71],
    ["M9", 73.28, 23.31],
    ["M9", 73.28, 24.91],
    ["M9", 73.28, 62.11],
    ["M9", 73.28, 63.71],
    ["M9", 73.28, 65.31],
    ["M9", 73.28, 66.91],
    ["M9", 73.28, 68.51],
    ["M9", 73.28, 70.11],
    ["M9", 73.28, 71.71],
    ["M9", 73.28, 73.31],
    ["M9", 73.28, 74.91],
    ["M9", 73.28, 112.11],
    ["M9", 73.28, 113.71],
    ["M9", 73.28, 115.31],
    ["M9", 73.28, 116.91],
    ["M9", 73.28, 118.51],
    ["M9", 73.28, 120.11],
    ["M9", 73.28, 121.71],
    ["M9", 73.28, 123.31],
    ["M9", 73.28, 124.91],
    ["M9", 73.28, 162.11],
    ["M9", 73.28, 163.71],
    ["M9", 73.28, 165.31],
    ["M9", 73.28, 166.91],
    ["M9", 73.28, 168.51],
    ["M9", 73.28, 170.11],
    ["M9", 73.28, 171.71],
    ["M9", 73.28, 173.31],
    ["M9", 73.28, 174.91],
    ["M9", 73.28, 212.11],
    ["M9", 73.28, 213.71],
    ["M9", 73.28, 215.31],
    ["M9", 73.28, 216.91],
    ["M9", 73.28, 218.51],
    ["M9", 73.28, 220.11],
    ["M9", 73.28, 221.71],
    ["M9", 73.28, 223.31],
    ["M9", 73.28, 224.91],
    ["M9", 73.28, 262.11],
    ["M9", 73.28, 263.71],
    ["M9", 73.28, 265.31],
    ["M9", 73.28, 266.91],
    ["M9", 73.28, 268.51],
    ["M9", 73.28, 270.11],
    ["M9", 73.28, 271.71],
    ["M9", 73.28, 273.31],
    ["M9", 73.28, 274.91],
    ["M9", 73.28, 312.11],
    ["M9", 73.28, 313.71],
    ["M9", 73.28, 315.31],
    ["M9", 73.28, 316.91],
    ["M9", 73.28, 318.51],
    ["M9", 73.28, 320.11],
    ["M9", 73.28, 321.71],
    ["M9", 73.28, 323.31],
    ["M9", 73.28, 324.91],
    ["M9", 73.28, 362.11],
    ["M9", 73.28, 363.71],
    ["M9", 73.28, 365.31],
    ["M9", 73.28, 366.91],
    ["M9", 73.28, 368.51],
    ["M9", 73.28, 370.11],
    ["M9", 73.28, 371.71],
    ["M9", 73.28, 373.31],
    ["M9", 73.28, 374.91],
    ["M9", 127.28, 12.11],
    ["M9", 127.28, 13.71],
    ["M9", 127.28, 15.31],
    ["M9", 127.28, 16.91],
    ["M9", 127.28, 18.51],
    ["M9", 127.28, 20.11],
    ["M9", 127.28, 21.71],
    ["M9", 127.28, 23.31],
    ["M9", 127.28, 24.91],
    ["M9", 127.28, 62.11],
    ["M9", 127.28, 63.71],
    ["M9", 127.28, 65.31],
    ["M9", 127.28, 66.91],
    ["M9", 127.28, 68.51],
    ["M9", 127.28, 70.11],
    ["M9", 127.28, 71.71],
    ["M9", 127.28, 73.31],
    ["M9", 127.28, 74.91],
    ["M9", 127.28, 112.11],
    ["M9", 127.28, 113.71],
    ["M9", 127.28, 115.31],
    ["M9", 127.28, 116.91],
    ["M9", 127.28, 118.51],
    ["M9", 127.28, 120.11],
    ["M9", 127.28, 121.71],
    ["M9", 127.28, 123.31],
    ["M9", 127.28, 124.91],
    ["M9", 127.28, 162.11],
    ["M9", 127.28, 163.71],
    ["M9", 127.28, 165.31],
    ["M9", 127.28, 166.91],
    ["M9", 127.28, 168.51],
    ["M9", 127.28, 170.11],
    ["M9", 127.28, 171.71],
    ["M9", 127.28, 173.31],
    ["M9", 127.28, 174.91],
    ["M9", 127.28, 212.11],
    ["M9", 127.28, 213.71],
    ["M9", 127.28, 215.31],
    ["M9", 127.28, 216.91],
    ["M9", 127.28, 218.51],
    ["M9", 127.28, 220.11],
    ["M9", 127.28, 221.71],
    ["M9", 127.28, 223.31],
    ["M9", 127.28, 224.91],
    ["M9", 127.28, 262.11],
    ["M9", 127.28, 263.71],
    ["M9", 127.28, 265.31],
    ["M9", 127.28, 266.91],
    ["M9", 127.28, 268.51],
    ["M9", 127.28, 270.11],
    ["M9", 127.28, 271.71],
    ["M9", 127.28, 273.31],
    ["M9", 127.28, 274.91],
    ["M9", 127.28, 312.11],
    ["M9", 127.28, 313.71],
    ["M9", 127.28, 315.31],
    ["M9", 127.28, 316.91],
    ["M9", 127.28, 318.51],
    ["M9", 127.28, 320.11],
    ["M9", 127.28, 321.71],
    ["M9", 127.28, 323.31],
    ["M9", 127.28, 324.91],
    ["M9", 127.28, 362.11],
    ["M9", 127.28, 363.71],
    ["M9", 127.28, 365.31],
    ["M9", 127.28, 366.91],
    ["M9", 127.28, 368.51],
    ["M9", 127.28, 370.11],
    ["M9", 127.28, 371.71],
    ["M9", 127.28, 373.31],
    ["M9", 127.28, 374.91],
    ["M9", 170.48, 12.11],
    ["M9", 170.48, 13.71],
    ["M9", 170.48, 15.31],
    ["M9", 170.48, 16.91],
    ["M9", 170.48, 18.51],
    ["M9", 170.48, 20.11],
    ["M9", 170.48, 21.71],
    ["M9", 170.48, 23.31],
    ["M9", 170.48, 24.91],
    ["M9", 170.48, 62.11],
    ["M9", 170.48, 63.71],
    ["M9", 170.48, 65.31],
    ["M9", 170.48, 66.91],
    ["M9", 170.48, 68.51],
    ["M9", 170.48, 70.11],
    ["M9", 170.48, 71.71],
    ["M9", 170.48, 73.31],
    ["M9", 170.48, 74.91],
    ["M9", 170.48, 112.11],
    ["M9", 170.48, 113.71],
    ["M9", 170.48, 115.31],
    ["M9", 170.48, 116.91],
    ["M9", 170.48, 118.51],
    ["M9", 170.48, 120.11],
    ["M9", 170.48, 121.71],
    ["M9", 170.48, 123.31],
    ["M9", 170.48, 124.91],
    ["M9", 170.48, 162.11],
    ["M9", 170.48, 163.71],
    ["M9", 170.48, 165.31],
    ["M9", 170.48, 166.91],
    ["M9", 170.48, 168.51],
    ["M9", 170.48, 170.11],
    ["M9", 170.48, 171.71],
    ["M9", 170.48, 173.31],
    ["M9", 170.48, 174.91],
    ["M9", 170.48, 212.11],
    ["M9", 170.48, 213.71],
    ["M9", 170.48, 215.31],
    ["M9", 170.48, 216.91],
    ["M9", 170.48, 218.51],
    ["M9", 170.48, 220.11],
    ["M9", 170.48, 221.71],
    ["M9", 170.48, 223.31],
    ["M9", 170.48, 224.91],
    ["M9", 170.48, 262.11],
    ["M9", 170.48, 263.71],
    ["M9", 170.48, 265.31],
    ["M9", 170.48, 266.91],
    ["M9", 170.48, 268.51],
    ["M9", 170.48, 270.11],
    ["M9", 170.48, 271.71],
    ["M9", 170.48, 273.31],
    ["M9", 170.48, 274.91],
    ["M9", 170.48, 312.11],
    ["M9", 170.48, 313.71],
    ["M9", 170.48, 315.31],
    ["M9", 170.48, 316.91],
    ["M9", 170.48, 318.51],
    ["M9", 170.48, 320.11],
    ["M9", 170.48, 321.71],
    ["M9", 170.48, 323.31],
    ["M9", 170.48, 324.91],
    ["M9", 170.48, 362.11],
    ["M9", 170.48, 363.71],
    ["M9", 170.48, 365.31],
    ["M9", 170.48, 366.91],
    ["M9", 170.48, 368.51],
    ["M9", 170.48, 370.11],
    ["M9", 170.48, 371.71],
    ["M9", 170.48, 373.31],
    ["M9", 170.48, 374.91],
    ["M9", 181.28, 12.11],
    ["M9", 181.28, 13.71],
    ["M9", 181.28, 15.31],
    ["M9", 181.28, 16.91],
    ["M9", 181.28, 18.51],
    ["M9", 181.28, 20.11],
    ["M9", 181.28, 21.71],
    ["M9", 181.28, 23.31],
    ["M9", 181.28, 24.91],
    ["M9", 181.28, 62.11],
    ["M9", 181.28, 63.71],
    ["M9", 181.28, 65.31],
    ["M9", 181.28, 66.91],
    ["M9", 181.28, 68.51],
    ["M9", 181.28, 70.11],
    ["M9", 181.28, 71.71],
    ["M9", 181.28, 73.31],
    ["M9", 181.28, 74.91],
    ["M9", 181.28, 112.11],
    ["M9", 181.28, 113.71],
    ["M9", 181.28, 115.31],
    ["M9", 181.28, 116.91],
    ["M9", 181.28, 118.51],
    ["M9", 181.28, 120.11],
    ["M9", 181.28, 121.71],
    ["M9", 181.28, 123.31],
    ["M9", 181.28, 124.91],
    ["M9", 181.28, 162.11],
    ["M9", 181.28, 163.71],
    ["M9", 181.28, 165.31],
    ["M9", 181.28, 166.91],
    ["M9", 181.28, 168.51],
    ["M9", 181.28, 170.11],
    ["M9", 181.28, 171.71],
    ["M9", 181.28, 173.31],
    ["M9", 181.28, 174.91],
    ["M9", 181.28, 212.11],
    ["M9", 181.28, 213.71],
    ["M9", 181.28, 215.31],
    ["M9", 181.28, 216.91],
    ["M9", 181.28, 218.51],
    ["M9", 181.28, 220.11],
    ["M9", 181.28, 221.71],
    ["M9", 181.28, 223.31],
    ["M9", 181.28, 224.91],
    ["M9", 181.28, 262.11],
    ["M9", 181.28, 263.71],
    ["M9", 181.28, 265.31],
    ["M9", 181.28, 266.91],
    ["M9", 181.28, 268.51],
    ["M9", 181.28, 270.11],
    ["M9", 181.28, 271.71],
    ["M9", 181.28, 273.31],
    ["M9", 181.28, 274.91],
    ["M9", 181.28, 312.11],
    ["M9", 181.28, 313.71],
    ["M9", 181.28, 315.31],
    ["M9", 181.28, 316.91],
    ["M9", 181.28, 318.51],
    ["M9", 181.28, 320.11],
    ["M9", 181.28, 321.71],
    ["M9", 181.28, 323.31],
    ["M9", 181.28, 324.91],
    ["M9", 181.28, 362.11],
    ["M9", 181.28, 363.71],
    ["M9", 181.28, 365.31],
    ["M9", 181.28, 366.91],
    ["M9", 181.28, 368.51],
    ["M9", 181.28, 370.11],
    ["M9", 181.28, 371.71],
    ["M9", 181.28, 373.31],
    ["M9", 181.28, 374.91],
    ["M9", 224.48, 12.11],
    ["M9", 224.48, 13.71],
    ["M9", 224.48, 15.31],
    ["M9", 224.48, 16.91],
    ["M9", 224.48, 18.51],
    ["M9", 224.48, 20.11],
    ["M9", 224.48, 21.71],
    ["M9", 224.48, 23.31],
    ["M9", 224.48, 24.91],
    ["M9", 224.48, 62.11],
    ["M9", 224.48, 63.71],
    ["M9", 224.48, 65.31],
    ["M9", 224.48, 66.91],
    ["M9", 224.48, 68.51],
    ["M9", 224.48, 70.11],
    ["M9", 224.48, 71.71],
    ["M9", 224.48, 73.31],
    ["M9", 224.48, 74.91],
    ["M9", 224.48, 112.11],
    ["M9", 224.48, 113.71],
    ["M9", 224.48, 115.31],
    ["M9", 224.48, 116.91],
    ["M9", 224.48, 118.51],
    ["M9", 224.48, 120.11],
    ["M9", 224.48, 121.71],
    ["M9", 224.48, 123.31],
    ["M9", 224.48, 124.91],
    ["M9", 224.48, 162.11],
    ["M9", 224.48, 163.71],
    ["M9", 224.48, 165.31],
    ["M9", 224.48, 166.91],
    ["M9", 224.48, 168.51],
    ["M9", 224.48, 170.11],
    ["M9", 224.48, 171.71],
    ["M9", 224.48, 173.31],
    ["M9", 224.48, 174.91],
    ["M9", 224.48, 212.11],
    ["M9", 224.48, 213.71],
    ["M9", 224.48, 215.31],
    ["M9", 224.48, 216.91],
    ["M9", 224.48, 218.51],
    ["M9", 224.48, 220.11],
    ["M9", 224.48, 221.71],
    ["M9", 224.48, 223.31],
    ["M9", 224.48, 224.91],
    ["M9", 224.48, 262.11],
    ["M9", 224.48, 263.71],
    ["M9", 224.48, 265.31],
    ["M9", 224.48, 266.91],
    ["M9", 224.48, 268.51],
    ["M9", 224.48, 270.11],
    ["M9", 224.48, 271.71],
    ["M9", 224.48, 273.31],
    ["M9", 224.48, 274.91],
    ["M9", 224.48, 312.11],
    ["M9", 224.48, 313.71],
    ["M9", 224.48, 315.31],
    ["M9", 224.48, 316.91],
    ["M9", 224.48, 318.51],
    ["M9", 224.48, 320.11],
    ["M9", 224.48, 321.71],
    ["M9", 224.48, 323.31],
    ["M9", 224.48, 324.91],
    ["M9", 224.48, 362.11],
    ["M9", 224.48, 363.71],
    ["M9", 224.48, 365.31],
    ["M9", 224.48, 366.91],
    ["M9", 224.48, 368.51],
    ["M9", 224.48, 370.11],
    ["M9", 224.48, 371.71],
    ["M9", 224.48, 373.31],
    ["M9", 224.48, 374.91],
    ["M9", 278.48, 12.11],
    ["M9", 278.48, 13.71],
    ["M9", 278.48, 15.31],
    ["M9", 278.48, 16.91],
    ["M9", 278.48, 18.51],
    ["M9", 278.48, 20.11],
    ["M9", 278.48, 21.71],
    ["M9", 278.48, 23.31],
    ["M9", 278.48, 24.91],
    ["M9", 278.48, 62.11],
    ["M9", 278.48, 63.71],
    ["M9", 278.48, 65.31],
    ["M9", 278.48, 66.91],
    ["M9", 278.48, 68.51],
    ["M9", 278.48, 70.11],
    ["M9", 278.48, 71.71],
    ["M9", 278.48, 73.31],
    ["M9", 278.48, 74.91],
    ["M9", 278.48, 112.11],
    ["M9", 278.48, 113.71],
    ["M9", 278.48, 115.31],
    ["M9", 278.48, 116.91],
    ["M9", 278.48, 118.51],
    ["M9", 278.48, 120.11],
    ["M9", 278.48, 121.71],
    ["M9", 278.48, 123.31],
    ["M9", 278.48, 124.91],
    ["M9", 278.48, 162.11],
    ["M9", 278.48, 163.71],
    ["M9", 278.48, 165.31],
    ["M9", 278.48, 166.91],
    ["M9", 278.48, 168.51],
    ["M9", 278.48, 170.11],
    ["M9", 278.48, 171.71],
    ["M9", 278.48, 173.31],
    ["M9", 278.48, 174.91],
    ["M9", 278.48, 212.11],
    ["M9", 278.48, 213.71],
    ["M9", 278.48, 215.31],
    ["M9", 278.48, 216.91],
    ["M9", 278.48, 218.51],
    ["M9", 278.48, 220.11],
    ["M9", 278.48, 221.71],
    ["M9", 278.48, 223.31],
    ["M9", 278.48, 224.91],
    ["M9", 278.48, 262.11],
    ["M9", 278.48, 263.71],
    ["M9", 278.48, 265.31],
    ["M9", 278.48, 266.91],
    ["M9", 278.48, 268.51],
    ["M9", 278.48, 270.11],
    ["M9", 278.48, 271.71],
    ["M9", 278.48, 273.31],
    ["M9", 278.48, 274.91],
    ["M9", 278.48, 312.11],
    ["M9", 278.48, 313.71],
    ["M9", 278.48, 315.31],
    ["M9", 278.48, 316.91],
    ["M9", 278.48, 318.51],
    ["M9", 278.48, 320.11],
    ["M9", 278.48, 321.71],
    ["M9", 278.48, 323.31],
    ["M9", 278.48, 324.91],
    ["M9", 278.48, 362.11],
    ["M9", 278.48, 363.71],
    ["M9", 278.48, 365.31],
    ["M9", 278.48, 366.91],
    ["M9", 278.48, 368.51],
    ["M9", 278.48, 370.11],
    ["M9", 278.48, 371.71],
    ["M9", 278.48, 373.31],
    ["M9", 278.48, 374.91],
    ["M9", 321.68, 12.11],
    ["M9", 321.68, 13.71],
    ["M9", 321.68, 15.31],
    ["M9", 321.68, 16.91],
    ["M9", 321.68, 18.51],
    ["M9", 321.68, 20.11],
    ["M9", 321.68, 21.71],
    ["M9", 321.68, 23.31],
    ["M9", 321.68, 24.91],
    ["M9", 321.68, 62.11],
    ["M9", 321.68, 63.71],
    ["M9", 321.68, 65.31],
    ["M9", 321.68, 66.91],
    ["M9", 321.68, 68.51],
    ["M9", 321.68, 70.11],
    ["M9", 321.68, 71.71],
    ["M9", 321.68, 73.31],
    ["M9", 321.68, 74.91],
    ["M9", 321.68, 112.11],
    ["M9", 321.68, 113.71],
    ["M9", 321.68, 115.31],
    ["M9", 321.68, 116.91],
    ["M9", 321.68, 118.51],
    ["M9", 321.68, 120.11],
    ["M9", 321.68, 121.71],
    ["M9", 321.68, 123.31],
    ["M9", 321.68, 124.91],
    ["M9", 321.68, 162.11],
    ["M9", 321.68, 163.71],
    ["M9", 321.68, 165.31],
    ["M9", 321.68, 166.91],
    ["M9", 321.68, 168.51],
    ["M9", 321.68, 170.11],
    ["M9", 321.68, 171.71],
    ["M9", 321.68, 173.31],
    ["M9", 321.68, 174.91],
    ["M9", 321.68, 212.11],
    ["M9", 321.68, 213.71],
    ["M9", 321.68, 215.31],
    ["M9", 321.68, 216.91],
    ["M9", 321.68, 218.51],
    ["M9", 321.68, 220.11],
    ["M9", 321.68, 221.71],
    ["M9", 321.68, 223.31],
    ["M9", 321.68, 224.91],
    ["M9", 321.68, 262.11],
    ["M9", 321.68, 263.71],
    ["M9", 321.68, 265.31],
    ["M9", 321.68, 266.91],
    ["M9", 321.68, 268.51],
    ["M9", 321.68, 270.11],
    ["M9", 321.68, 271.71],
    ["M9", 321.68, 273.31],
    ["M9", 321.68, 274.91],
    ["M9", 321.68, 312.11],
    ["M9", 321.68, 313.71],
    ["M9", 321.68, 315.31],
    ["M9", 321.68, 316.91],
    ["M9", 321.68, 318.51],
    ["M9", 321.68, 320.11],
    ["M9", 321.68, 321.71],
    ["M9", 321.68, 323.31],
    ["M9", 321.68, 324.91],
    ["M9", 321.68, 362.11],
    ["M9", 321.68, 363.71],
    ["M9", 321.68, 365.31],
    ["M9", 321.68, 366.91],
    ["M9", 321.68, 368.51],
    ["M9", 321.68, 370.11],
    ["M9", 321.68, 371.71],
    ["M9", 321.68, 373.31],
    ["M9", 321.68, 374.91],
    ["M9", 332.48, 12.11],
    ["M9", 332.48, 13.71],
    ["M9", 332.48, 15.31],
    ["M9", 332.48, 16.91],
    ["M9", 332.48, 18.51],
    ["M9", 332.48, 20.11],
    ["M9", 332.48, 21.71],
    ["M9", 332.48, 23.31],
    ["M9", 332.48, 24.91],
    ["M9", 332.48, 62.11],
    ["M9", 332.48, 63.71],
    ["M9", 332.48, 65.31],
    ["M9", 332.48, 66.91],
    ["M9", 332.48, 68.51],
    ["M9", 332.48, 70.11],
    ["M9", 332.48, 71.71],
    ["M9", 332.48, 73.31],
    ["M9", 332.48, 74.91],
    ["M9", 332.48, 112.11],
    ["M9", 332.48, 113.71],
    ["M9", 332.48, 115.31],
    ["M9", 332.48, 116.91],
    ["M9", 332.48, 118.51],
    ["M9", 332.48, 120.11],
    ["M9", 332.48, 121.71],
    ["M9", 332.48, 123.31],
    ["M9", 332.48, 124.91],
    ["M9", 332.48, 162.11],
    ["M9", 332.48, 163.71],
    ["M9", 332.48, 165.31],
    ["M9", 332.48, 166.91],
    ["M9", 332.48, 168.51],
    ["M9", 332.48, 170.11],
    ["M9", 332.48, 171.71],
    ["M9", 332.48, 173.31],
    ["M9", 332.48, 174.91],
    ["M9", 332.48, 212.11],
    ["M9", 332.48, 213.71],
    ["M9", 332.48, 215.31],
    ["M9", 332.48, 216.91],
    ["M9", 332.48, 218.51],
    ["M9", 332.48, 220.11],
    ["M9", 332.48, 221.71],
    ["M9", 332.48, 223.31],
    ["M9", 332.48, 224.91],
    ["M9", 332.48, 262.11],
    ["M9", 332.48, 263.71],
    ["M9", 332.48, 265.31],
    ["M9", 332.48, 266.91],
    ["M9", 332.48, 268.51],
    ["M9", 332.48, 270.11],
    ["M9", 332.48, 271.71],
    ["M9", 332.48, 273.31],
    ["M9", 332.48, 274.91],
    ["M9", 332.48, 312.11],
    ["M9", 332.48, 313.71],
    ["M9", 332.48, 315.31],
    ["M9", 332.48, 316.91],
    ["M9", 332.48, 318.51],
    ["M9", 332.48, 320.11],
    ["M9", 332.48, 321.71],
    ["M9", 332.48, 323.31],
    ["M9", 332.48, 324.91],
    ["M9", 332.48, 362.11],
    ["M9", 332.48, 363.71],
    ["M9", 332.48, 365.31],
    ["M9", 332.48, 366.91],
    ["M9", 332.48, 368.51],
    ["M9", 332.48, 370.11],
    ["M9", 332.48, 371.71],
    ["M9", 332.48, 373.31],
    ["M9", 332.48, 374.91],
    ["M9", 375.68, 12.11],
    ["M9", 375.68, 13.71],
    ["M9", 375.68, 15.31],
    ["M9", 375.68, 16.91],
    ["M9", 375.68, 18.51],
    ["M9", 375.68, 20.11],
    ["M9", 375.68, 21.71],
    ["M9", 375.68, 23.31],
    ["M9", 375.68, 24.91],
    ["M9", 375.68, 62.11],
    ["M9", 375.68, 63.71],
    ["M9", 375.68, 65.31],
    ["M9", 375.68, 66.91],
    ["M9", 375.68, 68.51],
    ["M9", 375.68, 70.11],
    ["M9", 375.68, 71.71],
    ["M9", 375.68, 73.31],
    ["M9", 375.68, 74.91],
    ["M9", 375.68, 112.11],
    ["M9", 375.68, 113.71],
    ["M9", 375.68, 115.31],
    ["M9", 375.68, 116.91],
    ["M9", 375.68, 118.51],
    ["M9", 375.68, 120.11],
    ["M9", 375.68, 121.71],
    ["M9", 375.68, 123.31],
    ["M9", 375.68, 124.91],
    ["M9", 375.68, 162.11],
    ["M9", 375.68, 163.71],
    ["M9", 375.68, 165.31],
    ["M9", 375.68, 166.91],
    ["M9", 375.68, 168.51],
    ["M9", 375.68, 170.11],
    ["M9", 375.68, 171.71],
    ["M9", 375.68, 173.31],
    ["M9", 375.68, 174.91],
    ["M9", 375.68, 212.11],
    ["M9", 375.68, 213.71],
    ["M9", 375.68, 215.31],
    ["M9", 375.68, 216.91],
    ["M9", 375.68, 218.51],
    ["M9", 375.68, 220.11],
    ["M9", 375.68, 221.71],
    ["M9", 375.68, 223.31],
    ["M9", 375.68, 224.91],
    ["M9", 375.68, 262.11],
    ["M9", 375.68, 263.71],
    ["M9", 375.68, 265.31],
    ["M9", 375.68, 266.91],
    ["M9", 375.68, 268.51],
    ["M9", 375.68, 270.11],
    ["M9", 375.68, 271.71],
    ["M9", 375.68, 273.31],
    ["M9", 375.68, 274.91],
    ["M9", 375.68, 312.11],
    ["M9", 375.68, 313.71],
    ["M9", 375.68, 315.31],
    ["M9", 375.68, 316.91],
    ["M9", 375.68, 318.51],
    ["M9", 375.68, 320.11],
    ["M9", 375.68, 321.71],
    ["M9", 375.68, 323.31],
    ["M9", 375.68, 324.91],
    ["M9", 375.68, 362.11],
    ["M9", 375.68, 363.71],
    ["M9", 375.68, 365.31],
    ["M9", 375.68, 366.91],
    ["M9", 375.68, 368.51],
    ["M9", 375.68, 370.11],
    ["M9", 375.68, 371.71],
    ["M9", 375.68, 373.31],
    ["M9", 375.68, 374.91],
]
sources.VSS = [
    ["M9", 46.28, 37.11],
    ["M9", 46.28, 38.71],
    ["M9", 46.28, 40.31],
    ["M9", 46.28, 41.91],
    ["M9", 46.28, 43.51],
    ["M9", 46.28, 45.11],
    ["M9", 46.28, 46.71],
    ["M9", 46.28, 48.31],
    ["M9", 46.28, 49.91],
    ["M9", 46.28, 87.11],
    ["M9", 46.28, 88.71],
    ["M9", 46.28, 90.31],
    ["M9", 46.28, 91.91],
    ["M9", 46.28, 93.51],
    ["M9", 46.28, 95.11],
    ["M9", 46.28, 96.71],
    ["M9", 46.28, 98.31],
    ["M9", 46.28, 99.91],
    ["M9", 46.28, 137.11],
    ["M9", 46.28, 138.71],
    ["M9", 46.28, 140.31],
    ["M9", 46.28, 141.91],
    ["M9", 46.28, 143.51],
    ["M9", 46.28, 145.11],
    ["M9", 46.28, 146.71],
    ["M9", 46.28, 148.31],
    ["M9", 46.28, 149.91],
    ["M9", 46.28, 187.11],
    ["M9", 46.28, 188.71],
    ["M9", 46.28, 190.31],
    ["M9", 46.28, 191.91],
    ["M9", 46.28, 193.51],
    ["M9", 46.28, 195.11],
    ["M9", 46.28, 196.71],
    ["M9", 46.28, 198.31],
    ["M9", 46.28, 199.91],
    ["M9", 46.28, 237.11],
    ["M9", 46.28, 238.71],
    ["M9", 46.28, 240.31],
    ["M9", 46.28, 241.91],
    ["M9", 46.28, 243.51],
    ["M9", 46.28, 245.11],
    ["M9", 46.28, 246.71],
    ["M9", 46.28, 248.31],
    ["M9", 46.28, 249.91],
    ["M9", 46.28, 287.11],
    ["M9", 46.28, 288.71],
    ["M9", 46.28, 290.31],
    ["M9", 46.28, 291.91],
    ["M9", 46.28, 293.51],
    ["M9", 46.28, 295.11],
    ["M9", 46.28, 296.71],
    ["M9", 46.28, 298.31],
    ["M9", 46.28, 299.91],
    ["M9", 46.28, 337.11],
    ["M9", 46.28, 338.71],
    ["M9", 46.28, 340.31],
    ["M9", 46.28, 341.91],
    ["M9", 46.28, 343.51],
    ["M9", 46.28, 345.11],
    ["M9", 46.28, 346.71],
    ["M9", 46.28, 348.31],
    ["M9", 46.28, 349.91],
    ["M9", 46.28, 387.11],
    ["M9", 46.28, 388.71],
    ["M9", 46.28, 390.31],
    ["M9", 46.28, 391.91],
    ["M9", 46.28, 393.51],
    ["M9", 46.28, 395.11],
    ["M9", 46.28, 396.71],
    ["M9", 46.28, 398.31],
    ["M9", 46.28, 399.91],
    ["M9", 57.08, 37.11],
    ["M9", 57.08, 38.71],
    ["M9", 57.08, 40.31],
    ["M9", 57.08, 41.91],
    ["M9", 57.08, 43.51],
    ["M9", 57.08, 45.11],
    ["M9", 57.08, 46.71],
    ["M9", 57.08, 48.31],
    ["M9", 57.08, 49.91],
    ["M9", 57.08, 87.11],
    ["M9", 57.08, 88.71],
    ["M9", 57.08, 90.31],
    ["M9", 57.08, 91.91],
    ["M9", 57.08, 93.51],
    ["M9", 57.08, 95.11],
    ["M9", 57.08, 96.71],
    ["M9", 57.08, 98.31],
    ["M9", 57.08, 99.91],
    ["M9", 57.08, 137.11],
    ["M9", 57.08, 138.71],
    ["M9", 57.08, 140.31],
    ["M9", 57.08, 141.91],
    ["M9", 57.08, 143.51],
    ["M9", 57.08, 145.11],
    ["M9", 57.08, 146.71],
    ["M9", 57.08, 148.31],
    ["M9", 57.08, 149.91],
    ["M9", 57.08, 187.11],
    ["M9", 57.08, 188.71],
    ["M9", 57.08, 190.31],
    ["M9", 57.08, 191.91],
    ["M9", 57.08, 193.51],
    ["M9", 57.08, 195.11],
    ["M9", 57.08, 196.71],
    ["M9", 57.08, 198.31],
    ["M9", 57.08, 199.91],
    ["M9", 57.08, 237.11],
    ["M9", 57.08, 238.71],
    ["M9", 57.08, 240.31],
    ["M9", 57.08, 241.91],
    ["M9", 57.08, 243.51],
    ["M9", 57.08, 245.11],
    ["M9", 57.08, 246.71],
    ["M9", 57.08, 248.31],
    ["M9", 57.08, 249.91],
    ["M9", 57.08, 287.11],
    ["M9", 57.08, 288.71],
    ["M9", 57.08, 290.31],
    ["M9", 57.08, 291.91],
    ["M9", 57.08, 293.51],
    ["M9", 57.08, 295.11],
    ["M9", 57.08, 296.71],
    ["M9", 57.08, 298.31],
    ["M9", 57.08, 299.91],
    ["M9", 57.08, 337.11],
    ["M9", 57.08, 338.71],
    ["M9", 57.08, 340.31],
    ["M9", 57.08, 341.91],
    ["M9", 57.08, 343.51],
    ["M9", 57.08, 345.11],
    ["M9", 57.08, 346.71],
    ["M9", 57.08, 348.31],
    ["M9", 57.08, 349.91],
    ["M9", 57.08, 387.11],
    ["M9", 57.08, 388.71],
    ["M9", 57.08, 390.31],
    ["M9", 57.08, 391.91],
    ["M9", 57.08, 393.51],
    ["M9", 57.08, 395.11],
    ["M9", 57.08, 396.71],
    ["M9", 57.08, 398.31],
    ["M9", 57.08, 399.91],
    ["M9", 100.28, 37.11],
    ["M9", 100.28, 38.71],
    ["M9", 100.28, 40.31],
    ["M9", 100.28, 41.91],
    ["M9", 100.28, 43.51],
    ["M9", 100.28, 45.11],
    ["M9", 100.28, 46.71],
    ["M9", 100.28, 48.31],
    ["M9", 100.28, 49.91],
    ["M9", 100.28, 87.11],
    ["M9", 100.28, 88.71],
    ["M9", 100.28, 90.31],
    ["M9", 100.28, 91.91],
    ["M9", 100.28, 93.51],
    ["M9", 100.28, 95.11],
    ["M9", 100.28, 96.71],
    ["M9", 100.28, 98.31],
    ["M9", 100.28, 99.91],
    ["M9", 100.28, 137.11],
    ["M9", 100.28, 138.71],
    ["M9", 100.28, 140.31],
    ["M9", 100.28, 141.91],
    ["M9", 100.28, 143.51],
    ["M9", 100.28, 145.11],
    ["M9", 100.28, 146.71],
    ["M9", 100.28, 148.31],
    ["M9", 100.28, 149.91],
    ["M9", 100.28, 187.11],
    ["M9", 100.28, 188.71],
    ["M9", 100.28, 190.31],
    ["M9", 100.28, 191.91],
    ["M9", 100.28, 193.51],
    ["M9", 100.28, 195.11],
    ["M9", 100.28, 196.71],
    ["M9", 100.28, 198.31],
    ["M9", 100.28, 199.91],
    ["M9", 100.28, 237.11],
    ["M9", 100.28, 238.71],
    ["M9", 100.28, 240.31],
    ["M9", 100.28, 241.91],
    ["M9", 100.28, 243.51],
    ["M9", 100.28, 245.11],
    ["M9", 100.28, 246.71],
    ["M9", 100.28, 248.31],
    ["M9", 100.28, 249.91],
    ["M9", 100.28, 287.11],
    ["M9", 100.28, 288.71],
    ["M9", 100.28, 290.31],
    ["M9", 100.28, 291.91],
    ["M9", 100.28, 293.51],
    ["M9", 100.28, 295.11],
    ["M9", 100.28, 296.71],
    ["M9", 100.28, 298.31],
    ["M9", 100.28, 299.91],
    ["M9", 100.28, 337.11],
    ["M9", 100.28, 338.71],
    ["M9", 100.28, 340.31],
    ["M9", 100.28, 341.91],
    ["M9", 100.28, 343.51],
    ["M9", 100.28, 345.11],
    ["M9", 100.28, 346.71],
    ["M9", 100.28, 348.31],
    ["M9", 100.28, 349.91],
    ["M9", 100.28, 387.11],
    ["M9", 100.28, 388.71],
    ["M9", 100.28, 390.31],
    ["M9", 100.28, 391.91],
    ["M9", 100.28, 393.51],
    ["M9", 100.28, 395.11],
    ["M9", 100.28, 396.71],
    ["M9", 100.28, 398.31],
    ["M9", 100.28, 399.91],
    ["M9", 143.48, 37.11],
    ["M9", 143.48, 38.71],
    ["M9", 143.48, 40.31],
    ["M9", 143.48, 41.91],
    ["M9", 143.48, 43.51],
    ["M9", 143.48, 45.11],
    ["M9", 143.48, 46.71],
    ["M9", 143.48, 48.31],
    ["M9", 143.48, 49.91],
    ["M9", 143.48, 87.11],
    ["M9", 143.48, 88.71],
    ["M9", 143.48, 90.31],
    ["M9", 143.48, 91.91],
    ["M9", 143.48, 93.51],
    ["M9", 143.48, 95.11],
    ["M9", 143.48, 96.71],
    ["M9", 143.48, 98.31],
    ["M9", 143.48, 99.91],
    ["M9", 143.48, 137.11],
    ["M9", 143.48, 138.71],
    ["M9", 143.48, 140.31],
    ["M9", 143.48, 141.91],
    ["M9", 143.48, 143.51],
    ["M9", 143.48, 145.11],
    ["M9", 143.48, 146.71],
    ["M9", 143.48, 148.31],
    ["M9", 143.48, 149.91],
    ["M9", 143.48, 187.11],
    ["M9", 143.48, 188.71],
    ["M9", 143.48, 190.31],
    ["M9", 143.48, 191.91],
    ["M9", 143.48, 193.51],
    ["M9", 143.48, 195.11],
    ["M9", 143.48, 196.71],
    ["M9", 143.48, 198.31],
    ["M9", 143.48, 199.91],
    ["M9", 143.48, 237.11],
    ["M9", 143.48, 238.71],
    ["M9", 143.48, 240.31],
    ["M9", 143.48, 241.91],
    ["M9", 143.48, 243.51],
    ["M9", 143.48, 245.11],
    ["M9", 143.48, 246.71],
    ["M9", 143.48, 248.31],
    ["M9", 143.48, 249.91],
    ["M9", 143.48, 287.11],
    ["M9", 143.48, 288.71],
    ["M9", 143.48, 290.31],
    ["M9", 143.48, 291.91],
    ["M9", 143.48, 293.51],
    ["M9", 143.48, 295.11],
    ["M9", 143.48, 296.71],
    ["M9", 143.48, 298.31],
    ["M9", 143.48, 299.91],
    ["M9", 143.48, 337.11],
    ["M9", 143.48, 338.71],
    ["M9", 143.48, 340.31],
    ["M9", 143.48, 341.91],
    ["M9", 143.48, 343.51],
    ["M9", 143.48, 345.11],
    ["M9", 143.48, 346.71],
    ["M9", 143.48, 348.31],
    ["M9", 143.48, 349.91],
    ["M9", 143.48, 387.11],
    ["M9", 143.48, 388.71],
    ["M9", 143.48, 390.31],
    ["M9", 143.48, 391.91],
    ["M9", 143.48, 393.51],
    ["M9", 143.48, 395.11],
    ["M9", 143.48, 396.71],
    ["M9", 143.48, 398.31],
    ["M9", 143.48, 399.91],
    ["M9", 154.28, 37.11],
    ["M9", 154.28, 38.71],
    ["M9", 154.28, 40.31],
    ["M9", 154.28, 41.91],
    ["M9", 154.28, 43.51],
    ["M9", 154.28, 45.11],
    ["M9", 154.28, 46.71],
    ["M9", 154.28, 48.31],
    ["M9", 154.28, 49.91],
    ["M9", 154.28, 87.11],
    ["M9", 154.28, 88.71],
    ["M9", 154.28, 90.31],
    ["M9", 154.28, 91.91],
    ["M9", 154.28, 93.51],
    ["M9", 154.28, 95.11],
    ["M9", 154.28, 96.71],
    ["M9", 154.28, 98.31],
    ["M9", 154.28, 99.91],
    ["M9", 154.28, 137.11],
    ["M9", 154.28, 138.71],
    ["M9", 154.28, 140.31],
    ["M9", 154.28, 141.91],
    ["M9", 154.28, 143.51],
    ["M9", 154.28, 145.11],
    ["M9", 154.28, 146.71],
    ["M9", 154.28, 148.31],
    ["M9", 154.28, 149.91],
    ["M9", 154.28, 187.11],
    ["M9", 154.28, 188.71],
    ["M9", 154.28, 190.31],
    ["M9", 154.28, 191.91],
    ["M9", 154.28, 193.51],
    ["M9", 154.28, 195.11],
    ["M9", 154.28, 196.71],
    ["M9", 154.28, 198.31],
    ["M9", 154.28, 199.91],
    ["M9", 154.28, 237.11],
    ["M9", 154.28, 238.71],
    ["M9", 154.28, 240.31],
    ["M9", 154.28, 241.91],
    ["M9", 154.28, 243.51],
    ["M9", 154.28, 245.11],
    ["M9", 154.28, 246.71],
    ["M9", 154.28, 248.31],
    ["M9", 154.28, 249.91],
    ["M9", 154.28, 287.11],
    ["M9", 154.28, 288.71],
    ["M9", 154.28, 290.31],
    ["M9", 154.28, 291.91],
    ["M9", 154.28, 293.51],
    ["M9", 154.28, 295.11],
    ["M9", 154.28, 296.71],
    ["M9", 154.28, 298.31],
    ["M9", 154.28, 299.91],
    ["M9", 154.28, 337.11],
    ["M9", 154.28, 338.71],
    ["M9", 154.28, 340.31],
    ["M9", 154.28, 341.91],
    ["M9", 154.28, 343.51],
    ["M9", 154.28, 345.11],
    ["M9", 154.28, 346.71],
    ["M9", 154.28, 348.31],
    ["M9", 154.28, 349.91],
    ["M9", 154.28, 387.11],
    ["M9", 154.28, 388.71],
    ["M9", 154.28, 390.31],
    ["M9", 154.28, 391.91],
    ["M9", 154.28, 393.51],
    ["M9", 154.28, 395.11],
    ["M9", 154.28, 396.71],
    ["M9", 154.28, 398.31],
    ["M9", 154.28, 399.91],
    ["M9", 197.48, 37.11],
    ["M9", 197.48, 38.71],
    ["M9", 197.48, 40.31],
    ["M9", 197.48, 41.91],
    ["M9", 197.48, 43.51],
    ["M9", 197.48, 45.11],
    ["M9", 197.48, 46.71],
    ["M9", 197.48, 48.31],
    ["M9", 197.48, 49.91],
    ["M9", 197.48, 87.11],
    ["M9", 197.48, 88.71],
    ["M9", 197.48, 90.31],
    ["M9", 197.48, 91.91],
    ["M9", 197.48, 93.51],
    ["M9", 197.48, 95.11],
    ["M9", 197.48, 96.71],
    ["M9", 197.48, 98.31],
    ["M9", 197.48, 99.91],
    ["M9", 197.48, 137.11],
    ["M9", 197.48, 138.71],
    ["M9", 197.48, 140.31],
    ["M9", 197.48, 141.91],
    ["M9", 197.48, 143.51],
    ["M9", 197.48, 145.11],
    ["M9", 197.48, 146.71],
    ["M9", 197.48, 148.31],
    ["M9", 197.48, 149.91],
    ["M9", 197.48, 187.11],
    ["M9", 197.48, 188.71],
    ["M9", 197.48, 190.31],
    ["M9", 197.48, 191.91],
    ["M9", 197.48, 193.51],
    ["M9", 197.48, 195.11],
    ["M9", 197.48, 196.71],
    ["M9", 197.48, 198.31],
    ["M9", 197.48, 199.91],
    ["M9", 197.48, 237.11],
    ["M9", 197.48, 238.71],
    ["M9", 197.48, 240.31],
    ["M9", 197.48, 241.91],
    ["M9", 197.48, 243.51],
    ["M9", 197.48, 245.11],
    ["M9", 197.48, 246.71],
    ["M9", 197.48, 248.31],
    ["M9", 197.48, 249.91],
    ["M9", 197.48, 287.11],
    ["M9", 197.48, 288.71],
    ["M9", 197.48, 290.31],
    ["M9", 197.48, 291.91],
    ["M9", 197.48, 293.51],
    ["M9", 197.48, 295.11],
    ["M9", 197.48, 296.71],
    ["M9", 197.48, 298.31],
    ["M9", 197.48, 299.91],
    ["M9", 197.48, 337.11],
    ["M9", 197.48, 338.71],
    ["M9", 197.48, 340.31],
    ["M9", 197.48, 341.91],
    ["M9", 197.48, 343.51],
    ["M9", 197.48, 345.11],
    ["M9", 197.48, 346.71],
    ["M9", 197.48, 348.31],
    ["M9", 197.48, 349.91],
    ["M9", 197.48, 387.11],
    ["M9", 197.48, 388.71],
    ["M9", 197.48, 390.31],
    ["M9", 197.48, 391.91],
    ["M9", 197.48, 393.51],
    ["M9", 197.48, 395.11],
    ["M9", 197.48, 396.71],
    ["M9", 197.48, 398.31],
    ["M9", 197.48, 399.91],
    ["M9", 208.28, 37.11],
    ["M9", 208.28, 38.71],
    ["M9", 208.28, 40.31],
    ["M9", 208.28, 41.91],
    ["M9", 208.28, 43.51],
    ["M9", 208.28, 45.11],
    ["M9", 208.28, 46.71],
    ["M9", 208.28, 48.31],
    ["M9", 208.28, 49.91],
    ["M9", 208.28, 87.11],
    ["M9", 208.28, 88.71],
    ["M9", 208.28, 90.31],
    ["M9", 208.28, 91.91],
    ["M9", 208.28, 93.51],
    ["M9", 208.28, 95.11],
    ["M9", 208.28, 96.71],
    ["M9", 208.28, 98.31],
    ["M9", 208.28, 99.91],
    ["M9", 208.28, 137.11],
    ["M9", 208.28, 138.71],
    ["M9", 208.28, 140.31],
    ["M9", 208.28, 141.91],
    ["M9", 208.28, 143.51],
    ["M9", 208.28, 145.11],
    ["M9", 208.28, 146.71],
    ["M9", 208.28, 148.31],
    ["M9", 208.28, 149.91],
    ["M9", 208.28, 187.11],
    ["M9", 208.28, 188.71],
    ["M9", 208.28, 190.31],
    ["M9", 208.28, 191.91],
    ["M9", 208.28, 193.51],
    ["M9", 208.28, 195.11],
    ["M9", 208.28, 196.71],
    ["M9", 208.28, 198.31],
    ["M9", 208.28, 199.91],
    ["M9", 208.28, 237.11],
    ["M9", 208.28, 238.71],
    ["M9", 208.28, 240.31],
    ["M9", 208.28, 241.91],
    ["M9", 208.28, 243.51],
    ["M9", 208.28, 245.11],
    ["M9", 208.28, 246.71],
    ["M9", 208.28, 248.31],
    ["M9", 208.28, 249.91],
    ["M9", 208.28, 287.11],
    ["M9", 208.28, 288.71],
    ["M9", 208.28, 290.31],
    ["M9", 208.28, 291.91],
    ["M9", 208.28, 293.51],
    ["M9", 208.28, 295.11],
    ["M9", 208.28, 296.71],
    ["M9", 208.28, 298.31],
    ["M9", 208.28, 299.91],
    ["M9", 208.28, 337.11],
    ["M9", 208.28, 338.71],
    ["M9", 208.28, 340.31],
    ["M9", 208.28, 341.91],
    ["M9", 208.28, 343.51],
    ["M9", 208.28, 345.11],
    ["M9", 208.28, 346.71],
    ["M9", 208.28, 348.31],
    ["M9", 208.28, 349.91],
    ["M9", 208.28, 387.11],
    ["M9", 208.28, 388.71],
    ["M9", 208.28, 390.31],
    ["M9", 208.28, 391.91],
    ["M9", 208.28, 393.51],
    ["M9", 208.28, 395.11],
    ["M9", 208.28, 396.71],
    ["M9", 208.28, 398.31],
    ["M9", 208.28, 399.91],
    ["M9", 251.48, 37.11],
    ["M9", 251.48, 38.71],
    ["M9", 251.48, 40.31],
    ["M9", 251.48, 41.91],
    ["M9", 251.48, 43.51],
    ["M9", 251.48, 45.11],
    ["M9", 251.48, 46.71],
    ["M9", 251.48, 48.31],
    ["M9", 251.48, 49.91],
    ["M9", 251.48, 87.11],
    ["M9", 251.48, 88.71],
    ["M9", 251.48, 90.31],
    ["M9", 251.48, 91.91],
    ["M9", 251.48, 93.51],
    ["M9", 251.48, 95.11],
    ["M9", 251.48, 96.71],
    ["M9", 251.48, 98.31],
    ["M9", 251.48, 99.91],
    ["M9", 251.48, 137.11],
    ["M9", 251.48, 138.71],
    ["M9", 251.48, 140.31],
    ["M9", 251.48, 141.91],
    ["M9", 251.48, 143.51],
    ["M9", 251.48, 145.11],
    ["M9", 251.48, 146.71],
    ["M9", 251.48, 148.31],
    ["M9", 251.48, 149.91],
    ["M9", 251.48, 187.11],
    ["M9", 251.48, 188.71],
    ["M9", 251.48, 190.31],
    ["M9", 251.48, 191.91],
    ["M9", 251.48, 193.51],
    ["M9", 251.48, 195.11],
    ["M9", 251.48, 196.71],
    ["M9", 251.48, 198.31],
    ["M9", 251.48, 199.91],
    ["M9", 251.48, 237.11],
    ["M9", 251.48, 238.71],
    ["M9", 251.48, 240.31],
    ["M9", 251.48, 241.91],
    ["M9", 251.48, 243.51],
    ["M9", 251.48, 245.11],
    ["M9", 251.48, 246.71],
    ["M9", 251.48, 248.31],
    ["M9", 251.48, 249.91],
    ["M9", 251.48, 287.11],
    ["M9", 251.48, 288.71],
    ["M9", 251.48, 290.31],
    ["M9", 251.48, 291.91],
    ["M9", 251.48, 293.51],
    ["M9", 251.48, 295.11],
    ["M9", 251.48, 296.71],
    ["M9", 251.48, 298.31],
    ["M9", 251.48, 299.91],
    ["M9", 251.48, 337.11],
    ["M9", 251.48, 338.71],
    ["M9", 251.48, 340.31],
    ["M9", 251.48, 341.91],
    ["M9", 251.48, 343.51],
    ["M9", 251.48, 345.11],
    ["M9", 251.48, 346.71],
    ["M9", 251.48, 348.31],
    ["M9", 251.48, 349.91],
    ["M9", 251.48, 387.11],
    ["M9", 251.48, 388.71],
    ["M9", 251.48, 390.31],
    ["M9", 251.48, 391.91],
    ["M9", 251.48, 393.51],
    ["M9", 251.48, 395.11],
    ["M9", 251.48, 396.71],
    ["M9", 251.48, 398.31],
    ["M9", 251.48, 399.91],
    ["M9", 294.68, 37.11],
    ["M9", 294.68, 38.71],
    ["M9", 294.68, 40.31],
    ["M9", 294.68, 41.91],
    ["M9", 294.68, 43.51],
    ["M9", 294.68, 45.11],
    ["M9", 294.68, 46.71],
    ["M9", 294.68, 48.31],
    ["M9", 294.68, 49.91],
    ["M9", 294.68, 87.11],
    ["M9", 294.68, 88.71],
    ["M9", 294.68, 90.31],
    ["M9", 294.68, 91.91],
    ["M9", 294.68, 93.51],
    ["M9", 294.68, 95.11],
    ["M9", 294.68, 96.71],
    ["M9", 294.68, 98.31],
    ["M9", 294.68, 99.91],
    ["M9", 294.68, 137.11],
    ["M9", 294.68, 138.71],
    ["M9", 294.68, 140.31],
    ["M9", 294.68, 141.91],
    ["M9", 294.68, 143.51],
    ["M9", 294.68, 145.11],
    ["M9", 294.68, 146.71],
    ["M9", 294.68, 148.31],
    ["M9", 294.68, 149.91],
    ["M9", 294.68, 187.11],
    ["M9", 294.68, 188.71],
    ["M9", 294.68, 190.31],
    ["M9", 294.68, 191.91],
    ["M9", 294.68, 193.51],
    ["M9", 294.68, 195.11],
    ["M9", 294.68, 196.71],
    ["M9", 294.68, 198.31],
    ["M9", 294.68, 199.91],
    ["M9", 294.68, 237.11],
    ["M9", 294.68, 238.71],
    ["M9", 294.68, 240.31],
    ["M9", 294.68, 241.91],
    ["M9", 294.68, 243.51],
    ["M9", 294.68, 245.11],
    ["M9", 294.68, 246.71],
    ["M9", 294.68, 248.31],
    ["M9", 294.68, 249.91],
    ["M9", 294.68, 287.11],
    ["M9", 294.68, 288.71],
    ["M9", 294.68, 290.31],
    ["M9", 294.68, 291.91],
    ["M9", 294.68, 293.51],
    ["M9", 294.68, 295.11],
    ["M9", 294.68, 296.71],
    ["M9", 294.68, 298.31],
    ["M9", 294.68, 299.91],
    ["M9", 294.68, 337.11],
    ["M9", 294.68, 338.71],
    ["M9", 294.68, 340.31],
    ["M9", 294.68, 341.91],
    ["M9", 294.68, 343.51],
    ["M9", 294.68, 345.11],
    ["M9", 294.68, 346.71],
    ["M9", 294.68, 348.31],
    ["M9", 294.68, 349.91],
    ["M9", 294.68, 387.11],
    ["M9", 294.68, 388.71],
    ["M9", 294.68, 390.31],
    ["M9", 294.68, 391.91],
    ["M9", 294.68, 393.51],
    ["M9", 294.68, 395.11],
    ["M9", 294.68, 396.71],
    ["M9", 294.68, 398.31],
    ["M9", 294.68, 399.91],
    ["M9", 305.48, 37.11],
    ["M9", 305.48, 38.71],
    ["M9", 305.48, 40.31],
    ["M9", 305.48, 41.91],
    ["M9", 305.48, 43.51],
    ["M9", 305.48, 45.11],
    ["M9", 305.48, 46.71],
    ["M9", 305.48, 48.31],
    ["M9", 305.48, 49.91],
    ["M9", 305.48, 87.11],
    ["M9", 305.48, 88.71],
    ["M9", 305.48, 90.31],
    ["M9", 305.48, 91.91],
    ["M9", 305.48, 93.51],
    ["M9", 305.48, 95.11],
    ["M9", 305.48, 96.71],
    ["M9", 305.48, 98.31],
    ["M9", 305.48, 99.91],
    ["M9", 305.48, 137.11],
    ["M9", 305.48, 138.71],
    ["M9", 305.48, 140.31],
    ["M9", 305.48, 141.91],
    ["M9", 305.48, 143.51],
    ["M9", 305.48, 145.11],
    ["M9", 305.48, 146.71],
    ["M9", 305.48, 148.31],
    ["M9", 305.48, 149.91],
    ["M9", 305.48, 187.11],
    ["M9", 305.48, 188.71],
    ["M9", 305.48, 190.31],
    ["M9", 305.48, 191.91],
    ["M9", 305.48, 193.51],
    ["M9", 305.48, 195.11],
    ["M9", 305.48, 196.71],
    ["M9", 305.48, 198.31],
    ["M9", 305.48, 199.91],
    ["M9", 305.48, 237.11],
    ["M9", 305.48, 238.71],
    ["M9", 305.48, 240.31],
    ["M9", 305.48, 241.91],
    ["M9", 305.48, 243.51],
    ["M9", 305.48, 245.11],
    ["M9", 305.48, 246.71],
    ["M9", 305.48, 248.31],
    ["M9", 305.48, 249.91],
    ["M9", 305.48, 287.11],
    ["M9", 305.48, 288.71],
    ["M9", 305.48, 290.31],
    ["M9", 305.48, 291.91],
    ["M9", 305.48, 293.51],
    ["M9", 305.48, 295.11],
    ["M9", 305.48, 296.71],
    ["M9", 305.48, 298.31],
    ["M9", 305.48, 299.91],
    ["M9", 305.48, 337.11],
    ["M9", 305.48, 338.71],
    ["M9", 305.48, 340.31],
    ["M9", 305.48, 341.91],
    ["M9", 305.48, 343.51],
    ["M9", 305.48, 345.11],
    ["M9", 305.48, 346.71],
    ["M9", 305.48, 348.31],
    ["M9", 305.48, 349.91],
    ["M9", 305.48, 387.11],
    ["M9", 305.48, 388.71],
    ["M9", 305.48, 390.31],
    ["M9", 305.48, 391.91],
    ["M9", 305.48, 393.51],
    ["M9", 305.48, 395.11],
    ["M9", 305.48, 396.71],
    ["M9", 305.48, 398.31],
    ["M9", 305.48, 399.91],
    ["M9", 348.68, 37.11],
    ["M9", 348.68, 38.71],
    ["M9", 348.68, 40.31],
    ["M9", 348.68, 41.91],
    ["M9", 348.68, 43.51],
    ["M9", 348.68, 45.11],
    ["M9", 348.68, 46.71],
    ["M9", 348.68, 48.31],
    ["M9", 348.68, 49.91],
    ["M9", 348.68, 87.11],
    ["M9", 348.68, 88.71],
    ["M9", 348.68, 90.31],
    ["M9", 348.68, 91.91],
    ["M9", 348.68, 93.51],
    ["M9", 348.68, 95.11],
    ["M9", 348.68, 96.71],
    ["M9", 348.68, 98.31],
    ["M9", 348.68, 99.91],
    ["M9", 348.68, 137.11],
    ["M9", 348.68, 138.71],
    ["M9", 348.68, 140.31],
    ["M9", 348.68, 141.91],
    ["M9", 348.68, 143.51],
    ["M9", 348.68, 145.11],
    ["M9", 348.68, 146.71],
    ["M9", 348.68, 148.31],
    ["M9", 348.68, 149.91],
    ["M9", 348.68, 187.11],
    ["M9", 348.68, 188.71],
    ["M9", 348.68, 190.31],
    ["M9", 348.68, 191.91],
    ["M9", 348.68, 193.51],
    ["M9", 348.68, 195.11],
    ["M9", 348.68, 196.71],
    ["M9", 348.68, 198.31],
    ["M9", 348.68, 199.91],
    ["M9", 348.68, 237.11],
    ["M9", 348.68, 238.71],
    ["M9", 348.68, 240.31],
    ["M9", 348.68, 241.91],
    ["M9", 348.68, 243.51],
    ["M9", 348.68, 245.11],
    ["M9", 348.68, 246.71],
    ["M9", 348.68, 248.31],
    ["M9", 348.68, 249.91],
    ["M9", 348.68, 287.11],
    ["M9", 348.68, 288.71],
    ["M9", 348.68, 290.31],
    ["M9", 348.68, 291.91],
    ["M9", 348.68, 293.51],
    ["M9", 348.68, 295.11],
    ["M9", 348.68, 296.71],
    ["M9", 348.68, 298.31],
    ["M9", 348.68, 299.91],
    ["M9", 348.68, 337.11],
    ["M9", 348.68, 338.71],
    ["M9", 348.68, 340.31],
    ["M9", 348.68, 341.91],
    ["M9", 348.68, 343.51],
    ["M9", 348.68, 345.11],
    ["M9", 348.68, 346.71],
    ["M9", 348.68, 348.31],
    ["M9", 348.68, 349.91],
    ["M9", 348.68, 387.11],
    ["M9", 348.68, 388.71],
    ["M9", 348.68, 390.31],
    ["M9", 348.68, 391.91],
    ["M9", 348.68, 393.51],
    ["M9", 348.68, 395.11],
    ["M9", 348.68, 396.71],
    ["M9", 348.68, 398.31],
    ["M9", 348.68, 399.91],
    ["M9", 402.68, 37.11],
    ["M9", 402.68, 38.71],
    ["M9", 402.68, 40.31],
    ["M9", 402.68, 41.91],
    ["M9", 402.68, 43.51],
    ["M9", 402.68, 45.11],
    ["M9", 402.68, 46.71],
    ["M9", 402.68, 48.31],
    ["M9", 402.68, 49.91],
    ["M9", 402.68, 87.11],
    ["M9", 402.68, 88.71],
    ["M9", 402.68, 90.31],
    ["M9", 402.68, 91.91],
    ["M9", 402.68, 93.51],
    ["M9", 402.68, 95.11],
    ["M9", 402.68, 96.71],
    ["M9", 402.68, 98.31],
    ["M9", 402.68, 99.91],
    ["M9", 402.68, 137.11],
    ["M9", 402.68, 138.71],
    ["M9", 402.68, 140.31],
    ["M9", 402.68, 141.91],
    ["M9", 402.68, 143.51],
    ["M9", 402.68, 145.11],
    ["M9", 402.68, 146.71],
    ["M9", 402.68, 148.31],
    ["M9", 402.68, 149.91],
    ["M9", 402.68, 187.11],
    ["M9", 402.68, 188.71],
    ["M9", 402.68, 190.31],
    ["M9", 402.68, 191.91],
    ["M9", 402.68, 193.51],
    ["M9", 402.68, 195.11],
    ["M9", 402.68, 196.71],
    ["M9", 402.68, 198.31],
    ["M9", 402.68, 199.91],
    ["M9", 402.68, 237.11],
    ["M9", 402.68, 238.71],
    ["M9", 402.68, 240.31],
    ["M9", 402.68, 241.91],
    ["M9", 402.68, 243.51],
    ["M9", 402.68, 245.11],
    ["M9", 402.68, 246.71],
    ["M9", 402.68, 248.31],
    ["M9", 402.68, 249.91],
    ["M9", 402.68, 287.11],
    ["M9", 402.68, 288.71],
    ["M9", 402.68, 290.31],
    ["M9", 402.68, 291.91],
    ["M9", 402.68, 293.51],
    ["M9", 402.68, 295.11],
    ["M9", 402.68, 296.71],
    ["M9", 402.68, 298.31],
    ["M9", 402.68, 299.91],
    ["M9", 402.68, 337.11],
    ["M9", 402.68, 338.71],
    ["M9", 402.68, 340.31],
    ["M9", 402.68, 341.91],
    ["M9", 402.68, 343.51],
    ["M9", 402.68, 345.11],
    ["M9", 402.68, 346.71],
    ["M9", 402.68, 348.31],
    ["M9", 402.68, 349.91],
    ["M9", 402.68, 387.11],
    ["M9", 402.68, 388.71],
    ["M9", 402.68, 390.31],
    ["M9", 402.68, 391.91],
    ["M9", 402.68, 393.51],
    ["M9", 402.68, 395.11],
    ["M9", 402.68, 396.71],
    ["M9", 402.68, 398.31],
    ["M9", 402.68, 399.91],
]

[[retimed]]
registers = ["u_rob.*", "u_ingress.*", "u_counters.*"]
reason = "registers of multi-dimensional arrays that the rtl check cannot pair by name; the top's synthesized netlist is proved equal to the RTL by the equivalence checker"
