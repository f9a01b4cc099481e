{
  "top": "mancos_tse",
  "files": [
    "build/mancos_tse_irq/src/rtl/tse_clock_mux.v",
    "build/mancos_tse_irq/src/rtl/tse_clock_gate.v",
    "build/mancos_tse_irq/src/rtl/tse_sync.v",
    "build/mancos_tse_irq/src/rtl/tse_reset_sync.v",
    "build/mancos_tse_irq/src/rtl/tse_clkrst.v",
    "build/mancos_tse_irq/src/rtl/tse_fill_port.v",
    "build/mancos_tse_irq/src/rtl/tse_apb_regs.v",
    "build/mancos_tse_irq/src/rtl/tse_cfg_bus.v",
    "build/mancos_tse_irq/src/rtl/tse_merge.v",
    "build/mancos_tse_irq/src/rtl/tse_seq.v",
    "build/mancos_tse_irq/src/rtl/tse_result_fifo.v",
    "build/mancos_tse_irq/src/rtl/tse_sram_512x64.v",
    "build/mancos_tse_irq/src/rtl/tse_sram_bank.v",
    "build/mancos_tse_irq/src/rtl/tse_fill_writer.v",
    "build/mancos_tse_irq/src/rtl/tse_reader.v",
    "build/mancos_tse_irq/src/rtl/tse_decoder.v",
    "build/mancos_tse_irq/src/rtl/tse_predicate.v",
    "build/mancos_tse_irq/src/rtl/tse_match_fifo.v",
    "build/mancos_tse_irq/src/rtl/tse_lane.v",
    "build/mancos_tse_irq/src/rtl/mancos_tse.v"
  ],
  "inc": [
    "build/mancos_tse_irq/src/rtl"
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
      "build/mancos_tse_irq/src/tb/tse_tb.sv"
    ],
    "inc": [
      "build/mancos_tse_irq/src/tb"
    ],
    "data": [
      "tests/cases",
      "build/mancos_tse_irq/src/tests/cases"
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
  "model": "build/mancos_tse_irq/src/model/engine.py",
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
