{
  "top": "gsbf_tile",
  "files": [
    "rtl/gsbf_pkg.sv",
    "rtl/gsbf_clock_gate.sv",
    "rtl/gsbf_history.sv",
    "rtl/gsbf_beam_unit.sv",
    "rtl/gsbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gsbf_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/gsbf_ahb_slave.sv",
      "rtl/gsbf_combine.sv",
      "rtl/gsbf_core.sv",
      "rtl/gsbf_out_buffer.sv",
      "rtl/gsbf_pointing.sv",
      "rtl/gsbf_regs.sv",
      "rtl/gsbf_reset_sync.sv",
      "rtl/gsbf_sample_in.sv",
      "rtl/gsbf_sram_256x64.sv",
      "rtl/gsbf_sync.sv",
      "rtl/gsbf_weight_mem.sv",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gsbf_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
