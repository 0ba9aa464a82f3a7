# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints come without their driving cells, because a timing model
# would otherwise carry the driver's delay in every input arc.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(VIEW_DIR)
write_timing_model -library_name vrf_lane_$::env(VIEW_CORNER) $views/vrf_lane_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vrf_lane.lef
  write_verilog $views/vrf_lane.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/vrf_lane.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/vrf_lane.spef
}
