{
  "top": "drumlin_rast",
  "files": [
    "rtl/drumlin_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/edge_queue.sv",
    "rtl/slope_divider.sv",
    "rtl/edge_setup.sv",
    "rtl/lane_dispatch.sv",
    "rtl/cell_lane.sv",
    "rtl/bank_xbar.sv",
    "rtl/bank_rmw.sv",
    "rtl/tile_sweep.sv",
    "rtl/row_quantizer.sv",
    "rtl/gray_pack.sv",
    "rtl/config_ring.sv",
    "rtl/mem_bist.sv",
    "rtl/drumlin_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drumlin_tb",
    "files": [
      "tb/drumlin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=directed",
      "+test=config",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/drumlin_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_rate_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Vector Graphic Accelerator for Embedded Systems",
      "Design of Effective Memory Architectures for Mobile 2D/3D Graphics Processor"
    ]
  }
}
