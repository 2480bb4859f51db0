{
  "top": "delavan",
  "files": [
    "rtl/delavan_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/row_lane.sv",
    "rtl/column_decoder.sv",
    "rtl/row_solver.sv",
    "rtl/frame_store.sv",
    "rtl/erasure_store.sv",
    "rtl/input_unit.sv",
    "rtl/output_unit.sv",
    "rtl/frame_control.sv",
    "rtl/delavan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_out",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "delavan_tb",
    "files": [
      "tb/delavan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=limits",
      "+test=dr2",
      "+test=config",
      "+test=core_reset",
      "+test=out_reset",
      "+test=backpressure",
      "+test=bist",
      "+test=heavy",
      "+test=erasures",
      "+test=solve"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/delavan_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/delavan/setup.tcl",
    "sdc": [
      "flow/delavan/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
