# ----------------------------------------------------------------------------
# eco_netlist.tcl
# Netlist edit of an ECO, by the layout tool's layout update
# ----------------------------------------------------------------------------

# update_layout keeps every cell whose signal the new netlist still has,
# proves equal nets by a solver and adds only the gates whose functions are
# new, then places, repairs and globally routes what changed. Detailed
# routing follows in the calling script.
update_layout -extract_args "-ext_model_file $::env(RCX_RULES)" -setup_margin $eco_setup_margin \
  $::env(ECO_SCAN_NETLIST)
