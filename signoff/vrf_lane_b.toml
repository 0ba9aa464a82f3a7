# ----------------------------------------------------------------------------
# vrf_lane_b.toml
# Sign-off configuration of stepping B
# ----------------------------------------------------------------------------

# Run with -D variant=b -D design=eco/design_b.json. Stepping B is the base
# layout with two ECOs, which keep the ports and the clock tree of the base.
include = "signoff/vrf_lane.toml"

[frozen]
start  = "$build/results/asap7/vrf_lane/base/6_final.def"
keep   = ["ports", "clock_tree"]
except = ["u_csr.load_groups*", "u_scheduler.load_group_before_q*"]
reason = "ECO B adds the LOAD_GROUPS flop and brings back the six registers of the group-of-four term that ECO A removed, each on the clock leaf of its nearest flop"
