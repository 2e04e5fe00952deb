{
  "top": "rfe",
  "files": [
    "rtl/rfe.sv",
    "rtl/rfe_capture.sv",
    "rtl/rfe_capture_loop.sv",
    "rtl/rfe_capture_reader.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_context.sv",
    "rtl/rfe_context_stage.sv",
    "rtl/rfe_eq.sv",
    "rtl/rfe_eq_accumulator.sv",
    "rtl/rfe_eq_booth_encoder.sv",
    "rtl/rfe_eq_csa.sv",
    "rtl/rfe_eq_decision.sv",
    "rtl/rfe_eq_group.sv",
    "rtl/rfe_eq_partial_sum.sv",
    "rtl/rfe_eq_product.sv",
    "rtl/rfe_eq_row.sv",
    "rtl/rfe_eq_slicer.sv",
    "rtl/rfe_eq_stage.sv",
    "rtl/rfe_interp.sv",
    "rtl/rfe_interp_reader.sv",
    "rtl/rfe_interp_table.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_ring.sv",
    "rtl/rfe_servo.sv",
    "rtl/rfe_sram_128x64_1r1w.sv",
    "rtl/rfe_sram_256x64.sv",
    "rtl/rfe_sync.sv",
    "rtl/rfe_timing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/rfe_model.sv",
      "tb/rfe_tb_channel.sv",
      "tb/rfe_tb_ring.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=phase",
      "+test=hold",
      "+test=lms",
      "+test=switch",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=servo",
      "+test=delay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
