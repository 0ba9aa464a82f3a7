# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell clusters on a grid of 25 um reach
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Every placed cell must lie within the reach of a cluster center. The grid
# keeps a micron of it for legalization, which moves the cluster's cells.
set reach  25.0
set margin 1.0
set bound  [expr {$reach - $margin}]

set cluster_cells {
  flop_0   SDFHx1_ASAP7_75t_R   low
  flop_1   SDFHx1_ASAP7_75t_R   low
  nand2_0  NAND2x1_ASAP7_75t_R  high
  nand2_1  NAND2x1_ASAP7_75t_R  high
  nor2_0   NOR2x1_ASAP7_75t_R   low
  nor2_1   NOR2x1_ASAP7_75t_R   low
  inv_0    INVx1_ASAP7_75t_R    low
  inv_1    INVx1_ASAP7_75t_R    low
  aoi22    AOI22x1_ASAP7_75t_R  high
  oai22    OAI22x1_ASAP7_75t_R  low
  xor2     XOR2x1_ASAP7_75t_R   low
  buf      BUFx4_ASAP7_75t_R    low
  tie_high TIEHIx1_ASAP7_75t_R  -
  tie_low  TIELOx1_ASAP7_75t_R  -
}

# ----------------------------------------------------------------------------
# Free row segments
# ----------------------------------------------------------------------------

# Rows are cut at the macros and the keep-out, so a point on a row is a
# place where standard cells can stand.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

proc nearest_free {segments x y} {
  set best {}
  set best_distance inf
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {($y0 + $y1) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A tile's farthest point lies half its width plus half its height from the
# center, so the tile count is the smallest that keeps that within bound.
set core [$block getCoreArea]
set core_w [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_h [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set best_count 0
for {set columns 1} {$columns <= 40} {incr columns} {
  for {set rows 1} {$rows <= 40} {incr rows} {
    set farthest [expr {($core_w / $columns + $core_h / $rows) / 2}]
    if {$farthest > $bound} continue
    if {$best_count == 0 || $columns * $rows < $best_count} {
      set best_count [expr {$columns * $rows}]
      set grid [list $columns $rows]
    }
  }
}
lassign $grid columns rows
set pitch_x [expr {$core_w / $columns}]
set pitch_y [expr {$core_h / $rows}]
utl::info FLW 955 [format "Spare grid of %d by %d tiles, %.2f by %.2f um." $columns $rows $pitch_x $pitch_y]

set centers {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x * $dbu)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y * $dbu)}]
    lappend centers [nearest_free $segments $x $y]
  }
}

# ----------------------------------------------------------------------------
# Cover every row
# ----------------------------------------------------------------------------

# Tiles whose center falls on a macro or the keep-out move their cluster to
# the nearest row, which can leave far corners uncovered. Points along every
# fourth row are tested, and each one still out of bound gets a cluster.
set limit [expr {round($bound * $dbu)}]
set step  [expr {round(1.0 * $dbu)}]
set added 0
foreach segment [lsort -integer -index 2 $segments] {
  lassign $segment x0 x1 y0 y1
  if {(($y0 - [$core yMin]) / ($y1 - $y0)) % 4 != 0} continue
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {incr x $step} {
    set covered 0
    foreach center $centers {
      if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend centers [list [expr {min($x + $limit / 2, $x1)}] $y]
      incr added
    }
  }
}
utl::info FLW 956 "[llength $centers] spare clusters, $added of them added to cover the rows."

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Gate inputs are tied through the cluster's own tie cells, so that a metal
# change cuts one input free without touching the others. Flops take the
# unbuffered core clock and the scan enable, and join the chains when they
# are stitched. Only gates and tie cells are kept from repair, because the
# tree builder stops at a flop that is.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_net  [[$block findBTerm scan_en] getNet]
set row_box    [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]

# Each cluster stands on two rows, centered on its point.
set line_width(0) 0
set line_width(1) 0
set line 0
foreach {role master_name tie} $cluster_cells {
  set line_width($line) [expr {$line_width($line) + [[$db findMaster $master_name] getWidth]}]
  set line [expr {1 - $line}]
}

# The legalizer keeps cells out of a region's box unless they belong to its
# group, so a cluster that falls in the scheduler's region joins that group.
proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
    }
  }
  return ""
}

set cluster 0
foreach center $centers {
  lassign $center x y
  set group [region_group $x $y]
  set y [expr {$y - $row_height / 2}]
  set prefix [format "spare_%02d" $cluster]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low  [odb::dbNet_create $block ${prefix}_low]
  set offset(0) [expr {-$line_width(0) / 2}]
  set offset(1) [expr {-$line_width(1) / 2}]
  set line 0
  foreach {role master_name tie} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$role eq "tie_high"} { [$inst findITerm $pin] connect $high }
        if {$role eq "tie_low"}  { [$inst findITerm $pin] connect $low }
        continue
      }
      switch -- $pin {
        CLK     { [$inst findITerm CLK] connect $clock_net }
        SE      { [$inst findITerm SE] connect $scan_net }
        SI      {}
        default { [$inst findITerm $pin] connect [expr {$tie eq "high" ? $high : $low}] }
      }
    }
    $inst setLocation [expr {$x + $offset($line)}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    set offset($line) [expr {$offset($line) + [$master getWidth]}]
    if {![string match flop_* $role]} { $inst setDoNotTouch 1 }
    if {$group ne ""} { $group addInst $inst }
    set line [expr {1 - $line}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr cluster
}
