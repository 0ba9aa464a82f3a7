# ----------------------------------------------------------------------------
# report_place.tcl
# Slow corner timing and areas after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

set reports $::env(PLACE_REPORTS)

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

report_worst_slack -max -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt

write_def $::env(PLACE_DEF)

# Taps have no function, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(PLACE_NETLIST)
