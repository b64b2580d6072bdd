{
  "top": "mlsd_tile",
  "files": [
    "build/grade_1100/src/rtl/mlsd_pkg.sv",
    "build/grade_1100/src/rtl/clock_gate.sv",
    "build/grade_1100/src/rtl/mlsd_tile_acs.sv",
    "build/grade_1100/src/rtl/mlsd_tile_branch.sv",
    "build/grade_1100/src/rtl/mlsd_tile_levels.sv",
    "build/grade_1100/src/rtl/mlsd_tile_soft.sv",
    "build/grade_1100/src/rtl/mlsd_tile_trellis.sv",
    "build/grade_1100/src/rtl/mlsd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.908,
      "target_ns": 0.908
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
    "config": "flow/tile/config_1100.mk",
    "sdc": [
      "constraints/mlsd_tile_1100.func.sdc"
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
