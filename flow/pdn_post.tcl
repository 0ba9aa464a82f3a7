# ----------------------------------------------------------------------------
# pdn_post.tcl
# North band open again for signal routes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
if {$removed != 1} {
  utl::error FLW 972 "Expected one M7 obstruction over the north band, found $removed."
}

# Every supply pin must stand on M7 and end below the band.
set band_y0 [expr {[[$block getCoreArea] yMax] - round(5.4 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set pins 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7" || [$box yMax] > $band_y0} {
          utl::error FLW 973 "Supply pin of $net_name on [[$box getTechLayer] getName] reaches [$box yMax]."
        }
        incr pins
      }
    }
  }
  utl::report "$net_name: $pins pin shapes on M7"
}
