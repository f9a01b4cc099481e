{
  "top": "mancos_tse",
  "files": [
    "rtl/tse_clock_mux.v",
    "rtl/tse_clock_gate.v",
    "rtl/tse_sync.v",
    "rtl/tse_sync_clear.v",
    "rtl/tse_reset_sync.v",
    "rtl/tse_clkrst.v",
    "rtl/tse_fill_port.v",
    "rtl/tse_apb_regs.v",
    "rtl/tse_cfg_bus.v",
    "rtl/tse_merge.v",
    "rtl/tse_seq.v",
    "rtl/tse_result_fifo.v",
    "rtl/tse_sram_512x64.v",
    "rtl/tse_sram_bank.v",
    "rtl/tse_fill_writer.v",
    "rtl/tse_reader.v",
    "rtl/tse_decoder.v",
    "rtl/tse_predicate.v",
    "rtl/tse_match_fifo.v",
    "rtl/tse_lane.v",
    "rtl/mancos_tse.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_srch",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "tse_tb",
    "files": [
      "tb/tse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_search +seed=1",
      "+test=reset_apb +seed=2",
      "+test=backpressure +seed=3",
      "+test=straddle +seed=4",
      "+test=drift +seed=5",
      "+test=ties +seed=6",
      "+test=phase +seed=7",
      "+test=config +seed=8",
      "+test=scan +seed=9",
      "+test=rules +seed=10",
      "+test=apb_burst +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "tse_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/mancos_tse.tcl",
    "sdc": [
      "constraints/mancos_tse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
