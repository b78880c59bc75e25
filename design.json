{
  "top": "urmia_cse",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_reset_bypass.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_sram_pfb.sv",
    "rtl/cse_sram_rf128.sv",
    "rtl/cse_sram_rf64.sv",
    "rtl/cse_async_fifo.sv",
    "rtl/cse_handshake.sv",
    "rtl/cse_regs.sv",
    "rtl/cse_fetch.sv",
    "rtl/cse_rob.sv",
    "rtl/cse_pfb.sv",
    "rtl/cse_lane_queue.sv",
    "rtl/cse_resume_address.sv",
    "rtl/cse_lane.sv",
    "rtl/cse_restart_select.sv",
    "rtl/cse_fault.sv",
    "rtl/cse_progress.sv",
    "rtl/urmia_cse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urmia_cse_tb",
    "files": [
      "tb/bench_if.sv",
      "tb/cse_bench_pkg.sv",
      "tb/port_checks.sv",
      "tb/urmia_cse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lockstep+lane_share",
      "+test=single_queue+sustained",
      "+test=faults",
      "+test=half_beat+freed_reissue+freed_last",
      "+test=resets",
      "+test=reenable",
      "+test=rings+page_ends",
      "+test=errors+doorbell_order",
      "+test=random+sustained_spread+ring_offsets +seed=1",
      "+test=random+sustained+sustained_spread+ring_offsets +seed=2",
      "+test=random+sustained+sustained_spread+ring_offsets +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/urmia_cse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}