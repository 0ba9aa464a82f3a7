# ----------------------------------------------------------------------------
# supply_access.tcl
# Obstructions cut open around the abstract's supply pins
# ----------------------------------------------------------------------------

# Usage: tclsh supply_access.tcl IN.lef OUT.lef TECH.lef
# Every port shape of a POWER or GROUND pin gets a hole in the obstructions
# of its own layer, the shape grown by the layer's minimum spacing. The
# block's own wires keep at least that spacing from the pin, so the hole
# holds no other metal of the block. Obstructions on the layers above are
# kept, since signal wires of the block may run over the pin there.

lassign $argv lef_in lef_out tech_lef
set scale 10000

# ----------------------------------------------------------------------------
# Minimum spacing of each routing layer
# ----------------------------------------------------------------------------

set tech [open $tech_lef]
set spacings [dict create]
set layer    ""
while {[gets $tech line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} continue
  if {$layer ne "" && ![dict exists $spacings $layer] && [regexp {^\s*SPACING\s+([\d.]+)\s*;} $line -> spacing]} {
    dict set spacings $layer [expr {round($spacing * $scale)}]
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
close $tech

# ----------------------------------------------------------------------------
# Supply pin shapes of the abstract
# ----------------------------------------------------------------------------

set abstract [open $lef_in]
set lines [split [string trimright [read $abstract] "\n"] "\n"]
close $abstract

set holes    [dict create]
set shapes   0
set pin      ""
set supply   0
set pin_rects {}
set layer    ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set supply 0
    set pin_rects {}
    continue
  }
  if {$pin eq ""} continue
  if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set supply 1 }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend pin_rects $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
    continue
  }
  if {[regexp {^\s*(POLYGON|VIA)\s} $line] && $supply} {
    puts stderr "FAIL  pin $pin has a shape that this script does not read: [string trim $line]"
    exit 1
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    if {$supply} {
      foreach {pin_layer rect} $pin_rects {
        if {![dict exists $spacings $pin_layer]} {
          puts stderr "FAIL  $tech_lef gives no spacing of $pin_layer, on which pin $pin lies"
          exit 1
        }
        set clearance [dict get $spacings $pin_layer]
        lassign $rect x0 y0 x1 y1
        dict lappend holes $pin_layer [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                                            [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        incr shapes
      }
    }
    set pin ""
  }
}

# ----------------------------------------------------------------------------
# Obstructions with the holes taken out
# ----------------------------------------------------------------------------

# A rectangle that meets a hole is split into the parts left, right, below
# and above the hole, so the result stays a list of rectangles.
proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$hx0 > $x0} { lappend result [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend result [list $hx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend result [list $mx0 $y0 $mx1 $hy0] }
    if {$hy1 < $y1} { lappend result [list $mx0 $hy1 $mx1 $y1] }
  }
  return $result
}

set output   [open $lef_out w]
set inside   0
set layer    ""
set cut      0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
  if {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    puts $output $line
    continue
  }
  if {$inside && [dict exists $holes $layer] &&
      [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set rects [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]]
    foreach hole [dict get $holes $layer] { set rects [subtract $rects $hole] }
    if {[llength $rects] != 1} { incr cut }
    foreach rect $rects {
      set microns [lmap value $rect { regsub {\.?0+$} [format %.4f [expr {$value / double($scale)}]] {} }]
      puts $output "${indent}RECT [join $microns] ;"
    }
    continue
  }
  puts $output $line
}
close $output

puts "cut $cut obstructions around $shapes supply pin shapes on [join [dict keys $holes] {, }]"
