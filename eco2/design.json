{
  "top": "rre",
  "files": [
    "build/eco2/src/rtl/rre_clock_gate.sv",
    "build/eco2/src/rtl/rre_sync.sv",
    "build/eco2/src/rtl/rre_reset_sync.sv",
    "build/eco2/src/rtl/rre_round.sv",
    "build/eco2/src/rtl/rre_record.sv",
    "build/eco2/src/rtl/rre_result.sv",
    "build/eco2/src/rtl/rre_capture.sv",
    "build/eco2/src/rtl/rre_replay.sv",
    "build/eco2/src/rtl/rre_canceller.sv",
    "build/eco2/src/rtl/rre_timing.sv",
    "build/eco2/src/rtl/rre_equalizer.sv",
    "build/eco2/src/rtl/rre_detector.sv",
    "build/eco2/src/rtl/rre_output.sv",
    "build/eco2/src/rtl/rre_control.sv",
    "build/eco2/src/rtl/rre_regs.sv",
    "build/eco2/src/rtl/rre_ring.sv",
    "build/eco2/src/rtl/rre.sv"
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
      "build/eco2/src/tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/eco2/src/tests/cases",
      "+test=offset_p64 +case_dir=build/eco2/src/tests/cases",
      "+test=offset_m64 +case_dir=build/eco2/src/tests/cases",
      "+test=wrap +case_dir=build/eco2/src/tests/cases",
      "+test=full_p128 +case_dir=build/eco2/src/tests/cases",
      "+test=full_m128 +case_dir=build/eco2/src/tests/cases",
      "+test=resets +case_dir=build/eco2/src/tests/cases",
      "+test=ring_resets +case_dir=build/eco2/src/tests/cases",
      "+test=race +case_dir=build/eco2/src/tests/cases",
      "+test=crosstalk +case_dir=build/eco2/src/tests/cases",
      "+test=refusals +then=erased +case_dir=build/eco2/src/tests/cases",
      "+test=norm +case_dir=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/rre_model.py",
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
