{
  "top": "rfdac_top",
  "files": [
    "rtl/rfdac_clock_gate.v",
    "rtl/rfdac_reset_sync.v",
    "rtl/rfdac_sram_256x32.v",
    "rtl/rfdac_csa.v",
    "rtl/rfdac_booth_mult.v",
    "rtl/rfdac_cfir_sum.v",
    "rtl/rfdac_cfir.v",
    "rtl/rfdac_ch_input.v",
    "rtl/rfdac_interp3.v",
    "rtl/rfdac_dsm5.v",
    "rtl/rfdac_dwa.v",
    "rtl/rfdac_bist_collar.v",
    "rtl/rfdac_cal_lut.v",
    "rtl/rfdac_ch_regs.v",
    "rtl/rfdac_ch_output.v",
    "rtl/rfdac_channel.v",
    "rtl/rfdac_sync.v",
    "rtl/rfdac_sample_in.v",
    "rtl/rfdac_channel_map.v",
    "rtl/rfdac_latch.v",
    "rtl/rfdac_align_delay.v",
    "rtl/rfdac_apb_regs.v",
    "rtl/rfdac_cfg_bridge.v",
    "rtl/rfdac_cfg_master.v",
    "rtl/rfdac_top_regs.v",
    "rtl/rfdac_tap.v",
    "rtl/rfdac_bist_stage.v",
    "rtl/rfdac_mbist_ctrl.v",
    "rtl/rfdac_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfdac_top_tb",
    "files": [
      "tb/rfdac_top_model.v",
      "tb/rfdac_top_apb_master.v",
      "tb/rfdac_top_tap_driver.v",
      "tb/rfdac_top_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=bridge",
      "+test=mapdelay",
      "+test=mbist",
      "+test=mbist_fault +stuck_ram=u_ch5.u_lut.u_ram_a1 +stuck_bit=3",
      "+test=tap",
      "+test=mbist_fault +stuck_ram=u_lut.u_ram +stuck_bit=30"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfdac_model.py",
  "macros": [
    "rfdac_channel",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/rfdac_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
