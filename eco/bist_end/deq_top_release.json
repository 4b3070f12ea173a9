{
  "top": "deq_top",
  "files": [
    "build/eco/bist_end/release/rtl/common/deq_pkg.sv",
    "build/eco/bist_end/release/rtl/common/deq_sync.sv",
    "build/eco/bist_end/release/rtl/common/deq_clock_gate.sv",
    "build/eco/bist_end/release/rtl/common/deq_sram_256x128.sv",
    "build/eco/bist_end/release/rtl/common/deq_sram_256x64.sv",
    "build/eco/bist_end/release/rtl/node/deq_lane.sv",
    "build/eco/bist_end/release/rtl/node/deq_residual.sv",
    "build/eco/bist_end/release/rtl/node/deq_sequencer.sv",
    "build/eco/bist_end/release/rtl/node/deq_estimate.sv",
    "build/eco/bist_end/release/rtl/node/deq_chain_in.sv",
    "build/eco/bist_end/release/rtl/node/deq_channel_mem.sv",
    "build/eco/bist_end/release/rtl/node/deq_residual_mem.sv",
    "build/eco/bist_end/release/rtl/node/deq_load.sv",
    "build/eco/bist_end/release/rtl/node/deq_regs.sv",
    "build/eco/bist_end/release/rtl/node/deq_mbist.sv",
    "build/eco/bist_end/release/rtl/node/deq_node.sv",
    "build/eco/bist_end/release/rtl/top/deq_reset_sync.sv",
    "build/eco/bist_end/release/rtl/top/deq_reg_bridge.sv",
    "build/eco/bist_end/release/rtl/top/deq_load_dist.sv",
    "build/eco/bist_end/release/rtl/top/deq_ring_entry.sv",
    "build/eco/bist_end/release/rtl/top/deq_spine_stage.sv",
    "build/eco/bist_end/release/rtl/top/deq_ring_exit.sv",
    "build/eco/bist_end/release/rtl/top/deq_residual_power.sv",
    "build/eco/bist_end/release/rtl/top/deq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deq_top_tb",
    "files": [
      "build/eco/bist_end/release/tb/deq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=trickle",
      "+test=reset_clk",
      "+test=reset_ctl",
      "+test=reset_min",
      "+test=regs",
      "+test=bist",
      "+test=reload",
      "+test=bank",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/deq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "deq_node"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/deq_top.sdc"
    ]
  },
  "goal": {
    "figure": "subcarriers_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
