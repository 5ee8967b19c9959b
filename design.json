{
  "top": "nlf",
  "files": [
    "rtl/nlf_pkg.sv",
    "rtl/nlf.sv",
    "rtl/nlf_clock_gate.sv",
    "rtl/nlf_core.sv",
    "rtl/nlf_csr_port.sv",
    "rtl/nlf_loader.sv",
    "rtl/nlf_loader_framer.sv",
    "rtl/nlf_loader_left_store.sv",
    "rtl/nlf_loader_row_store.sv",
    "rtl/nlf_loader_tags.sv",
    "rtl/nlf_mac.sv",
    "rtl/nlf_mac_lane.sv",
    "rtl/nlf_packer.sv",
    "rtl/nlf_regs.sv",
    "rtl/nlf_requant_lane.sv",
    "rtl/nlf_reset_sync.sv",
    "rtl/nlf_ring_window.sv",
    "rtl/nlf_sequencer.sv",
    "rtl/nlf_sram_256x128.sv",
    "rtl/nlf_sram_256x64.sv",
    "rtl/nlf_sync.sv",
    "rtl/nlf_tile_buffer.sv",
    "rtl/nlf_tile_window.sv",
    "rtl/nlf_weight_store.sv",
    "rtl/nlf_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlf_tb",
    "files": [
      "tb/nlf_tb_pkg.sv",
      "tb/nlf_tb_csr_master.sv",
      "tb/nlf_tb_source.sv",
      "tb/nlf_tb_sink.sv",
      "tb/nlf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=resets",
      "+test=handshake",
      "+test=edges",
      "+test=framing",
      "+test=arith"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nlf_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
