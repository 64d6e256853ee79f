{
  "top": "rre",
  "files": [
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_round.sv",
    "rtl/rre_record.sv",
    "rtl/rre_result.sv",
    "rtl/rre_capture.sv",
    "rtl/rre_replay.sv",
    "rtl/rre_canceller.sv",
    "rtl/rre_timing.sv",
    "rtl/rre_equalizer.sv",
    "rtl/rre_detector.sv",
    "rtl/rre_output.sv",
    "rtl/rre_control.sv",
    "rtl/rre_regs.sv",
    "rtl/rre_ring.sv",
    "rtl/rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "rre_tb",
    "files": [
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset_p64",
      "+test=offset_m64",
      "+test=wrap",
      "+test=full_p128",
      "+test=full_m128",
      "+test=resets",
      "+test=ring_resets",
      "+test=race",
      "+test=crosstalk",
      "+test=refusals",
      "+test=norm"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architectural Design for Hardware Implementations of Parallelized Floating-point Rounding Algorithm"
    ]
  }
}
