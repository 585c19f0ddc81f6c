{
  "top": "rfdac_channel",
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
    "rtl/rfdac_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfdac_channel_tb",
    "files": [
      "tb/rfdac_channel_tb.v",
      "tb/rfdac_channel_ref.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config",
      "+test=table",
      "+test=bist",
      "+test=bist_stuck +stuck_ram=u_ram_b2 +stuck_bit=5",
      "+test=overload",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfdac_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfdac_channel.tcl",
    "sdc": [
      "constraints/rfdac_channel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
