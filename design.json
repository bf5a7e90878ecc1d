{
  "top": "tile_prefetch",
  "files": [
    "rtl/tile_prefetch_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_2clk.sv",
    "rtl/reset_bridge.sv",
    "rtl/ar_crossing.sv",
    "rtl/return_crossing.sv",
    "rtl/axi_read_master.sv",
    "rtl/cmd_decode.sv",
    "rtl/tile_sequencer.sv",
    "rtl/header_parser.sv",
    "rtl/line_address.sv",
    "rtl/cache_lookup.sv",
    "rtl/miss_tracker.sv",
    "rtl/line_state.sv",
    "rtl/fill_unit.sv",
    "rtl/loader_port.sv",
    "rtl/tile_prefetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tile_prefetch_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/axi_fabric_model.sv",
      "tb/loader_model.sv",
      "tb/tile_prefetch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit_burst",
      "+test=gpu_reset",
      "+test=fabric_reset",
      "+test=errors",
      "+test=set_conflict",
      "+test=overwrite",
      "+test=port_rule",
      "+test=config",
      "+test=stall_replay",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
