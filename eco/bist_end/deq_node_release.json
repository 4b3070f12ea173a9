{
  "top": "deq_node",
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
    "build/eco/bist_end/release/rtl/node/deq_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "deq_top_tb",
    "files": [
      "build/eco/bist_end/release/rtl/top/deq_reset_sync.sv",
      "build/eco/bist_end/release/rtl/top/deq_reg_bridge.sv",
      "build/eco/bist_end/release/rtl/top/deq_load_dist.sv",
      "build/eco/bist_end/release/rtl/top/deq_ring_entry.sv",
      "build/eco/bist_end/release/rtl/top/deq_spine_stage.sv",
      "build/eco/bist_end/release/rtl/top/deq_ring_exit.sv",
      "build/eco/bist_end/release/rtl/top/deq_residual_power.sv",
      "build/eco/bist_end/release/rtl/top/deq_top.sv",
      "build/eco/bist_end/release/tb/deq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_node0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/node/config.mk",
    "sdc": [
      "constraints/deq_node.sdc"
    ]
  },
  "goal": {
    "figure": "node_aspect",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
