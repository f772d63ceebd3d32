{
  "top": "tobol_rdoq",
  "files": [
    "rtl/pkg/rdoq_tables_pkg.sv",
    "rtl/common/rdoq_clock_gate.sv",
    "rtl/common/rdoq_reset_sync.sv",
    "rtl/common/rdoq_skid.sv",
    "rtl/common/rdoq_sync2.sv",
    "rtl/engine/rdoq_engine_pkg.sv",
    "rtl/engine/rdoq_cg_buffer.sv",
    "rtl/engine/rdoq_cg_flags.sv",
    "rtl/engine/rdoq_cost_store.sv",
    "rtl/engine/rdoq_ctx_export.sv",
    "rtl/engine/rdoq_ctx_import.sv",
    "rtl/engine/rdoq_ctx_unit.sv",
    "rtl/engine/rdoq_decision.sv",
    "rtl/engine/rdoq_dispatch.sv",
    "rtl/engine/rdoq_engine.sv",
    "rtl/engine/rdoq_fetch.sv",
    "rtl/engine/rdoq_fifo.sv",
    "rtl/engine/rdoq_lane.sv",
    "rtl/engine/rdoq_lane_counters.sv",
    "rtl/engine/rdoq_lane_csa.sv",
    "rtl/engine/rdoq_lane_loop.sv",
    "rtl/engine/rdoq_lane_multiplier.sv",
    "rtl/engine/rdoq_lane_rice_bits.sv",
    "rtl/engine/rdoq_lane_sign.sv",
    "rtl/engine/rdoq_lane_sum.sv",
    "rtl/engine/rdoq_level_store.sv",
    "rtl/engine/rdoq_output.sv",
    "rtl/engine/rdoq_prequant.sv",
    "rtl/engine/rdoq_result_writer.sv",
    "rtl/engine/rdoq_sequencer.sv",
    "rtl/engine/rdoq_tu_queue.sv",
    "rtl/top/rdoq_apb_regs.sv",
    "rtl/top/rdoq_bank.sv",
    "rtl/top/rdoq_bank_arbiter.sv",
    "rtl/top/rdoq_config_sync.sv",
    "rtl/top/rdoq_handoff_link.sv",
    "rtl/top/rdoq_level_assembly.sv",
    "rtl/top/rdoq_level_merge.sv",
    "rtl/top/rdoq_read_crossbar.sv",
    "rtl/top/rdoq_recon_stage.sv",
    "rtl/top/rdoq_round_robin.sv",
    "rtl/top/rdoq_status_counters.sv",
    "rtl/top/rdoq_write_path.sv",
    "rtl/top/tobol_rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tobol_rdoq_tb",
    "files": [
      "model/rdoq_model_pkg.sv",
      "tb/rdoq_lost_cycles.sv",
      "tb/rdoq_random.sv",
      "tb/rdoq_stimulus.sv",
      "tb/rdoq_scoreboard.sv",
      "tb/tobol_rdoq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes,backpressure",
      "+test=zero_tus,long_levels",
      "+test=handoff",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_scale",
      "+test=empty_ctu,slice_qp",
      "+test=order_break,rice_suffix",
      "+test=ring_full,queue_overrun",
      "+test=reset_mid_tu",
      "+test=mixed_rows"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdoq_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "rdoq_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tobol_rdoq/config.mk",
    "sdc": [
      "flow/constraints/tobol_rdoq_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
