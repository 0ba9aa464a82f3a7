# ----------------------------------------------------------------------------
# floorplan.tcl
# Keep-out at the south-east corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set tech [[ord::get_db] getTech]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# Rows end at the keep-out, so that neither taps nor rails enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $keepout_y1] || [$box xMax] <= [to_dbu $keepout_x0]} continue
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {([to_dbu $keepout_x0] - $origin_x) / [$row getSpacing]}]
  set name  [$row getName]
  set site  [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

create_blockage -region $keepout

# The routing blockage runs out to the die edge, so no wire passes between
# the keep-out and the edge.
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $keepout_x0] [$die yMin] [$die xMax] [to_dbu $keepout_y1]
}
