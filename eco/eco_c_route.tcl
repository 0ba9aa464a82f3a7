# ----------------------------------------------------------------------------
# eco_c_route.tcl
# Changed nets routed among held wires
# ----------------------------------------------------------------------------

# The layout comes from a DEF in which every unchanged net is special, so
# that the router treats its wires as fixed shapes and moves none of them.
# The changed nets stay on M2 to M5. The kit has no antenna rules, so the
# router adds no diode, and the antenna check below must find nothing.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_SCRATCH_DEF)

set_routing_layers -signal M2-M5
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_c_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_c_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/eco_c_antenna.rpt
write_def $::env(ECO_ROUTED_DEF)
