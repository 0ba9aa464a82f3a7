# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on a placed DEF
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=placed.def [CHECK_CHAINS=scan_chains.txt] openroad -no_splash -exit scripts/check_floorplan.tcl
# Exits 1 on any violation.

set project  [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_band {43.0 47.0}
set aspect_band      {1.3 1.6}
set keepout_size     30.0
set control_top      31.0
set control_free     10.0
set channel_band     {7.5 8.5}
set slvt_share       32.0
set signal_layers    {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
result [expr {$aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1]}] \
  [format "aspect ratio %.3f (core %.2f x %.2f um)" $aspect $core_w $core_h]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_x0 [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_y1 [expr {[$core yMin] + round($keepout_size * $dbu)}]
set keepout    [list $keepout_x0 [$core yMin] [$core xMax] $keepout_y1]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} { lappend intruders [$inst getName] }
}
result [expr {[llength $intruders] == 0}] "keep-out free of cells ([llength $intruders] inside: [lrange $intruders 0 4])"

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= [lindex $keepout 0] \
      && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set hard 1
  }
}
result $hard "keep-out covered by a hard placement blockage"

foreach layer {M1 M2 M3 M4 M5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] \
        && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  result $covered "keep-out covered by a routing blockage on $layer"
}

set grid_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getBottomLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] <= 5 && [overlaps $wire {*}$keepout]} { incr grid_inside }
    }
  }
}
result [expr {$grid_inside == 0}] "power grid below M6 stays out of the keep-out ($grid_inside shapes inside)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_w * $core_h - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
result [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
  [format "utilization %.1f%% (cells with taps %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
     $utilization $cell_area $macro_area $free_area]

# The control band keeps a tenth of its area free for the ECO cells.
set band [list [$core xMin] [$core yMin] $keepout_x0 [expr {[$core yMin] + round($control_top * $dbu)}]]
set band_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![overlaps $box {*}$band]} continue
  set width  [expr {min([$box xMax], [lindex $band 2]) - max([$box xMin], [lindex $band 0])}]
  set height [expr {min([$box yMax], [lindex $band 3]) - max([$box yMin], [lindex $band 1])}]
  set band_cells [expr {$band_cells + [um $width] * [um $height]}]
}
set band_area [expr {[um [expr {[lindex $band 2] - [lindex $band 0]}]] * [um [expr {[lindex $band 3] - [lindex $band 1]}]]}]
set band_free [expr {100.0 * (1 - $band_cells / $band_area)}]
result [expr {$band_free >= $control_free}] [format "control band %.1f%% free for ECO cells" $band_free]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of each prefix, checked on the pin's own shapes.
set edges {
  op_*       north
  wb_*       north
  ld_*       east
  st_*       east
  seq_*      west
  ring_*     south
  scan_*     south
  core_clk   south
  core_rst_n south
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} { set want $edge; break }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {$want eq "" || [llength $boxes] == 0} {
    lappend misplaced "$name:unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : \
                  [$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : "inside"}]
  set beside_keepout [expr {($side eq "south" && [$box xMax] > [lindex $keepout 0]) || \
                            ($side eq "east" && [$box yMin] < [lindex $keepout 3])}]
  if {$side ne $want || $beside_keepout} { lappend misplaced "$name:$side" }
}
result [expr {[llength $misplaced] == 0}] "pins on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# ----------------------------------------------------------------------------
# SRAM orientation
# ----------------------------------------------------------------------------

