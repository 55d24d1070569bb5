{
  "top": "cranefly_ptw",
  "files": [
    "build/eco1/src/rtl/ptw_pkg.sv",
    "build/eco1/src/rtl/ptw_clock_gate.sv",
    "build/eco1/src/rtl/ptw_rr_arbiter.sv",
    "build/eco1/src/rtl/ptw_sram_256x128.sv",
    "build/eco1/src/rtl/ptw_slice_in.sv",
    "build/eco1/src/rtl/ptw_wc_pipe.sv",
    "build/eco1/src/rtl/ptw_walker.sv",
    "build/eco1/src/rtl/ptw_walk_sched.sv",
    "build/eco1/src/rtl/ptw_slice_sd.sv",
    "build/eco1/src/rtl/ptw_slice_out.sv",
    "build/eco1/src/rtl/ptw_slice.sv",
    "build/eco1/src/rtl/ptw_sync.sv",
    "build/eco1/src/rtl/ptw_reset_sync.sv",
    "build/eco1/src/rtl/ptw_async_fifo.sv",
    "build/eco1/src/rtl/ptw_top_fifo.sv",
    "build/eco1/src/rtl/ptw_sram_256x64.sv",
    "build/eco1/src/rtl/ptw_req_port.sv",
    "build/eco1/src/rtl/ptw_req_xbar.sv",
    "build/eco1/src/rtl/ptw_rsp_xbar.sv",
    "build/eco1/src/rtl/ptw_rsp_port.sv",
    "build/eco1/src/rtl/ptw_fetch_arb.sv",
    "build/eco1/src/rtl/ptw_axi_rd.sv",
    "build/eco1/src/rtl/ptw_ctx_table.sv",
    "build/eco1/src/rtl/ptw_cfg.sv",
    "build/eco1/src/rtl/ptw_sd_tracker.sv",
    "build/eco1/src/rtl/ptw_ack_count.sv",
    "build/eco1/src/rtl/ptw_top_lane.sv",
    "build/eco1/src/rtl/cranefly_ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cranefly_ptw_tb",
    "files": [
      "build/eco1/src/tb/ptw_tb_pkg.sv",
      "build/eco1/src/tb/ptw_ref_model.sv",
      "build/eco1/src/tb/ptw_axi_subordinate.sv",
      "build/eco1/src/tb/cranefly_ptw_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=walks +seed=2 +then=faults",
      "+test=walks +seed=3 +axi_slow=1 +fabric_ns=3.1 +then=queued_misses",
      "+test=shootdown +seed=4 +then=ack_broadcast",
      "+test=shootdown +seed=5 +fabric_ns=0.9",
      "+test=sd_cases +seed=6 +then=sd_neighbours",
      "+test=acks +seed=7 +then=corner",
      "+test=backpressure +seed=8 +then=ack_pending",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=core_reset_ar +seed=11 +then=ack_pending",
      "+test=storm +seed=12 +then=fill_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/ptw_ref_model.sv",
  "macros": [
    "ptw_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cranefly_ptw/settings.tcl",
    "sdc": [
      "constraints/cranefly_ptw.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
