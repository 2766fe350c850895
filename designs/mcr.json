{
  "top": "mcr",
  "files": [
    "rtl/mcr_secded_pkg.sv",
    "rtl/mcr.sv",
    "rtl/mcr_ack_demux.sv",
    "rtl/mcr_ack_table.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_completion_merge.sv",
    "rtl/mcr_completion_queue.sv",
    "rtl/mcr_copy_generator.sv",
    "rtl/mcr_crossbar.sv",
    "rtl/mcr_crossbar_arbiter.sv",
    "rtl/mcr_crossbar_channel.sv",
    "rtl/mcr_crossbar_queue.sv",
    "rtl/mcr_done_queue.sv",
    "rtl/mcr_error_inject.sv",
    "rtl/mcr_id_pool.sv",
    "rtl/mcr_ingress.sv",
    "rtl/mcr_onehot_mux.sv",
    "rtl/mcr_payload_buffer.sv",
    "rtl/mcr_read_pipeline.sv",
    "rtl/mcr_regfile_64x64.sv",
    "rtl/mcr_registers.sv",
    "rtl/mcr_reset_sync.sv",
    "rtl/mcr_ring_node.sv",
    "rtl/mcr_round_robin.sv",
    "rtl/mcr_secded_decode.sv",
    "rtl/mcr_secded_encode.sv",
    "rtl/mcr_slice.sv",
    "rtl/mcr_sram_256x128.sv",
    "rtl/mcr_sram_256x34.sv",
    "rtl/mcr_steering.sv",
    "rtl/mcr_sync.sv",
    "rtl/mcr_walk_start.sv",
    "rtl/mcr_walk_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "tb/mcr_ref_pkg.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_core_reset",
      "+test=ecc",
      "+test=errors",
      "+test=backpressure",
      "+test=enable",
      "+test=arbitration",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "mcr_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
