# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block in one mode and corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The hand-off constraints come without their driving cells, because a
# timing model would otherwise carry the driver's delay in every input arc.
source $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(VIEW_DIR)
set library vrf_lane_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -library_name $library $views/$library.lib

if {$::env(VIEW_MODE) eq "func" && $::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vrf_lane.lef.full

  # The keep-out and its strip to the die edge stay open below M6 for the
  # top's monitor, so the obstructions there are cut into two rectangles.
  source [file join [file dirname [info script]] plan.tcl]
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set die     [$block getDieArea]
  set die_x1  [expr {[$die xMax] / double($dbu)}]
  set die_y1  [expr {[$die yMax] / double($dbu)}]
  set open    {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5}
  set lef_in  [open $views/vrf_lane.lef.full]
  set lef_out [open $views/vrf_lane.lef.keepout w]
  set layer   ""
  set cut     0
  while {[gets $lef_in line] >= 0} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      puts $lef_out $line
      continue
    }
    if {$layer in $open && [regexp {^(\s*)RECT\s+0 0 \S+ \S+ ;} $line -> indent]} {
      puts $lef_out [format "%sRECT  0 0 %.3f %.3f ;" $indent $keepout_x0 $die_y1]
      puts $lef_out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $keepout_x0 $keepout_y1 $die_x1 $die_y1]
      incr cut
      continue
    }
    puts $lef_out $line
  }
  close $lef_in
  close $lef_out
  file delete $views/vrf_lane.lef.full
  if {$cut != [llength $open]} {
    utl::error FLW 971 "The abstract's obstructions were cut on $cut layers, not on [llength $open]."
  }

  # The obstruction of each supply pin's layer is cut open around the pin,
  # so that the top level can reach the M7 pins from M8.
  puts [exec tclsh [file join [file dirname [info script]] supply_access.tcl] \
          $views/vrf_lane.lef.keepout $views/vrf_lane.lef $::env(TECH_LEF)]
  file delete $views/vrf_lane.lef.keepout
  write_verilog $views/vrf_lane.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/vrf_lane.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/vrf_lane.spef
}
