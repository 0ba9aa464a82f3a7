# ----------------------------------------------------------------------------
# route_post.tcl
# Hold and setup repair on the routed wires
# ----------------------------------------------------------------------------

# Routing takes about 10 ps of hold from the port paths at the fast corner,
# and the base of run 015 signed off at +2.7 ps against +11.4 ps in run 014.
# Hold is therefore repaired once more on extracted wires, aiming at 15 ps,
# and only the nets that the repair changes are routed again.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set route_hold_margin 15

# The M7 supply straps of run 019 moved the placement, and the scheduler's
# conflict loop came out of routing at +57 ps against +78 ps in run 018.
# Setup on the routed wires is therefore repaired towards 90 ps as well.
set route_setup_margin 90
source $::env(ROUTE_REPAIR_HOOK)
