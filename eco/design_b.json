{
  "top": "vrf_lane",
  "files": [
    "build/flow/eco/b/rtl/vrf_pkg.sv",
    "build/flow/eco/b/rtl/vrf_sched_pkg.sv",
    "build/flow/eco/b/rtl/vrf_clock_gate.sv",
    "build/flow/eco/b/rtl/vrf_sync.sv",
    "build/flow/eco/b/rtl/vrf_reset_sync.sv",
    "build/flow/eco/b/rtl/vrf_sched_pick.sv",
    "build/flow/eco/b/rtl/vrf_sched_queue.sv",
    "build/flow/eco/b/rtl/vrf_sched_age.sv",
    "build/flow/eco/b/rtl/vrf_sched_grant.sv",
    "build/flow/eco/b/rtl/vrf_sched_load_release.sv",
    "build/flow/eco/b/rtl/vrf_sched_depend.sv",
    "build/flow/eco/b/rtl/vrf_scheduler.sv",
    "build/flow/eco/b/rtl/vrf_bank.sv",
    "build/flow/eco/b/rtl/vrf_read_xbar.sv",
    "build/flow/eco/b/rtl/vrf_write_xbar.sv",
    "build/flow/eco/b/rtl/vrf_skew_buffer.sv",
    "build/flow/eco/b/rtl/vrf_bypass.sv",
    "build/flow/eco/b/rtl/vrf_write_port.sv",
    "build/flow/eco/b/rtl/vrf_ring_node.sv",
    "build/flow/eco/b/rtl/vrf_csr.sv",
    "build/flow/eco/b/rtl/vrf_lane.sv"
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
    "defines": [
      "VRF_STEPPING_B"
    ],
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
