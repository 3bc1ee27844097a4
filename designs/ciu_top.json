{
  "top": "ciu_top",
  "files": [
    "rtl/lib/ciu_pkg.sv",
    "rtl/lib/ciu_sync.sv",
    "rtl/lib/ciu_reset_sync.sv",
    "rtl/lib/ciu_clock_gate.sv",
    "rtl/lib/ciu_sram_cbuf.sv",
    "rtl/lib/ciu_sram_link.sv",
    "rtl/lib/ciu_sram_stream.sv",
    "rtl/slice/ciu_ring_node.sv",
    "rtl/slice/ciu_issue_queue.sv",
    "rtl/slice/ciu_cbuf.sv",
    "rtl/slice/ciu_ready_tracker.sv",
    "rtl/slice/ciu_dwrr.sv",
    "rtl/slice/ciu_egress.sv",
    "rtl/slice/ciu_release_queue.sv",
    "rtl/slice/ciu_slice.sv",
    "rtl/top/ciu_cpl_ingress.sv",
    "rtl/top/ciu_iss_ingress.sv",
    "rtl/top/ciu_rel_merge.sv",
    "rtl/top/ciu_counters.sv",
    "rtl/top/ciu_ring_master.sv",
    "rtl/top/ciu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ciu_tb",
    "files": [
      "tb/ciu_tb_pkg.sv",
      "tb/ciu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=stream_turns",
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=ordering",
      "+test=fairness",
      "+test=bursts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ciu_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "ciu_slice"
  ],
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "flow/ciu_top.sdc"
    ]
  }
}
