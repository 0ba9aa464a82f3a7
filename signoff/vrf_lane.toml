# ----------------------------------------------------------------------------
# vrf_lane.toml
# Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

# The base is the frozen layout with the mend of the grant, an ECO on the
# routed database that changes the scheduler's grant and keeps the ports and
# the clock tree.
include = "signoff/vrf_lane_common.toml"

[frozen]
start  = "$build/results/asap7/vrf_lane/frozen/6_final.def"
keep   = ["ports", "clock_tree"]
reason = "the mend of the grant is a script on the frozen routed layout that adds no flop and leaves the clock tree as built"
