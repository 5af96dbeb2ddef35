{
  "top": "attribute_bank",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/march_engine.sv",
    "rtl/write_transpose.sv",
    "rtl/macro_port.sv",
    "rtl/read_path.sv",
    "rtl/attribute_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phonolite_mac_tb",
    "files": [
      "rtl/bit_synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/clock_mux.sv",
      "rtl/regfile_128x64.sv",
      "rtl/write_ingress.sv",
      "rtl/chunk_allocator.sv",
      "rtl/primitive_queue.sv",
      "rtl/reference_counter.sv",
      "rtl/primitive_table.sv",
      "rtl/release_queue.sv",
      "rtl/fetch_pipeline.sv",
      "rtl/fetch_crossbar.sv",
      "rtl/register_port.sv",
      "rtl/bist_controller.sv",
      "rtl/phonolite_mac.sv",
      "tb/reference_model.sv",
      "tb/phonolite_mac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.bank_0",
    "plusargs": [
      "+test=workload",
      "+test=collision",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=errors",
      "+test=full_pool",
      "+test=lifecycle",
      "+test=prim_rate",
      "+test=register",
      "+test=ports",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attribute_bank/config.mk",
    "sdc": [
      "constraints/attribute_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fetch_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
