{
  "top": "ptw_slice",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_rr_arbiter.sv",
    "rtl/ptw_sram_256x128.sv",
    "rtl/ptw_slice_in.sv",
    "rtl/ptw_wc_pipe.sv",
    "rtl/ptw_walker.sv",
    "rtl/ptw_walk_sched.sv",
    "rtl/ptw_slice_sd.sv",
    "rtl/ptw_slice_out.sv",
    "rtl/ptw_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cranefly_ptw_tb",
    "files": [
      "rtl/ptw_sync.sv",
      "rtl/ptw_reset_sync.sv",
      "rtl/ptw_async_fifo.sv",
      "rtl/ptw_top_fifo.sv",
      "rtl/ptw_sram_256x64.sv",
      "rtl/ptw_req_port.sv",
      "rtl/ptw_req_xbar.sv",
      "rtl/ptw_rsp_xbar.sv",
      "rtl/ptw_rsp_port.sv",
      "rtl/ptw_fetch_arb.sv",
      "rtl/ptw_axi_rd.sv",
      "rtl/ptw_ctx_table.sv",
      "rtl/ptw_cfg.sv",
      "rtl/ptw_sd_tracker.sv",
      "rtl/ptw_ack_count.sv",
      "rtl/ptw_top_lane.sv",
      "rtl/cranefly_ptw.sv",
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_ref_model.sv",
      "tb/ptw_axi_subordinate.sv",
      "tb/cranefly_ptw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=walks +seed=2 +then=faults",
      "+test=walks +seed=3 +axi_slow=1 +fabric_ns=3.1 +then=queued_misses",
      "+test=shootdown +seed=4 +then=ack_broadcast",
      "+test=shootdown +seed=5 +fabric_ns=0.9",
      "+test=sd_cases +seed=6 +then=sd_neighbours",
      "+test=acks +seed=7 +then=corner",
      "+test=backpressure +seed=8",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=core_reset_ar +seed=11",
      "+test=storm +seed=12 +then=fill_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ptw_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptw_slice/settings.tcl",
    "sdc": [
      "constraints/ptw_slice.sdc"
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