# A west-facing SRAM is FS (MX), an east-facing one S (R180); both put the
# read data at the north end and face the other SRAM of the pair across the
# channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { lappend srams $inst }
}
result [expr {[llength $srams] == 16}] "16 SRAMs placed ([llength $srams] found)"
foreach inst $srams {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  lassign [[$inst findITerm rd_out\[0\]] getAvgXY] found data_x data
  lassign [[$inst findITerm clk] getAvgXY] found pins_x control
  set facing [expr {$pins_x - [$box xMin] < [$box xMax] - $pins_x ? "west" : "east"}]
  set expected [expr {$facing eq "west" ? "MX" : "R180"}]
  set channel ""
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]} continue
    set gap [expr {$facing eq "west" ? [um [expr {[$box xMin] - [$other_box xMax]}]] : [um [expr {[$other_box xMin] - [$box xMax]}]]}]
    if {$gap > 0 && ($channel eq "" || $gap < $channel)} { set channel $gap }
  }
  set ok [expr {$orient eq $expected && $data > $control - 1 && $data > [$box yMin] + [$box getDY] / 2 \
                && $channel ne "" && $channel >= [lindex $channel_band 0] && $channel <= [lindex $channel_band 1]}]
  result $ok [format "%s %s facing %s, read data at %s end, channel %s um" $name $orient $facing \
    [expr {$data > [$box yMin] + [$box getDY] / 2 ? "north" : "south"}] [expr {$channel eq "" ? "none" : [format %.2f $channel]}]]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Reset synchronizer flops have an asynchronous reset and no scan twin, so
# they are the only flops left without scan.
set scan 0
set plain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0 && $scan > 0}] \
  "flops swapped for scan ($scan scan flops, [llength $plain] plain, $synchronizers reset synchronizer flops listed)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, which repair may have put into a link.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop [$iterm getInst]]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock port that reaches a clock pin through the tree and the clock gates
proc clock_port {net} {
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

set chain_limit 450
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set chain_faults {}
set domain_faults {}
set ends_on_first_stage {}
set on_chain [dict create]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {$chain == $chains - 1 ? "ring_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at [$load getName]" }
      break
    }
    set inst $load
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] again"
      break
    }
    dict set on_chain [$inst getName] $chain
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $domain} { lappend domain_faults [$inst getName] }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length > $chain_limit} { lappend chain_faults "chain $chain holds $length flops" }
  if {$length > $longest} { set longest $length }
  if {[regexp {_sync\.stage} $last]} { lappend ends_on_first_stage $chain }
}
result [expr {$chains > 1 && [llength $chain_faults] == 0}] \
  "$chains scan chains from scan_in to scan_out, at most $chain_limit flops (longest $longest: [lrange $chain_faults 0 2])"
result [expr {[dict size $on_chain] == $scan}] "[dict size $on_chain] of $scan scan flops on a chain"
result [expr {[llength $domain_faults] == 0}] \
  "each chain in one clock domain, ring_clk on the last ([llength $domain_faults] apart: [lrange $domain_faults 0 2])"
result [expr {[llength $ends_on_first_stage] == 0}] \
  "no chain ends on a synchronizer's first stage ([llength $ends_on_first_stage]: $ends_on_first_stage)"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_clusters_min 40
set spare_reach        25.0
set spare_mix {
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
  tie_high TIEHIx1_ASAP7_75t_R  high
  tie_low  TIELOx1_ASAP7_75t_R  low
}

# Source of a net, followed back through buffers and inverters: a port, the
# first other cell with its output pin, or none. Clock gates stop the walk.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list cell "[$inst getName]/[[$driver getMTerm] getName] $master" $inversions]
    }
    if {[string match INV* $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clusters by number, each a dict of role to instance
set clusters [dict create]
set spare_names [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number role]} continue
  dict set clusters $number $role $inst
  dict set spare_names [$inst getName] 1
}
set cluster_count [dict size $clusters]
result [expr {$cluster_count >= $spare_clusters_min}] \
  "$cluster_count spare clusters, at least $spare_clusters_min ([dict size $spare_names] spare cells)"

