{
  "top": "needlefish",
  "files": [
    "rtl/needlefish_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/reset_tree.sv",
    "rtl/event_port.sv",
    "rtl/region_tracker.sv",
    "rtl/update_pipes.sv",
    "rtl/pattern_bank.sv",
    "rtl/bank_crossbar.sv",
    "rtl/lookahead_walker.sv",
    "rtl/page_filter.sv",
    "rtl/request_queue.sv",
    "rtl/config_regs.sv",
    "rtl/needlefish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "needlefish_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/needlefish_model.sv",
      "tb/needlefish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=reset",
      "+test=ordering",
      "+test=conflict",
      "+test=stall",
      "+test=single_stream",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/needlefish_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/needlefish.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
