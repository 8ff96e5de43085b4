include = ["signoff/flc_top.limits.toml", "signoff/flc_top_bumps.toml"]
design = "designs/flc_top_eco.json"
patience = 4

# the power window, the workload's full load unless the idle check asks for its power-save window
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/eco/flc_top/synth/flc_top.v"
def = "build/eco/flc_top/final/flc_top.def"
gds = "build/eco/flc_top/final/flc_top.gds"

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
lef = "build/eco/flc_slice/views/flc_slice.lef"
gds = "build/eco/flc_slice/final/flc_slice.gds"
lib = { slow = "build/eco/flc_slice/views/flc_slice_slow.lib", typical = "build/eco/flc_slice/views/flc_slice_typical.lib", fast = "build/eco/flc_slice/views/flc_slice_fast.lib" }
report = "build/signoff/flc_slice_eco/report.json"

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

# the change's registers are spare flops of the base, which keep their names; the change script's register map
# (eco_registers.map beside the changed database) names the RTL register that each holds, and so do the reasons below
[[crossing]]
scheme = "synchroniser"
from = ["spare_ring_node_SDFHx1_7", "spare_flush_SDFHx1_1"]
reason = "levels of the four-phase EPOCH handshake (spare_ring_node_SDFHx1_7 holds u_ring_node.epoch_request, spare_flush_SDFHx1_1 u_flush_control.epoch_ack), each into a two-stage synchronizer of the receiving clock on spare flops (u_flush_control.u_epoch_sync, u_ring_node.u_epoch_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["spare_flush_SDFHx1_12", "spare_flush_SDFHx1_4", "spare_flush_SDFHx1_2"]
reason = "the core's epoch and its change level (spare_flush_SDFHx1_12 and spare_flush_SDFHx1_4 hold u_flush_control.epoch[0] and [1], spare_flush_SDFHx1_2 u_flush_control.epoch_changing), each bit into a two-stage synchronizer of ring_clk on spare flops that the ring reset leaves running; the mirror takes them only when two samples in a row agree"

[[crossing]]
scheme = "qualified"
from = ["spare_ring_node_SDFHx1_13", "spare_ring_node_SDFHx1_15"]
to = ["spare_flush_SDFHx1_0", "spare_flush_SDFHx1_13"]
reason = "EPOCH value (spare_ring_node_SDFHx1_13 and spare_ring_node_SDFHx1_15 hold u_ring_node.epoch_value[0] and [1], spare_flush_SDFHx1_0 and spare_flush_SDFHx1_13 u_flush_control.requested_epoch[0] and [1]), written only while EPOCH_BUSY is 0 and held through a ring reset until the next write; the core loads it only in RUN with the synchronized request high and its acknowledge low"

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
[[retimed]]
registers = ["u_rob.*", "u_ingress.*", "u_counters.*"]
reason = "registers of multi-dimensional arrays that the rtl check cannot pair by name; the top's synthesized netlist is proved equal to the RTL by the equivalence checker"

# the change rewires spare cells of the routed base top and reroutes, so it shares every base layer with the base
[frozen]
start = "build/flc_top/final/flc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the epoch change is a metal-only change on the top's spare cells"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
