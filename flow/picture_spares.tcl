# ----------------------------------------------------------------------------
# picture_spares.tcl
# Layout picture with the spare clusters marked
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cluster centers
set sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
  set box [$inst getBBox]
  dict lappend sums $number [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
if {[dict size $sums] == 0} {
  puts "FAIL  no spare cells in $::env(PICTURE_DEF)"
  exit 1
}

# Highlights and labels exist only in a GUI session, so the script runs under
# -gui with the offscreen Qt platform and leaves by an explicit exit.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name spare_* -highlight 3
dict for {number points} $sums {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  gui::add_label [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu + 2.0}] $number center white 12
}
puts "info  [dict size $sums] spare clusters marked"

# Image
set die [$block getDieArea]
gui::fit
save_image -resolution 0.1 \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(PICTURE_PNG)
exit
