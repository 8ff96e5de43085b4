{
  "top": "flc_slice",
  "files": [
    "build/eco/src/rtl/flc_sram.sv",
    "build/eco/src/rtl/flc_clock_gate.sv",
    "build/eco/src/rtl/flc_way_hash.sv",
    "build/eco/src/rtl/flc_way_compare.sv",
    "build/eco/src/rtl/flc_way_select.sv",
    "build/eco/src/rtl/flc_memory.sv",
    "build/eco/src/rtl/flc_stash.sv",
    "build/eco/src/rtl/flc_lookup.sv",
    "build/eco/src/rtl/flc_request_port.sv",
    "build/eco/src/rtl/flc_response_queue.sv",
    "build/eco/src/rtl/flc_insert_port.sv",
    "build/eco/src/rtl/flc_victim_select.sv",
    "build/eco/src/rtl/flc_insert_engine.sv",
    "build/eco/src/rtl/flc_sweep.sv",
    "build/eco/src/rtl/flc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flc_tb",
    "files": [
      "build/eco/src/rtl/flc_counters.sv",
      "build/eco/src/rtl/flc_flush_control.sv",
      "build/eco/src/rtl/flc_ingress.sv",
      "build/eco/src/rtl/flc_miss_bus.sv",
      "build/eco/src/rtl/flc_miss_queue.sv",
      "build/eco/src/rtl/flc_pmt.sv",
      "build/eco/src/rtl/flc_reset_sync.sv",
      "build/eco/src/rtl/flc_ring_node.sv",
      "build/eco/src/rtl/flc_rob.sv",
      "build/eco/src/rtl/flc_slice_port.sv",
      "build/eco/src/rtl/flc_sync.sv",
      "build/eco/src/rtl/flc_top.sv",
      "build/eco/src/tb/flc_tb_pkg.sv",
      "build/eco/src/tb/flc_tb_engine.sv",
      "build/eco/src/tb/flc_tb_ring.sv",
      "build/eco/src/tb/flc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=miss_park,epoch_inflight +seed=1",
      "+test=pmt_full,epoch_basic +seed=1",
      "+test=stash_load +seed=1",
      "+test=flush,epoch_flush +seed=1",
      "+test=backpressure,epoch_reuse +seed=1",
      "+test=reset_core,epoch_ignored +seed=1",
      "+test=reset_ring,epoch_ring_reset +seed=1",
      "+test=reset_both,epoch_reset +seed=1",
      "+test=registers +seed=1",
      "+test=flow_burst +seed=1",
      "+test=capacity,epoch_stash +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flc_slice/config.mk",
    "sdc": [
      "constraints/flc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
