{
  "top": "attn_tile",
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
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sosnar_attn_tb",
    "files": [
      "rtl/norm_convert.sv",
      "rtl/norm_merge.sv",
      "rtl/norm_reciprocal.sv",
      "rtl/norm_bf16_lane.sv",
      "rtl/norm_output.sv",
      "rtl/attn_norm.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/top_ahb_slave.sv",
      "rtl/top_core_regs.sv",
      "rtl/top_rx_skid.sv",
      "rtl/top_sequencer.sv",
      "rtl/top_bc_station.sv",
      "rtl/top_partial_station.sv",
      "rtl/top_tx_station.sv",
      "rtl/sosnar_attn.sv",
      "tb/attn_ref_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/stream_check.sv",
      "tb/ahb_check.sv",
      "tb/sosnar_attn_tb.sv"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/attn_tile/func.sdc"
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
