# ----------------------------------------------------------------------------
# route_repair.tcl
# Repair on a routed database by the layout tool
# ----------------------------------------------------------------------------

# repair_routed_timing extracts the wires, repairs setup, hold and the slew
# limits with the flow's margins, routes the changed nets again and undoes a round
# that made things worse.
repair_routed_timing -rounds 3 -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin $::env(SLEW_MARGIN)"
