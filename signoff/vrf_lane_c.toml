# ----------------------------------------------------------------------------
# vrf_lane_c.toml
# Sign-off configuration of stepping C
# ----------------------------------------------------------------------------

# Run with -D variant=c -D design=eco/design_c.json. Stepping C is the final
# stepping-B layout with its connections changed on M1 to M5 and spare cells
# of the base taken into use. Every cell, fill included, keeps its place and
# type, and the wires and cuts of M6, M7, V5 and V6 stay as they are.
include = "signoff/vrf_lane_common.toml"

[frozen]
start  = "$build/results/asap7/vrf_lane/b/6_final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "V5", "V6"]
reason = "stepping C is a change of connections on M1 to M5 that uses spare cells alone"
