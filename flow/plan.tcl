# ----------------------------------------------------------------------------
# plan.tcl
# Bands, bank columns and keep-out of the floorplan
# ----------------------------------------------------------------------------

# Sourced by the floorplan, macro and check scripts. All figures are in um,
# and positions are absolute unless named as offsets.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_x1   [expr {[$core xMax] / double($dbu)}]
set core_y1   [expr {[$core yMax] / double($dbu)}]
set core_w    [expr {$core_x1 - $core_x0}]

# ----------------------------------------------------------------------------
# Bands, south to north
# ----------------------------------------------------------------------------

set control_top   31.0
set banks_top     79.0

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_size  30.0
set keepout [list [expr {$core_x1 - $keepout_size}] $core_y0 $core_x1 [expr {$core_y0 + $keepout_size}]]

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

set sram_master [[ord::get_db] findMaster fakeram7_128x64]
set sram_w      [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h      [expr {[$sram_master getHeight] / double($dbu)}]

# Four pair columns, each two SRAMs facing an 8 um channel, with equal gaps
# between columns and half gaps at the core edges.
set channel     8.0
set pair_w      [expr {2 * $sram_w + $channel}]
set column_gap  [expr {($core_w - 4 * $pair_w) / 4.0}]
set column_x    {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$core_x0 + $column_gap / 2 + $column * ($pair_w + $column_gap)}]
}

# Two rows centred in the bank band with a 2.4 um gap between them.
set row_gap     2.4
set banks_pad   [expr {($banks_top - $control_top - 2 * $sram_h - $row_gap) / 2}]
set row_y       [list [expr {$core_y0 + $control_top + $banks_pad}] \
                      [expr {$core_y0 + $control_top + $banks_pad + $sram_h + $row_gap}]]

# ----------------------------------------------------------------------------
# Scheduler region, under the two middle pair columns
# ----------------------------------------------------------------------------

set scheduler_box [list [lindex $column_x 1] $core_y0 \
                        [expr {[lindex $column_x 2] + $pair_w}] [expr {$core_y0 + $control_top}]]
