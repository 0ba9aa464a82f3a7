# ----------------------------------------------------------------------------
# global_place_post.tcl
# Row gap blockage removed, spare cells, scan stitching
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
