{
  "top": "burdekin",
  "files": [
    "build/eco1/design/rtl/burdekin_pkg.sv",
    "build/eco1/design/rtl/clock_gate.sv",
    "build/eco1/design/rtl/sram_1024x64.sv",
    "build/eco1/design/rtl/sample_input.sv",
    "build/eco1/design/rtl/coefficient_store.sv",
    "build/eco1/design/rtl/job_scheduler.sv",
    "build/eco1/design/rtl/window_refill.sv",
    "build/eco1/design/rtl/history_port.sv",
    "build/eco1/design/rtl/register_file.sv",
    "build/eco1/design/rtl/mac_lane.sv",
    "build/eco1/design/rtl/result_writeback.sv",
    "build/eco1/design/rtl/band_accumulator.sv",
    "build/eco1/design/rtl/rms_engine.sv",
    "build/eco1/design/rtl/result_output.sv",
    "build/eco1/design/rtl/burdekin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "burdekin_tb",
    "files": [
      "build/eco1/design/tb/burdekin_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/design/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=single_channel +case_dir=build/eco1/design/tests/cases",
      "+test=fast_input +case_dir=build/eco1/design/tests/cases",
      "+test=hold_reset +case_dir=build/eco1/design/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/burdekin_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/burdekin_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
