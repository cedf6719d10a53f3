{
  "top": "flores_udp",
  "files": [
    "rtl/common/udp_clock_gate.sv",
    "rtl/common/udp_clock_mux.sv",
    "rtl/common/udp_sync.sv",
    "rtl/common/udp_reset_sync.sv",
    "rtl/common/udp_clamp.sv",
    "rtl/top/udp_rf_bank.sv",
    "rtl/top/udp_issue.sv",
    "rtl/top/udp_regfile.sv",
    "rtl/top/udp_bypass.sv",
    "rtl/top/udp_alu.sv",
    "rtl/top/udp_multiplier.sv",
    "rtl/top/udp_writeback.sv",
    "rtl/top/udp_operand_out.sv",
    "rtl/top/udp_config.sv",
    "rtl/top/udp_credit.sv",
    "rtl/top/udp_fill_input.sv",
    "rtl/top/udp_request_port.sv",
    "rtl/top/udp_arbiter.sv",
    "rtl/top/udp_isolation.sv",
    "rtl/top/udp_tap.sv",
    "rtl/top/udp_mbist.sv",
    "rtl/copy/udp_desc_bank.sv",
    "rtl/copy/udp_desc_table.sv",
    "rtl/copy/udp_start_address.sv",
    "rtl/copy/udp_dispatch.sv",
    "rtl/copy/udp_walker.sv",
    "rtl/copy/udp_copy.sv",
    "rtl/top/flores_udp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flores_udp_tb",
    "files": [
      "macros/udp_macro_fault.sv",
      "tb/udp_tb_pkg.sv",
      "tb/flores_udp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_request",
      "+test=pipe",
      "+test=copy_model",
      "+test=bounds",
      "+test=backpressure",
      "+test=fill_reset,resets",
      "+test=power",
      "+test=trst_stopped,trst_tdo,trst_release,trst_start,mbist",
      "+test=credits",
      "+test=refill",
      "+test=fill_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/udp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "udp_copy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flores_udp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
