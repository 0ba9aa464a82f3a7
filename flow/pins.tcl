# ----------------------------------------------------------------------------
# pins.tcl
# Port placement by edge and pipe
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Ports matching each pattern in turn, every bus in bit order.
proc ordered_ports {block patterns} {
  set names [lmap bterm [$block getBTerms] { $bterm getName }]
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} { lappend ordered $name }
    }
  }
  return $ordered
}

# Spreads the ports evenly from start to end along one edge, alternating
# between the two layers so that neighbours never share a track.
proc spread_ports {names edge start end layers} {
  set count [llength $names]
  set step  [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    lassign $edge side across
    if {$side eq "horizontal"} {
      set location [list $along $across]
    } else {
      set location [list $across $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North, operand reads and write-backs by pipe, west to east
# ----------------------------------------------------------------------------

set north [ordered_ports $block {op_fma0_* wb_fma0_* op_fma1_* wb_fma1_* op_alu_* wb_alu_* op_mask_*}]
spread_ports $north [list horizontal $die_y1] [expr {$core_x0 + 1}] [expr {$core_x1 - 1}] {M5 M7}

# ----------------------------------------------------------------------------
# East, load and store above the keep-out
# ----------------------------------------------------------------------------

set east [ordered_ports $block {ld_* st_*}]
spread_ports $east [list vertical $die_x1] [expr {[lindex $keepout 3] + 2}] [expr {$core_y1 - 1}] {M4 M6}

# ----------------------------------------------------------------------------
# West, sequencer commands beside the control band
# ----------------------------------------------------------------------------

set west [ordered_ports $block {seq_cmd_valid seq_cmd_ready seq_cmd_* seq_busy*}]
spread_ports $west [list vertical $die_x0] [expr {$core_y0 + 1}] [expr {$core_y0 + $control_top}] {M4 M6}

# ----------------------------------------------------------------------------
# South, ring, clock, reset and scan west of the keep-out
# ----------------------------------------------------------------------------

set south [ordered_ports $block {ring_clk ring_rst_n ring_node_id* ring_in_* ring_out_* core_rst_n core_clk scan_en scan_in* scan_out*}]
spread_ports $south [list horizontal $die_y0] [expr {$core_x0 + 1}] [expr {[lindex $keepout 0] - 2}] {M5 M7}

# Every port must have found its edge.
set placed [concat $north $east $west $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    utl::error FLW 901 "Port [$bterm getName] matches no edge of the pin plan."
  }
}
