{
  "top": "sosnar_attn",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/tile_dot.sv",
    "rtl/tile_max.sv",
    "rtl/tile_query.sv",
    "rtl/tile_score.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_accum.sv",
    "rtl/tile_value.sv",
    "rtl/attn_tile.sv",
    "rtl/norm_convert.sv",
    "rtl/norm_merge.sv",
    "rtl/norm_reciprocal.sv",
    "rtl/norm_bf16_lane.sv",
    "rtl/norm_output.sv",
    "rtl/attn_norm.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "build/eco/src/rtl/top_ahb_slave.sv",
    "build/eco/src/rtl/top_core_regs.sv",
    "rtl/top_rx_skid.sv",
    "build/eco/src/rtl/top_sequencer.sv",
    "rtl/top_bc_station.sv",
    "rtl/top_partial_station.sv",
    "rtl/top_tx_station.sv",
    "build/eco/src/rtl/sosnar_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sosnar_attn_tb",
    "files": [
      "build/eco/src/tb/attn_ref_pkg.sv",
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/stream_check.sv",
      "build/eco/src/tb/ahb_check.sv",
      "build/eco/src/tb/sosnar_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=errors",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_lengths",
      "+test=review_cases",
      "+test=special_values",
      "+test=sum_range"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "attn_tile",
    "attn_norm"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sosnar_attn/func.sdc"
    ]
  },
  "goal": {
    "figure": "row_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
