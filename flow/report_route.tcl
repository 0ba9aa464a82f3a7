# ----------------------------------------------------------------------------
# report_route.tcl
# Slack of a routed stage at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_ODB)

# The committed constraints, since the flow's copy names the slow libraries.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ROUTE_PARASITICS) eq "extracted"} {
  set spef [file rootname $::env(ROUTE_REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}

set report $::env(ROUTE_REPORT)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
set file [open $report a]
puts $file "Hold buffers: $hold_cells"
close $file

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -through [get_pins gen_bank*.u_bank.u_sram/*_in*] -format full_clock_expanded \
  -digits 1 >> $report
