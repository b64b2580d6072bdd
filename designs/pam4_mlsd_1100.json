{
  "top": "pam4_mlsd",
  "files": [
    "build/grade_1100/src/rtl/mlsd_pkg.sv",
    "build/grade_1100/src/rtl/clock_gate.sv",
    "build/grade_1100/src/rtl/mlsd_ahb_slave.sv",
    "build/grade_1100/src/rtl/mlsd_burst.sv",
    "build/grade_1100/src/rtl/mlsd_cfg_load.sv",
    "build/grade_1100/src/rtl/mlsd_cfg_regs.sv",
    "build/grade_1100/src/rtl/mlsd_control.sv",
    "build/grade_1100/src/rtl/mlsd_cwbuf.sv",
    "build/grade_1100/src/rtl/mlsd_feeder.sv",
    "build/grade_1100/src/rtl/mlsd_feeder_delay.sv",
    "build/grade_1100/src/rtl/mlsd_input.sv",
    "build/grade_1100/src/rtl/mlsd_log.sv",
    "build/grade_1100/src/rtl/mlsd_output.sv",
    "build/grade_1100/src/rtl/mlsd_read_ahb.sv",
    "build/grade_1100/src/rtl/mlsd_read_dsp.sv",
    "build/grade_1100/src/rtl/mlsd_realign.sv",
    "build/grade_1100/src/rtl/mlsd_realign_hist.sv",
    "build/grade_1100/src/rtl/mlsd_threshold.sv",
    "build/grade_1100/src/rtl/mlsd_tile.sv",
    "build/grade_1100/src/rtl/mlsd_tile_acs.sv",
    "build/grade_1100/src/rtl/mlsd_tile_branch.sv",
    "build/grade_1100/src/rtl/mlsd_tile_levels.sv",
    "build/grade_1100/src/rtl/mlsd_tile_soft.sv",
    "build/grade_1100/src/rtl/mlsd_tile_trellis.sv",
    "build/grade_1100/src/rtl/pam4_mlsd.sv",
    "build/grade_1100/src/rtl/reset_sync.sv",
    "build/grade_1100/src/rtl/sram_1p_256x64.sv",
    "build/grade_1100/src/rtl/sram_2p_128x64.sv",
    "build/grade_1100/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.908,
      "target_ns": 0.908
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pam4_mlsd_tb",
    "files": [
      "tb/pam4_mlsd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=lock +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=commit +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=dsp_reset +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=ahb_reset +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=overflow +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=gaps +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=hist +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=log +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=params +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=gray +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12",
      "+test=stress +cases=build/eco/src/tests/cases +window_before_ns=0.07 +window_after_ns=0.12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/mlsd.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "mlsd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config_1100.mk",
    "sdc": [
      "constraints/pam4_mlsd_1100.func.sdc"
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
