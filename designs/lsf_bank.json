{
  "top": "lsf_bank",
  "files": [
    "rtl/lsf_pkg.sv",
    "rtl/lsf_bank_pkg.sv",
    "rtl/lsf_bank.sv",
    "rtl/lsf_lookup.sv",
    "rtl/lsf_update.sv",
    "rtl/lsf_recall.sv",
    "rtl/lsf_queues.sv",
    "rtl/lsf_mbist.sv",
    "rtl/lsf_bank_cfg.sv",
    "rtl/lsf_way_ram.sv",
    "rtl/lsf_repl_ram.sv",
    "rtl/lsf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "larawago_sf_tb",
    "files": [
      "rtl/larawago_sf.sv",
      "rtl/lsf_arbiter.sv",
      "rtl/lsf_cfg_decoder.sv",
      "rtl/lsf_clock_mux.sv",
      "rtl/lsf_credit_count.sv",
      "rtl/lsf_credit_return.sv",
      "rtl/lsf_fifo.sv",
      "rtl/lsf_link_in.sv",
      "rtl/lsf_reset.sv",
      "rtl/lsf_router.sv",
      "rtl/lsf_rsp_merge.sv",
      "rtl/lsf_snoop_fanout.sv",
      "rtl/lsf_snoop_track.sv",
      "rtl/lsf_spine.sv",
      "rtl/lsf_srp_route.sv",
      "rtl/lsf_sync.sv",
      "tb/lsf_ref_model.sv",
      "tb/larawago_sf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=random +seed=1",
      "+test=bcast",
      "+test=directed",
      "+test=reset +seed=3",
      "+test=backpressure +seed=4",
      "+test=backpressure +seed=11",
      "+test=config +sram_faults=bist_faults.txt",
      "+test=hot +seed=2",
      "+test=hot +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsf_bank/setup.tcl",
    "sdc": [
      "constraints/lsf_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
