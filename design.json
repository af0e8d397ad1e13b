{
  "top": "gsbf_core",
  "files": [
    "rtl/gsbf_pkg.sv",
    "rtl/gsbf_ahb_slave.sv",
    "rtl/gsbf_beam_unit.sv",
    "rtl/gsbf_clock_gate.sv",
    "rtl/gsbf_combine.sv",
    "rtl/gsbf_core.sv",
    "rtl/gsbf_history.sv",
    "rtl/gsbf_out_buffer.sv",
    "rtl/gsbf_pointing.sv",
    "rtl/gsbf_regs.sv",
    "rtl/gsbf_reset_sync.sv",
    "rtl/gsbf_sample_in.sv",
    "rtl/gsbf_sram_256x64.sv",
    "rtl/gsbf_sync.sv",
    "rtl/gsbf_tile.sv",
    "rtl/gsbf_weight_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsbf_tb",
    "files": [
      "tb/gsbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=stream",
      "+test=pointing",
      "+test=enable",
      "+test=framing",
      "+test=crossing",
      "+test=resets",
      "+test=registers",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=crossing +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "gsbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gsbf_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beams_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
