{
  "top": "port_canceller",
  "files": [
    "rtl/straiten_pkg.sv",
    "rtl/bit_length.sv",
    "rtl/bitload_table.sv",
    "rtl/broadcast_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/command_decoder.sv",
    "rtl/complex_mac.sv",
    "rtl/complex_multiplier.sv",
    "rtl/decision_slicer.sv",
    "rtl/denominator_path.sv",
    "rtl/input_stage.sv",
    "rtl/interval_delay.sv",
    "rtl/lambda_terms.sv",
    "rtl/lane_scaler.sv",
    "rtl/matrix_normaliser.sv",
    "rtl/output_fifo.sv",
    "rtl/output_merge.sv",
    "rtl/port_canceller.sv",
    "rtl/prediction_path.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/result_scaler.sv",
    "rtl/spine_bank.sv",
    "rtl/sram_512x64.sv",
    "rtl/state_store.sv",
    "rtl/straiten_nc.sv",
    "rtl/update_engine.sv",
    "rtl/vector_scale.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "straiten_tb",
    "files": [
      "tb/straiten_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=clear",
      "+test=reset +seed=3",
      "+test=fifo",
      "+test=repeat",
      "+test=disabled",
      "+test=config",
      "+test=limits",
      "+test=correlated",
      "+test=ingress",
      "+test=muted"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": "model/straiten_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/port_canceller/config.mk",
    "sdc": [
      "flow/sdc/port_canceller_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
