{
  "top": "biebrza_dms",
  "files": [
    "rtl/dms_clock_gate.sv",
    "rtl/dms_sram_256x128.sv",
    "rtl/dms_sram_256x256.sv",
    "rtl/dms_sram_256x64.sv",
    "rtl/dms_window.sv",
    "rtl/dms_line_store.sv",
    "rtl/dms_estimator.sv",
    "rtl/dms_cube_root.sv",
    "rtl/dms_conversion.sv",
    "rtl/dms_square_sum.sv",
    "rtl/dms_candidate_store.sv",
    "rtl/dms_scorer.sv",
    "rtl/dms_direction_pick.sv",
    "rtl/dms_selector.sv",
    "rtl/dms_median9.sv",
    "rtl/dms_cleanup.sv",
    "rtl/dms_raw_slice.sv",
    "rtl/dms_input.sv",
    "rtl/dms_output.sv",
    "rtl/dms_pixel_control.sv",
    "rtl/dms_stat_pipe.sv",
    "rtl/biebrza_dms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "biebrza_dms_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/biebrza_dms_tb_stat.sv",
      "tb/biebrza_dms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stripe32",
      "+test=frame_idle",
      "+test=config",
      "+test=framing",
      "+test=pixel_reset",
      "+test=fabric_reset",
      "+test=line_gaps",
      "+test=defaults",
      "+test=raw_slice"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 528
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive Homogeneity-Directed Demosaicing Algorithm (Hirakawa and Parks)"
    ]
  }
}