# Mix and centers
set spare_roles {}
foreach {role master tie} $spare_mix { lappend spare_roles $role }
set mix_faults {}
set centers {}
foreach number [lsort [dict keys $clusters]] {
  set members [dict get $clusters $number]
  foreach {role master tie} $spare_mix {
    if {![dict exists $members $role]} {
      lappend mix_faults "spare_${number}_$role missing"
    } elseif {[[[dict get $members $role] getMaster] getName] ne $master} {
      lappend mix_faults "spare_${number}_$role is [[[dict get $members $role] getMaster] getName]"
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $members {
    if {$role ni $spare_roles} { lappend mix_faults "[$inst getName] has no role" }
    if {![$inst isPlaced]} { lappend mix_faults "[$inst getName] unplaced" }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set size [dict size $members]
  lappend centers [list $number [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
result [expr {$cluster_count > 0 && [llength $mix_faults] == 0}] \
  "every cluster holds its 14 cells of the set mix ([llength $mix_faults] faults: [lrange $mix_faults 0 4])"

# Reach of the nearest cluster center, over every placed standard cell
set reach_dbu [expr {$spare_reach * $dbu}]
set reached 0
set worst -1
set worst_cell ""
set worst_cluster ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [dict exists $spare_names [$inst getName]] \
      || [regexp -nocase {^(TAPCELL|WELLTAP|FILL|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  set nearest_cluster ""
  foreach center $centers {
    lassign $center number center_x center_y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $number
    }
  }
  incr reached
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
result [expr {$cluster_count > 0 && $reached > 0 && $worst <= $reach_dbu}] \
  [format "%d placed cells within %.0f um of a cluster center (worst %.2f um, %s to cluster %s)" \
     $reached $spare_reach [um $worst] $worst_cell $worst_cluster]

# Ties, open outputs and tie nets
set tie_faults {}
set open_faults {}
set tie_net_faults {}
dict for {number members} $clusters {
  foreach {role master tie} $spare_mix {
    if {![dict exists $members $role]} continue
    set inst [dict get $members $role]
    set tie_net "spare_${number}_$tie"
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      if {[$iterm isInputSignal]} {
        if {$pin in {CLK SE SI}} continue
        if {$net ne $tie_net} { lappend tie_faults "[$inst getName]/$pin on '$net'" }
      } elseif {[$iterm isOutputSignal]} {
        if {[string match tie_* $role]} {
          if {$net ne $tie_net} { lappend tie_faults "[$inst getName]/$pin on '$net'" }
        } elseif {![string match flop_* $role] && $net ne "" \
                  && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
          lappend open_faults "[$inst getName]/$pin on $net"
        }
      }
    }
  }
  foreach tie {high low} {
    set name "spare_${number}_$tie"
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend tie_net_faults "$name missing"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers "$owner/[[$iterm getMTerm] getName]"
      } elseif {![string match "spare_${number}_*" $owner]} {
        lappend tie_net_faults "$name reaches $owner"
      }
    }
    if {$drivers ne [list "spare_${number}_tie_$tie/[expr {$tie eq "high" ? "H" : "L"}]"]} {
      lappend tie_net_faults "$name driven by '$drivers'"
    }
    if {[llength [$net getBTerms]] > 0} { lappend tie_net_faults "$name reaches a port" }
  }
}
result [expr {$cluster_count > 0 && [llength $tie_faults] == 0}] \
  "spare inputs on their own cluster's tie nets ([llength $tie_faults] apart: [lrange $tie_faults 0 4])"
result [expr {$cluster_count > 0 && [llength $tie_net_faults] == 0}] \
  "tie nets driven by their own tie cell alone ([llength $tie_net_faults] faults: [lrange $tie_net_faults 0 4])"
result [expr {$cluster_count > 0 && [llength $open_faults] == 0}] \
  "spare gate outputs open ([llength $open_faults] connected: [lrange $open_faults 0 4])"

# Scan enable, chain place and clock of the spare flops
set spare_flops {}
dict for {number members} $clusters {
  foreach role {flop_0 flop_1} {
    if {[dict exists $members $role]} { lappend spare_flops [dict get $members $role] }
  }
}
set enable_faults {}
set link_faults {}
set clock_faults {}
foreach inst $spare_flops {
  set name [$inst getName]
  lassign [net_source [[$inst findITerm SE] getNet]] kind source inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
    lappend enable_faults "$name from $kind '$source'"
  }
  lassign [net_source [[$inst findITerm SI] getNet]] kind source inversions
  set from_flop [expr {$kind eq "cell" && [regexp {^\S+/QN SDF} $source]}]
  set from_port [expr {$kind eq "port" && [string match scan_in* $source]}]
  if {!($from_flop || $from_port)} {
    lappend link_faults "$name SI from $kind '$source'"
  } elseif {![dict exists $on_chain $name] || [dict get $on_chain $name] == $chains - 1} {
    lappend link_faults "$name off the core chains"
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] kind source inversions
  if {$kind ne "port" || $source ne "core_clk" || $inversions % 2} {
    lappend clock_faults "$name from $kind '$source'"
  }
}
set flop_count [llength $spare_flops]
result [expr {$flop_count > 0 && [llength $enable_faults] == 0}] \
  "$flop_count spare flops with SE on scan_en ([llength $enable_faults] apart: [lrange $enable_faults 0 2])"
result [expr {$flop_count > 0 && [llength $link_faults] == 0}] \
  "spare flops linked into the core chains ([llength $link_faults] apart: [lrange $link_faults 0 2])"
result [expr {$flop_count > 0 && [llength $clock_faults] == 0}] \
  "spare flops clocked from core_clk through no clock gate ([llength $clock_faults] apart: [lrange $clock_faults 0 2])"

# Chain list of the stitching, when one is given
if {![info exists ::env(CHECK_CHAINS)] || $::env(CHECK_CHAINS) eq ""} {
  puts "info  no chain list given, so spare flops were checked on the DEF's chains alone"
} elseif {[catch {open $::env(CHECK_CHAINS)} handle]} {
  result 0 "chain list $::env(CHECK_CHAINS) readable"
} else {
  set listed [dict create]
  set list_lengths [dict create]
  set unparsed {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\d+) (\S+) (\d+) (\S+)$} [string trim $line] -> chain domain index name]} {
      lappend unparsed $line
      continue
    }
    dict set listed $name [list $chain $domain]
    dict incr list_lengths $chain
  }
  close $handle
  set list_longest 0
  dict for {chain length} $list_lengths {
    if {$length > $list_longest} { set list_longest $length }
  }
  result [expr {[dict size $listed] > 0 && [llength $unparsed] == 0 && $list_longest <= $chain_limit}] \
    "chain list of [dict size $listed] flops in [dict size $list_lengths] chains, longest $list_longest of $chain_limit\
 ([llength $unparsed] unparsed lines: [lrange $unparsed 0 1])"
  set list_faults {}
  foreach inst $spare_flops {
    set name [$inst getName]
    if {![dict exists $listed $name]} {
      lappend list_faults "$name not listed"
      continue
    }
    lassign [dict get $listed $name] chain domain
    if {$domain ne "core_clk" || ![dict exists $on_chain $name] || [dict get $on_chain $name] != $chain} {
      lappend list_faults "$name listed on chain $chain ($domain)"
    }
  }
  result [expr {$flop_count > 0 && [llength $list_faults] == 0}] \
    "spare flops listed on their core chains ([llength $list_faults] apart: [lrange $list_faults 0 2])"
}

# ----------------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------------

# At most 32% of the cells are SLVT, and no SLVT flop drives an SRAM input.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= $slvt_share}] [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $cells]

set fast_bank {}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    # Walk back through buffers and inverters to the register.
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set source ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set source [$driver getInst] }
      }
      if {$source eq ""} break
      set master [[$source getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        if {[regexp {^(SDF|DFF).*_SL$} $master]} { lappend fast_bank [$source getName] }
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
}
result [expr {[llength $fast_bank] == 0}] "bank registers off SLVT ([llength $fast_bank] SLVT flops drive SRAM inputs)"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set config [read [open $project/flow/config.mk]]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value ""
  regexp "export\\s+$variable\\s*=\\s*(\\S+)" $config -> value
  result [expr {$value in $signal_layers}] "$variable = $value in the flow settings"
}
regexp {export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
result [expr {$top_layer eq "M7"}] "signals end at $top_layer"

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} { lappend high [$bterm getName] }
    }
  }
}
result [expr {[llength $high] == 0}] "pins on M1 to M7 only ([llength $high] above)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures violations"
  exit 1
}
puts "check_floorplan: all targets met"
