{
  "top": "cce_top",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_save_ingress.sv",
    "rtl/cce_compress_lane.sv",
    "rtl/cce_offset_accumulator.sv",
    "rtl/cce_packer.sv",
    "rtl/cce_sram_256x128.sv",
    "rtl/cce_buffer.sv",
    "rtl/cce_fabric_write.sv",
    "rtl/cce_fabric_read.sv",
    "rtl/cce_unpacker.sv",
    "rtl/cce_decompress_lane.sv",
    "rtl/cce_restore_egress.sv",
    "rtl/cce_index_port.sv",
    "rtl/cce_partition_regs.sv",
    "rtl/cce_partition.sv",
    "rtl/cce_sram_256x64.sv",
    "rtl/cce_index.sv",
    "rtl/cce_axil_slave.sv",
    "rtl/cce_config_bridge.sv",
    "rtl/cce_top_regs.sv",
    "rtl/cce_fabric_pipe.sv",
    "rtl/cce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "axi_clk",
      "period_ns": 1.3334,
      "target_ns": 1.3334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cce_tb",
    "files": [
      "tb/cce_ref_pkg.sv",
      "tb/cce_tb_pkg.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=credits",
      "+test=roundtrip",
      "+test=lengths",
      "+test=registers",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "cce_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cce_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
