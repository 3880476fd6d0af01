{
  "top": "hmt",
  "files": [
    "rtl/hmt_pkg.sv",
    "rtl/hmt_sync.sv",
    "rtl/hmt_reset_sync.sv",
    "rtl/hmt_clock_gate.sv",
    "rtl/hmt_sram_128x64.sv",
    "rtl/hmt_sram_256x64.sv",
    "rtl/hmt_sram_64x256.sv",
    "rtl/hmt_lane.sv",
    "rtl/hmt_ingress.sv",
    "rtl/hmt_xbar.sv",
    "rtl/hmt_ftable.sv",
    "rtl/hmt_egress.sv",
    "rtl/hmt_holdbuf.sv",
    "rtl/hmt_move_slot.sv",
    "rtl/hmt_sequencer.sv",
    "rtl/hmt_drain_reserve.sv",
    "rtl/hmt_xfer.sv",
    "rtl/hmt_profiler.sv",
    "rtl/hmt_regs.sv",
    "rtl/hmt_apb.sv",
    "rtl/hmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmt_tb",
    "files": [
      "model/hmt_ref.sv",
      "tb/hmt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=registers",
      "+test=profiler",
      "+test=move",
      "+test=hotpage",
      "+test=freeze_order",
      "+test=holdfull",
      "+test=drain",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hmt_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
