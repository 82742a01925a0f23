{
  "top": "tmux_part",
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
    "rtl/tmux_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7794,
      "target_ns": 0.7794
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tmux_tb",
    "files": [
      "rtl/tmux_sync.sv",
      "rtl/tmux_test_gate.sv",
      "rtl/tmux_reset.sv",
      "rtl/tmux_marker.sv",
      "rtl/tmux_timeline.sv",
      "rtl/tmux_pack.sv",
      "rtl/tmux_apb.sv",
      "rtl/tmux_regbus.sv",
      "rtl/tmux_top.sv",
      "model/tmux_model_pkg.sv",
      "tb/tmux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    ],
    "instance": "dut.u_part5"
  },
  "spec": "doc/spec.rst",
  "model": "model/tmux_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tmux_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}