# ----------------------------------------------------------------------------
# vrf_lane.func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

set core_period  1176
set ring_period  10000

# Port delays outside the block, in ps
set north_delay  470
set east_delay   590
set west_delay   640
set south_delay  640
set ring_delay   [expr {0.4 * $ring_period}]

source [file join [file dirname [info script]] vrf_lane.sdc]

# Scan is held off, so shift paths are not timed at the core period.
set_case_analysis 0 [get_ports scan_en]
