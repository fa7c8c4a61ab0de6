{
  "top": "pep_beam",
  "files": [
    "rtl/pep_sram_256x16.v",
    "rtl/pep_sync.v",
    "rtl/pep_clock_gate.v",
    "rtl/pep_mbist.v",
    "rtl/pep_window.v",
    "rtl/pep_histogram.v",
    "rtl/pep_finder.v",
    "rtl/pep_candidates.v",
    "rtl/pep_record.v",
    "rtl/pep_beam_regs.v",
    "rtl/pep_beam.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pep_beam_tb",
    "files": [
      "tb/pep_beam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=plateau",
      "+test=forward",
      "+test=reset",
      "+test=saturate",
      "+test=spi_wins",
      "+test=markers",
      "+test=selftest",
      "+test=selftest_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pep_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pep_beam/config.mk",
    "sdc": [
      "flow/pep_beam.sdc"
    ]
  },
  "goal": {
    "figure": "bench_recenter_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
