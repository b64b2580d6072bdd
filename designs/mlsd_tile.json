{
  "top": "mlsd_tile",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mlsd_tile_acs.sv",
    "rtl/mlsd_tile_branch.sv",
    "rtl/mlsd_tile_levels.sv",
    "rtl/mlsd_tile_soft.sv",
    "rtl/mlsd_tile_trellis.sv",
    "rtl/mlsd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlsd_tile_tb",
    "files": [
      "tb/mlsd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 5,
    "plusargs": [
      "+cases=tests/cases/tile/windows.txt"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlsd.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mlsd_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
