{
  "top": "dnr_top",
  "files": [
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_sync.sv",
    "rtl/dnr_reset_sync.sv",
    "rtl/dnr_sram_256x128.sv",
    "rtl/dnr_sram_256x64.sv",
    "rtl/dnr_tile.sv",
    "rtl/dnr_tile_lane.sv",
    "rtl/dnr_tile_params.sv",
    "rtl/dnr_tile_requant.sv",
    "rtl/dnr_apb.sv",
    "rtl/dnr_axis_skid.sv",
    "rtl/dnr_cdc.sv",
    "rtl/dnr_cdc_config.sv",
    "rtl/dnr_cdc_count.sv",
    "rtl/dnr_cdc_pulse.sv",
    "rtl/dnr_cdc_readback.sv",
    "rtl/dnr_collect.sv",
    "rtl/dnr_feed.sv",
    "rtl/dnr_linebuf.sv",
    "rtl/dnr_linebuf_pixel.sv",
    "rtl/dnr_out.sv",
    "rtl/dnr_seq.sv",
    "rtl/dnr_seq_issue.sv",
    "rtl/dnr_seq_phase.sv",
    "rtl/dnr_seq_strip.sv",
    "rtl/dnr_warp.sv",
    "rtl/dnr_warp_blend.sv",
    "rtl/dnr_warp_vectors.sv",
    "rtl/dnr_weights.sv",
    "rtl/dnr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dnr_top_tb",
    "files": [
      "tb/dnr_tb_source.sv",
      "tb/dnr_tb_sink.sv",
      "tb/dnr_tb_apb.sv",
      "tb/dnr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=halfrate",
      "+test=warp",
      "+test=resets",
      "+test=reset_events",
      "+test=apb_reset",
      "+test=held_framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dnr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dnr_top/settings.tcl",
    "sdc": [
      "constraints/dnr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
