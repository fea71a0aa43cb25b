{
  "top": "szeged_rect",
  "files": [
    "rtl/rect_reset_sync.sv",
    "rtl/rect_clock_gate.sv",
    "rtl/rect_input.sv",
    "rtl/rect_config.sv",
    "rtl/rect_line_control.sv",
    "rtl/rect_mesh_ram.sv",
    "rtl/rect_mesh_fetch.sv",
    "rtl/rect_coord.sv",
    "rtl/rect_band_ram.sv",
    "rtl/rect_write_pack.sv",
    "rtl/rect_tap_cache.sv",
    "rtl/rect_tap_fetch.sv",
    "rtl/rect_bilinear.sv",
    "rtl/rect_output.sv",
    "rtl/szeged_rect.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.76,
      "target_ns": 11.76
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "szeged_rect_tb",
    "files": [
      "tb/szeged_rect_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=band23",
      "+test=bands",
      "+test=envelope",
      "+test=lanes",
      "+test=outside",
      "+test=stress",
      "+test=border",
      "+test=sizes",
      "+test=errors",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rect_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/szeged_rect.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}