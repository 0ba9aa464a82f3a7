# ----------------------------------------------------------------------------
# vrf_lane_a.toml
# Sign-off configuration of the ECO A database
# ----------------------------------------------------------------------------

# Run with -D variant=a -D design=eco/design_a.json. The database is the base
# layout with ECO A, which changes the load release unit and keeps the ports
# and the clock tree of the base.
include = "signoff/vrf_lane_common.toml"

[frozen]
start  = "$build/results/asap7/vrf_lane/base/6_final.def"
keep   = ["ports", "clock_tree"]
reason = "ECO A is a script on the routed base that adds no flop and leaves the clock tree as built"
