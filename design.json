{
  "top": "fmi",
  "files": [
    "rtl/fmi_clock_gate.sv",
    "rtl/fmi_decoder.sv",
    "rtl/fmi_fifo.sv",
    "rtl/fmi_first_set.sv",
    "rtl/fmi_host_if.sv",
    "rtl/fmi_link.sv",
    "rtl/fmi_packer.sv",
    "rtl/fmi_read_tags.sv",
    "rtl/fmi_reg_port.sv",
    "rtl/fmi_reset_sync.sv",
    "rtl/fmi_reverse_decoder.sv",
    "rtl/fmi_snoop.sv",
    "rtl/fmi_sram_32x46.sv",
    "rtl/fmi_sram_64x256.sv",
    "rtl/fmi_sram_64x28.sv",
    "rtl/fmi_sync.sv",
    "rtl/fmi_unpacker.sv",
    "rtl/fmi_window_table.sv",
    "rtl/fmi_write_tags.sv",
    "rtl/fmi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "fmi_tb",
    "files": [
      "tb/fmi_tb_pkg.sv",
      "tb/fmi_tb_host.sv",
      "tb/fmi_tb_pool.sv",
      "tb/fmi_tb_reg_master.sv",
      "tb/fmi_tb_scoreboard.sv",
      "tb/fmi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bi_burst",
      "+test=order",
      "+test=tags",
      "+test=errors",
      "+test=registers",
      "+test=writeback",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=write_fairness",
      "+test=bi_rsp_fairness"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmi_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/fmi_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
