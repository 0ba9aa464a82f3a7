# ----------------------------------------------------------------------------
# vrf_lane.shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set core_period  10000
set ring_period  10000

# The tester drives every port from the south edge, as the ring does.
set north_delay  [expr {0.4 * $core_period}]
set east_delay   $north_delay
set west_delay   $north_delay
set south_delay  $north_delay
set ring_delay   [expr {0.4 * $ring_period}]

source [file join [file dirname [info script]] vrf_lane.sdc]

# Every scan flop takes its scan input, as the shift pattern does.
set_case_analysis 1 [get_ports scan_en]
