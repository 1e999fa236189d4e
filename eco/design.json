{
  "top": "drumlin_rast",
  "files": [
    "build/wrap/rtl/drumlin_pkg.sv",
    "build/wrap/rtl/clock_gate.sv",
    "build/wrap/rtl/sync_2ff.sv",
    "build/wrap/rtl/reset_sync.sv",
    "build/wrap/rtl/sram_256x128.sv",
    "build/wrap/rtl/sram_256x64.sv",
    "build/wrap/rtl/edge_queue.sv",
    "build/wrap/rtl/slope_divider.sv",
    "build/wrap/rtl/edge_setup.sv",
    "build/wrap/rtl/lane_dispatch.sv",
    "build/wrap/rtl/cell_lane.sv",
    "build/wrap/rtl/bank_xbar.sv",
    "build/wrap/rtl/bank_rmw.sv",
    "build/wrap/rtl/tile_sweep.sv",
    "build/wrap/rtl/row_quantizer.sv",
    "build/wrap/rtl/gray_pack.sv",
    "build/wrap/rtl/config_ring.sv",
    "build/wrap/rtl/mem_bist.sv",
    "build/wrap/rtl/drumlin_rast.sv"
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
      "build/wrap/tb/drumlin_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wrap/tests/cases"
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
  "model": "build/wrap/model/drumlin_model.py",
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
