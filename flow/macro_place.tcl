# ----------------------------------------------------------------------------
# macro_place.tcl
# SRAM columns, bank registers and scheduler region
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

# The SRAMs in bank order, found by their master.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { lappend srams [list [$inst getName] $inst] }
}
if {[llength $srams] != 16} {
  utl::error FLW 911 "Found [llength $srams] SRAMs where 16 banks are planned."
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]

# Every SRAM is turned so that its read data leave at the north end. The
# west one of a pair turns to S (R180), with pins facing the channel to its
# east, and the east one is flipped to FS (MX), with pins facing west.
#
# Pins sit on M4 at 0.144 um steps from 0.06 um above the lower edge in R0,
# so a turned SRAM is on track when its lower edge is 0.024 um off the
# 0.048 um M4 grid. That falls on a row edge at y = 1.08 + 2.16 k um, and x
# snaps to the 0.054 um site grid.
set index 0
foreach inst $srams {
  set row    [expr {$index / 8}]
  set slot   [expr {$index % 8}]
  set column [expr {$slot / 2}]
  set x [lindex $column_x $column]
  if {$slot % 2 == 0} {
    set orient R180
  } else {
    set orient MX
    set x [expr {$x + $sram_w + $channel}]
  }
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {1.08 + 2.16 * round(([lindex $row_y $row] - 1.08) / 2.16)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}

# ----------------------------------------------------------------------------
# Bank registers
# ----------------------------------------------------------------------------

# The flops that drive SRAM inputs keep their cells, so that no repair turns
# them to SLVT, whose faster clock-to-output would eat the SRAM hold margin.
# Each flop reaches its SRAM pin through the inverter that restores its QN.
proc driving_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} { return "" }
    set master [[$source getMaster] getName]
    if {[string match SDF* $master]} { return $source }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set bank_registers 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal]} continue
    set register [driving_register [$iterm getNet]]
    if {$register ne ""} {
      $register setDoNotTouch 1
      incr bank_registers
    }
  }
}
utl::info FLW 912 "Kept $bank_registers bank registers on their cells."

# ----------------------------------------------------------------------------
# Scheduler region
# ----------------------------------------------------------------------------

set region [odb::dbRegion_create $block scheduler]
odb::dbBox_create $region {*}[lmap value $scheduler_box { expr {round($value * $dbu)} }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region scheduler]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_scheduler[./]*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 902 "Scheduler region holds $members cells."

# ----------------------------------------------------------------------------
# Gap between the SRAM rows
# ----------------------------------------------------------------------------

# The 4.32 um gap between the two SRAM rows is the only passage below M5
# across the bank band, and the cells packed into it took the M2 tracks at
# its ends for their pins. Global placement keeps the gap half empty. The
# blockage goes after it, since the legalizer refuses the taps and end caps
# under a partial blockage.
set row_gap_y0 [expr {[[[lindex $srams 0] getBBox] yMax] / double($dbu)}]
set row_gap_y1 [expr {[[[lindex $srams 8] getBBox] yMin] / double($dbu)}]
create_blockage -region [list $core_x0 $row_gap_y0 $core_x1 $row_gap_y1] -max_density 50
utl::info FLW 904 [format "Row gap from %.2f to %.2f um kept at half density." $row_gap_y0 $row_gap_y1]
