{
  "top": "bernau_ioc",
  "files": [
    "rtl/ioc_clock_gate.v",
    "rtl/ioc_reset_sync.v",
    "rtl/ioc_data_ram.v",
    "rtl/ioc_tag_ram.v",
    "rtl/ioc_plru.v",
    "rtl/ioc_bank.v",
    "rtl/ioc_entry_buffer.v",
    "rtl/ioc_line_register.v",
    "rtl/ioc_tracker.v",
    "rtl/ioc_ace_master.v",
    "rtl/ioc_port.v",
    "rtl/ioc_req_xbar.v",
    "rtl/ioc_rsp_xbar.v",
    "rtl/ioc_csr.v",
    "rtl/bernau_ioc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bernau_ioc_tb",
    "files": [
      "model/bernau_ioc_model_pkg.sv",
      "tb/bernau_ioc_tb_pkg.sv",
      "tb/tb_noc_master.sv",
      "tb/tb_ace_model.sv",
      "tb/bernau_ioc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=snoop",
      "+test=hang",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bernau_ioc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/mode_func.sdc",
      "constraints/environment.sdc",
      "constraints/noc.sdc",
      "constraints/ace.sdc",
      "constraints/csr.sdc",
      "constraints/resets.sdc",
      "constraints/scan_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
