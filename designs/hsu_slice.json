{
  "top": "hsu_slice",
  "files": [
    "rtl/hsu_pkg.sv",
    "rtl/hsu_clock_gate.sv",
    "rtl/hsu_reset_sync.sv",
    "rtl/hsu_slice_fifo.sv",
    "rtl/hsu_slice_input.sv",
    "rtl/hsu_slice_tag.sv",
    "rtl/hsu_slice_queue.sv",
    "rtl/hsu_slice_cache.sv",
    "rtl/hsu_slice_decide.sv",
    "rtl/hsu_slice_lane.sv",
    "rtl/hsu_slice_lanes.sv",
    "rtl/hsu_slice_merge.sv",
    "rtl/hsu_slice_store.sv",
    "rtl/hsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hsu_tb",
    "files": [
      "rtl/hsu_sync2.sv",
      "rtl/hsu_clamp.sv",
      "rtl/hsu_command_sync.sv",
      "rtl/hsu_apb_regs.sv",
      "rtl/hsu_power_sequencer.sv",
      "rtl/hsu_flush_control.sv",
      "rtl/hsu_bank_arbiter.sv",
      "rtl/hsu_grant_replica.sv",
      "rtl/hsu_crossbar.sv",
      "rtl/hsu_spine_request.sv",
      "rtl/hsu_spine_response.sv",
      "rtl/hsu_l2_engine.sv",
      "rtl/hsu_store_bank.sv",
      "rtl/hsu_bist.sv",
      "rtl/hsu_top.sv",
      "tb/fakeram_256x64.sv",
      "tb/hsu_ref_model.sv",
      "tb/hsu_dc_model.sv",
      "tb/hsu_l2_model.sv",
      "tb/hsu_regulator_model.sv",
      "tb/hsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=11",
      "+test=hazard +seed=12",
      "+test=sweep +seed=13",
      "+test=bins +seed=14",
      "+test=miss +seed=15",
      "+test=core_reset +seed=16",
      "+test=apb_reset +seed=17",
      "+test=power +seed=18",
      "+test=registers +seed=19",
      "+test=flush +seed=20",
      "+test=storm +seed=21"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hsu_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
