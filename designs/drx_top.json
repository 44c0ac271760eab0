{
  "top": "drx_top",
  "files": [
    "rtl/common/drx_clock_gate.sv",
    "rtl/common/drx_reset_sync.sv",
    "rtl/common/drx_clock_div.sv",
    "rtl/common/drx_sram_256x64.sv",
    "rtl/tile/drx_tile_pkg.sv",
    "rtl/tile/drx_nco.sv",
    "rtl/tile/drx_cordic.sv",
    "rtl/tile/drx_cic.sv",
    "rtl/tile/drx_farrow.sv",
    "rtl/tile/drx_coef_hold.sv",
    "rtl/tile/drx_word_port.sv",
    "rtl/tile/drx_reset_tree.sv",
    "rtl/tile/drx_lane.sv",
    "rtl/tile/drx_tile.sv",
    "rtl/top/drx_top_pkg.sv",
    "rtl/top/drx_axi_slave.sv",
    "rtl/top/drx_revision.sv",
    "rtl/top/drx_regs.sv",
    "rtl/top/drx_seq_timing.sv",
    "rtl/top/drx_coef_store.sv",
    "rtl/top/drx_broadcast.sv",
    "rtl/top/drx_sample_buffer.sv",
    "rtl/top/drx_out_gather.sv",
    "rtl/top/drx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "arst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drx_tb",
    "files": [
      "tb/drx_bench_pkg.sv",
      "tb/drx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strobe_slots",
      "+test=gate_ratio",
      "+test=rates",
      "+test=fullscale",
      "+test=overflow",
      "+test=axi_cases",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drx_model.py",
  "macros": [
    "fakeram_256x64",
    "drx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/drx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
