{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_multiplier.sv",
    "rtl/xtc_recip_seed.sv",
    "rtl/xtc_tile_control.sv",
    "rtl/xtc_tile_predict.sv",
    "rtl/xtc_tile_quadratic.sv",
    "rtl/xtc_tile_reciprocal.sv",
    "rtl/xtc_tile_gain.sv",
    "rtl/xtc_tile_downdate.sv",
    "rtl/xtc_tile_update.sv",
    "rtl/xtc_tile.sv",
    "rtl/xtc_fifo.sv",
    "rtl/xtc_sram.sv",
    "rtl/xtc_reset_pipe.sv",
    "rtl/xtc_regs.sv",
    "rtl/xtc_status.sv",
    "rtl/xtc_sample_in.sv",
    "rtl/xtc_row_buffer.sv",
    "rtl/xtc_window.sv",
    "rtl/xtc_pulse_test.sv",
    "rtl/xtc_issue.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_hold.sv",
    "rtl/xtc_skid.sv",
    "rtl/xtc_collect.sv",
    "rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xtc_top_tb",
    "files": [
      "tb/xtc_stream_checker.sv",
      "tb/xtc_axil_checker.sv",
      "tb/xtc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/partial",
      "tests/cases/narrow",
      "tests/cases/wide",
      "tests/cases/mixed",
      "tests/cases/per_k",
      "tests/cases/settings",
      "tests/cases/dark"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=geometry",
      "+test=registers",
      "+test=backpressure",
      "+test=framing",
      "+test=pairing",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=dark"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "fakeram_256x128",
    "xtc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
