{
  "top": "pam4_mlsd",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mlsd_ahb_slave.sv",
    "rtl/mlsd_burst.sv",
    "rtl/mlsd_cfg_load.sv",
    "rtl/mlsd_cfg_regs.sv",
    "rtl/mlsd_control.sv",
    "rtl/mlsd_cwbuf.sv",
    "rtl/mlsd_feeder.sv",
    "rtl/mlsd_feeder_delay.sv",
    "rtl/mlsd_input.sv",
    "rtl/mlsd_log.sv",
    "rtl/mlsd_output.sv",
    "rtl/mlsd_read_ahb.sv",
    "rtl/mlsd_read_dsp.sv",
    "rtl/mlsd_realign.sv",
    "rtl/mlsd_realign_hist.sv",
    "rtl/mlsd_threshold.sv",
    "rtl/mlsd_tile.sv",
    "rtl/mlsd_tile_acs.sv",
    "rtl/mlsd_tile_branch.sv",
    "rtl/mlsd_tile_levels.sv",
    "rtl/mlsd_tile_soft.sv",
    "rtl/mlsd_tile_trellis.sv",
    "rtl/pam4_mlsd.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "+test=workload +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=lock +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=commit +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=dsp_reset +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=ahb_reset +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=overflow +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=gaps +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=hist +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=log +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=params +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=gray +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11",
      "+test=stress +cases=build/eco/src/tests/cases +window_before_ns=0.13 +window_after_ns=0.11"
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
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/pam4_mlsd.func.sdc"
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
