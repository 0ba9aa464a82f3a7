# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_limit 450

# Clock port that reaches a clock pin through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} { return "" }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock gate or clock port that drives a clock pin directly
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return port
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  switch -- $root {
    core_clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default  { utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$root'." }
  }
}

# A synchronizer's second stage rides with its first stage and follows it in
# the chain, so that no chain ends on a first stage and the first stage feeds
# only its own second stage. Each entry is a list of flops with the place and
# the clock gate of the first.
proc pair_stages {flops} {
  set block [ord::get_db_block]
  set riders {}
  set units {}
  foreach flop $flops {
    lassign $flop inst x y
    set second "NULL"
    if {[regexp {^(.*_sync)\.stage(.*)$} [$inst getName] -> prefix suffix]} {
      set second [$block findInst "$prefix.sync_out$suffix"]
    }
    if {$second ne "NULL"} {
      lappend riders $second
      lappend units [list [list $inst $second] $x $y [clock_gate $inst]]
    } else {
      lappend units [list [list $inst] $x $y [clock_gate $inst]]
    }
  }
  set kept {}
  foreach unit $units {
    if {[lindex $unit 0] ni $riders} { lappend kept $unit }
  }
  return $kept
}

set core_units [pair_stages $core_flops]
set ring_units [pair_stages $ring_flops]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set core_chains [expr {$chains - 1}]
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {$per_chain > $chain_limit || [llength $ring_flops] > $chain_limit} {
  utl::error FLW 942 "[llength $core_flops] core flops in $core_chains chains and [llength $ring_flops] ring flops exceed $chain_limit a chain."
}

# ----------------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------------

# A chain climbs north through the west half of its strip and returns south
# through the east half, so that both ends lie near the scan pins on the
# south edge. Within bands of four rows it runs east or west in turn.
# Flops behind one clock gate are taken together, in the order of their
# mean height, because a link between two clock gates needed hold buffers
# in four cases of ten and a link behind one gate in under two of a hundred.
set band [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

proc serpentine {units band direction} {
  set keyed {}
  foreach unit $units {
    lassign $unit members x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $members [expr {$direction * $row}] $along]
  }
  return [concat {*}[lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]]
}

proc by_gate {units band direction} {
  set groups [dict create]
  foreach unit $units { dict lappend groups [lindex $unit 3] $unit }
  set keyed {}
  dict for {gate members} $groups {
    set height 0.0
    foreach unit $members { set height [expr {$height + [lindex $unit 2]}] }
    lappend keyed [list $members [expr {$direction * $height / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order {*}[serpentine [lindex $entry 0] $band $direction]
  }
  return $order
}

proc u_order {units band} {
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  return [concat [by_gate $west $band 1] [by_gate $east $band -1]]
}

# ----------------------------------------------------------------------------
# Core strips, west to east, then the ring chain
# ----------------------------------------------------------------------------

set chain_flops {}
set strip {}
set count 0
foreach unit [lsort -real -index 1 $core_units] {
  set size [llength [lindex $unit 0]]
  if {$count + $size > $per_chain && [llength $chain_flops] < $core_chains - 1} {
    lappend chain_flops [u_order $strip $band]
    set strip {}
    set count 0
  }
  lappend strip $unit
  incr count $size
}
lappend chain_flops [u_order $strip $band]
lappend chain_flops [u_order $ring_units $band]

foreach flops $chain_flops {
  if {[llength $flops] > $chain_limit} {
    utl::error FLW 944 "A chain of [llength $flops] flops exceeds $chain_limit."
  }
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Bank registers are dont_touch, which refuses a new connection, so each is
# released around its own.
proc connect_pin {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $kept
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    connect_pin $inst $pin $net
  }
  return $net
}

# Port buffers are placed at the chain end and legalized later.
proc port_buffer {master name near input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lassign [centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan_out is tied low until now, on a tie net that carries the first port's
# name and also serves other constant inputs. The tie net is renamed, so that
# each port's new net can take the port's name.
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  if {$net eq "NULL"} continue
  $scan_out disconnect
  if {$net ni $tie_nets} {
    lappend tie_nets $net
    $net rename "constant_low_[llength $tie_nets]"
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set head [odb::dbNet_create $block "scan_head_$chain"]
  port_buffer $buffer "scan_in_buffer_$chain" [lindex $flops 0] $in_net $head
  connect_pin [lindex $flops 0] SI $head

  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [lindex $flops [expr {$index - 1}]]
    connect_pin [lindex $flops $index] SI [output_net $previous QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $out_net
  port_buffer $buffer "scan_out_buffer_$chain" [lindex $flops end] [output_net [lindex $flops end] QN] $out_net

  set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set index 0
  foreach inst $flops {
    puts $report "$chain $domain $index [$inst getName]"
    incr index
  }
  utl::info FLW 943 "Chain $chain: [llength $flops] flops of $domain from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
}
close $report

global_connect
