{
  "top": "pep_chip",
  "files": [
    "rtl/pep_sync.v",
    "rtl/pep_reset_sync.v",
    "rtl/pep_clock_gate.v",
    "rtl/pep_clock_mux.v",
    "rtl/pep_clock_buffer.v",
    "rtl/pep_mbist.v",
    "rtl/pep_sram_256x32.v",
    "rtl/pep_sram_256x16.v",
    "rtl/pep_clocking.v",
    "rtl/pep_rx.v",
    "rtl/pep_fifo.v",
    "rtl/pep_port.v",
    "rtl/pep_leaf.v",
    "rtl/pep_node_queue.v",
    "rtl/pep_node.v",
    "rtl/pep_link.v",
    "rtl/pep_dispatch.v",
    "rtl/pep_merge.v",
    "rtl/pep_window.v",
    "rtl/pep_histogram.v",
    "rtl/pep_finder.v",
    "rtl/pep_candidates.v",
    "rtl/pep_record.v",
    "rtl/pep_beam_regs.v",
    "rtl/pep_beam.v",
    "rtl/pep_out.v",
    "rtl/pep_spi.v",
    "rtl/pep_reg_hub.v",
    "rtl/pep_core.v",
    "rtl/pep_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "tdc_a_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tdc_b_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pep_chip_tb",
    "files": [
      "tb/pep_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames,early_hits",
      "+test=spi,spi_release,read_sample +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_chip,selftest_power,port_restart +verilator+rand+reset+1",
      "+test=reset_core,core_settings",
      "+test=reset_ports,selftest_traffic",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+4",
      "+test=silent,held",
      "+test=errors,split_sets",
      "+test=lost_markers,stale_hits",
      "+test=rate,selftest",
      "+test=cases +case=normal,peak,plateau,late_start,clamp,silent,marker_drop,marker_extra,idle_gaps,equal_floors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pep_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "pep_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pep_chip/config.mk",
    "sdc": [
      "flow/pep_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mevents",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
