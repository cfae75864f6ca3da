{
  "top": "pgtrv_chip",
  "files": [
    "rtl/pgtrv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_result.sv",
    "rtl/fit_seq.sv",
    "rtl/hist_bank.sv",
    "rtl/link_capture.sv",
    "rtl/link_rx.sv",
    "rtl/mbist.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/pgtrv_chip.sv",
    "rtl/pgtrv_core.sv",
    "rtl/phase_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/result_tx.sv",
    "rtl/rf_tracker.sv",
    "rtl/ring_link.sv",
    "rtl/ring_regs.sv",
    "rtl/sram_hist.sv",
    "rtl/sram_ref.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lnk_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pgtrv_tb",
    "files": [
      "tb/pgtrv_model.sv",
      "tb/link_traffic.sv",
      "tb/ring_txn.sv",
      "tb/pgtrv_pins.sv",
      "tb/pgtrv_env.sv",
      "tb/ring_host.sv",
      "tb/ring_node.sv",
      "tb/link_source.sv",
      "tb/pgtrv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=histogram",
      "+test=channels",
      "+test=ring",
      "+test=background",
      "+test=dense",
      "+test=interlock",
      "+test=resets",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/pgtrv_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
