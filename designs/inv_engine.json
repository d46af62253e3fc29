{
  "top": "inv_engine",
  "files": [
    "rtl/banting_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_completion.sv",
    "rtl/engine_counter.sv",
    "rtl/engine_counters.sv",
    "rtl/engine_credit_counter.sv",
    "rtl/engine_decode.sv",
    "rtl/engine_sent_queue.sv",
    "rtl/engine_snoop_queue.sv",
    "rtl/engine_snoop_select.sv",
    "rtl/inv_engine.sv",
    "rtl/record_file.sv"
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
    "sync": true
  },
  "bench": {
    "top": "banting_tb",
    "instance": "dut.u_engine",
    "files": [
      "rtl/bank_completion_queue.sv",
      "rtl/bank_issue.sv",
      "rtl/bank_lookup.sv",
      "rtl/bank_queue.sv",
      "rtl/bank_request_queue.sv",
      "rtl/bank_sweep.sv",
      "rtl/bank_transaction_table.sv",
      "rtl/bank_update.sv",
      "rtl/banting_dir.sv",
      "rtl/control_core.sv",
      "rtl/dir_bank.sv",
      "rtl/directory_array.sv",
      "rtl/egress_arbiter.sv",
      "rtl/egress_queue.sv",
      "rtl/entry_array.sv",
      "rtl/fill_station.sv",
      "rtl/handshake_receiver.sv",
      "rtl/handshake_sender.sv",
      "rtl/output_buffer.sv",
      "rtl/request_ingress.sv",
      "rtl/reset_pipeline.sv",
      "rtl/ring_node.sv",
      "rtl/snoop_fence.sv",
      "rtl/sync_2ff.sv",
      "tb/directory_model.sv",
      "tb/core_agents.sv",
      "tb/banting_tb.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=evictions",
      "+test=exhaustion",
      "+test=duplicate_ack",
      "+test=counters",
      "+test=ready_toggle",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/directory_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/inv_engine.mk",
    "sdc": [
      "constraints/inv_engine/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
