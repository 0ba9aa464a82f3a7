# ----------------------------------------------------------------------------
# vrf_lane_b.toml
# Sign-off configuration of stepping B
# ----------------------------------------------------------------------------

# Run with -D variant=b -D design=eco/design_b.json. Stepping B is ECO A and
# ECO B on the base. It keeps the ports and clock tree of the ECO A database
# and adds one flop.
include = "signoff/vrf_lane_common.toml"

[frozen]
start  = "$build/results/asap7/vrf_lane/a/6_final.def"
keep   = ["ports", "clock_tree"]
except = ["u_csr.load_groups*"]
reason = "ECO B adds the LOAD_GROUPS flop on the clock leaf of its nearest flop"
