{
  "top": "lsq_bank",
  "files": [
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_sram_32x46.sv",
    "rtl/lsq_age_matrix.sv",
    "rtl/lsq_load_queue.sv",
    "rtl/lsq_store_queue.sv",
    "rtl/lsq_store_data.sv",
    "rtl/lsq_load_payload.sv",
    "rtl/lsq_bank_result.sv",
    "rtl/lsq_bank_flush.sv",
    "rtl/lsq_bank_drain.sv",
    "rtl/lsq_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsq_tb",
    "files": [
      "rtl/lsq_pkg.sv",
      "rtl/lsq_clock_mux.sv",
      "rtl/lsq_handshake.sv",
      "rtl/lsq_ring_node.sv",
      "rtl/lsq_steer.sv",
      "rtl/lsq_return.sv",
      "rtl/lsq_fence_tracker.sv",
      "rtl/lsq_drain_seq.sv",
      "rtl/lsq_top.sv",
      "tb/lsq_ref_model.sv",
      "tb/lsq_tb_program.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.case"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=violation",
      "+test=fences",
      "+test=atomics",
      "+test=snoops",
      "+test=squash",
      "+test=parity",
      "+test=resets",
      "+test=single_drain",
      "+test=random +seed=1",
      "+test=cases"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/settings.tcl",
    "sdc": [
      "flow/constraints/lsq_bank.sdc",
      "flow/constraints/lsq_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_forwards_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
