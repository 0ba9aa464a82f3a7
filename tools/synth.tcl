# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for the lane slice
# ----------------------------------------------------------------------------

# Arguments: netlist, report folder, then the RTL files.
set netlist    [lindex $argv 0]
set report_dir [lindex $argv 1]
set rtl_files  [lrange $argv 2 end]

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner of every threshold, the SRAM last, since the first file
# sets the time unit and the SRAM view is in ns.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty $lib_dir/fakeram7_128x64.lib

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Top-level parameters from make, such as SKEW_DEPTH=4
set parameters {}
foreach parameter $::env(RTL_PARAMETERS) { lappend parameters -parameter $parameter }
read_rtl -top vrf_lane {*}$parameters {*}$rtl_files

# Registers keep their names and are never joined or inverted, so that the
# netlist can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is built within its own borders and its cells keep its path,
# so the layout finds all of the scheduler's cells by name. Optimising across
# the borders left a third of the grant logic at the top, where placement
# pulled it towards the banks and stretched the conflict loop.
set_keep_hierarchy -all

read_sdc -read_dir /opt/signoff $::env(VRF_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $report_dir/stages

report_results
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/timing.rpt
report_wns > $report_dir/wns.rpt
write_netlist -flat -paths $netlist
