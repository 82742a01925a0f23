{
  "top": "tmux_top",
  "files": [
    "rtl/tmux_clock_gate.sv",
    "rtl/tmux_sram.sv",
    "rtl/tmux_bank.sv",
    "rtl/tmux_link_in.sv",
    "rtl/tmux_link_fifo.sv",
    "rtl/tmux_alloc_decide.sv",
    "rtl/tmux_alloc.sv",
    "rtl/tmux_walker.sv",
    "rtl/tmux_lane_feed.sv",
    "rtl/tmux_part_regs.sv",
    "rtl/tmux_part_ctl.sv",
    "rtl/tmux_part.sv",
    "rtl/tmux_sync.sv",
    "rtl/tmux_test_gate.sv",
    "rtl/tmux_reset.sv",
    "rtl/tmux_marker.sv",
    "rtl/tmux_timeline.sv",
    "rtl/tmux_pack.sv",
    "rtl/tmux_apb.sv",
    "rtl/tmux_regbus.sv",
    "rtl/tmux_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7794,
      "target_ns": 0.7794
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmux_tb",
    "files": [
      "model/tmux_model_pkg.sv",
      "tb/tmux_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 22,
    "plusargs": [
      "+test=workload",
      "+test=uneven",
      "+test=edges",
      "+test=full",
      "+test=burst",
      "+test=markers",
      "+test=lockreset",
      "+test=apbreset",
      "+test=resets",
      "+test=regs",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmux_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "tmux_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tmux_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}