{
  "top": "vrf_lane",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_sched_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_sched_pick.sv",
    "rtl/vrf_sched_queue.sv",
    "rtl/vrf_sched_age.sv",
    "rtl/vrf_sched_grant.sv",
    "rtl/vrf_sched_load_release.sv",
    "rtl/vrf_sched_depend.sv",
    "rtl/vrf_scheduler.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_read_xbar.sv",
    "rtl/vrf_write_xbar.sv",
    "rtl/vrf_skew_buffer.sv",
    "rtl/vrf_bypass.sv",
    "rtl/vrf_write_port.sv",
    "rtl/vrf_ring_node.sv",
    "rtl/vrf_csr.sv",
    "rtl/vrf_lane.sv"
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrf_lane_tb",
    "files": [
      "model/vrf_lane_model.sv",
      "tb/vrf_lane_if.sv",
      "tb/vrf_lane_bench.sv",
      "tb/vrf_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=conflict,older_fma0",
      "+test=back_to_back",
      "+test=counts +seed=2",
      "+test=chain,mask_behind_reader",
      "+test=hazards +seed=3",
      "+test=load_chain,load_behind_fma",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=crossing",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_lane_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vrf_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
