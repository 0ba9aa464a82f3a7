# ----------------------------------------------------------------------------
# grt_pre.tcl
# Layer reserves for global routing
# ----------------------------------------------------------------------------

# The platform keeps a quarter of every layer's tracks in reserve. M2 and M3
# reach the cell pins and keep it. Above them the only pins are the SRAMs'
# and the ports, so the reserve is cut there. Every edge that ran over the
# full reserve still had free tracks, mostly on M6 over the SRAMs.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
