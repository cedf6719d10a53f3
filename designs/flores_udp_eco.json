{
  "top": "flores_udp",
  "files": [
    "build/eco/rtl/common/udp_clock_gate.sv",
    "build/eco/rtl/common/udp_clock_mux.sv",
    "build/eco/rtl/common/udp_sync.sv",
    "build/eco/rtl/common/udp_clamp.sv",
    "build/eco/rtl/top/udp_rf_bank.sv",
    "build/eco/rtl/top/udp_issue.sv",
    "build/eco/rtl/top/udp_regfile.sv",
    "build/eco/rtl/top/udp_bypass.sv",
    "build/eco/rtl/top/udp_alu.sv",
    "build/eco/rtl/top/udp_multiplier.sv",
    "build/eco/rtl/top/udp_writeback.sv",
    "build/eco/rtl/top/udp_operand_out.sv",
    "build/eco/rtl/top/udp_config.sv",
    "build/eco/rtl/top/udp_credit.sv",
    "build/eco/rtl/top/udp_fill_input.sv",
    "build/eco/rtl/top/udp_request_port.sv",
    "build/eco/rtl/top/udp_arbiter.sv",
    "build/eco/rtl/top/udp_isolation.sv",
    "build/eco/rtl/top/udp_tap.sv",
    "build/eco/rtl/top/udp_mbist.sv",
    "build/eco/rtl/copy/udp_desc_bank.sv",
    "build/eco/rtl/copy/udp_desc_table.sv",
    "build/eco/rtl/copy/udp_start_address.sv",
    "build/eco/rtl/copy/udp_dispatch.sv",
    "build/eco/rtl/copy/udp_walker.sv",
    "build/eco/rtl/copy/udp_copy.sv",
    "build/eco/rtl/top/flores_udp.sv"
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
      "build/eco/macros/udp_macro_fault.sv",
      "build/eco/tb/udp_tb_pkg.sv",
      "build/eco/tb/flores_udp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_request",
      "+test=pipe +vectors=build/eco/tb/vectors",
      "+test=copy_model +vectors=build/eco/tb/vectors",
      "+test=bounds",
      "+test=backpressure",
      "+test=resets",
      "+test=power",
      "+test=mbist",
      "+test=credits",
      "+test=refill",
      "+test=fill_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/udp_model.py",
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
