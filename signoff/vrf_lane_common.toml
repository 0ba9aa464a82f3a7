# ----------------------------------------------------------------------------
# vrf_lane_common.toml
# Sign-off settings shared by every database
# ----------------------------------------------------------------------------

include  = "signoff/vrf_lane.limits.toml"
design   = "$design"
name     = "vrf_lane-$variant"

# The constraint audit of this design takes 50 to 60 minutes alone, at the
# command's time-out, and stepping B's timed out in run 014.
patience = 2

[vars]
variant = "base"                 # base, a, b or c
design  = "design.json"          # eco/design_a.json and so on
build   = "build/flow"           # the flow's build folder

[files]
synth = "$build/results/asap7/vrf_lane/$variant/1_2_yosys.v"
def   = "$build/results/asap7/vrf_lane/$variant/6_final.def"
gds   = "$build/results/asap7/vrf_lane/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vrf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["seq_cmd_count[6]"]
reason = "counts run from 1 to 64 and 64 is held as 0 in six bits, so the top bit carries nothing that the low six bits do not"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released by its own reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "resets stay released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q", "u_ring_node.ack_q"]
reason = "four-phase request and acknowledge between the ring node and the core side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data",
          "u_ring_node.response_data", "u_ring_node.response_error"]
reason = "request and response words load only at a handshake start and hold while the other side samples them"
