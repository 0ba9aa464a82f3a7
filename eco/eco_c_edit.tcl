# ----------------------------------------------------------------------------
# eco_c_edit.tcl
# Stepping C connections on spare cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]

proc find_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 971 "[llength $found] flops match $pattern." }
  return [lindex $found 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_flop {inst} { return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] }

# ----------------------------------------------------------------------------
# Registers and nets of stepping B
# ----------------------------------------------------------------------------

set unit_prefix u_scheduler.u_load_release.
set groups_flop  [find_flop {^u_csr\.load_groups}]
set take_flop    [find_flop {^u_scheduler\.u_load_release\.take\\?\[0\\?\]}]
set pending_flop [find_flop {^u_scheduler\.context_valid_q\\?\[7\\?\]}]

# The flops have only QN, so these nets carry the inverse of each register.
set groups_n_net  [[$groups_flop findITerm QN] getNet]
set take_n_net    [[$take_flop findITerm QN] getNet]
set pending_n_net [[$pending_flop findITerm QN] getNet]

# The unit's restart has no name of its own after synthesis. The nets that
# carry it, in either polarity, were found by comparing simulation traces of
# the RTL and the routed netlist, and come as NAME:true or NAME:inverse.
set restart_nets {}
foreach entry $::env(ECO_RESTART_NETS) {
  lassign [split $entry :] name polarity
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 972 "No net $name." }
  lappend restart_nets [list $net [expr {$polarity eq "true"}]]
}
if {![llength $restart_nets]} { utl::error FLW 972 "No net carries restart." }
lassign [lindex $restart_nets 0] restart_net restart_true

# ----------------------------------------------------------------------------
# Loads of LOAD_GROUPS
# ----------------------------------------------------------------------------

# Nets of a buffer and inverter tree, with their polarity
proc tree_nets {net polarity} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set out [output_of [$iterm getInst]]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    if {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[tree_nets [$out getNet] $polarity]
    } elseif {[string match INV* $master]} {
      lappend found {*}[tree_nets [$out getNet] [expr {1 - $polarity}]]
    }
  }
  return $found
}

# The take pair's D gate ORs the reset into ~LOAD_GROUPS, and synthesis
# shares its output with other logic of the unit. Its reset input is the
# one that does not come from the bit.
set take_d_gate [[driver [[$take_flop findITerm D] getNet]] getInst]
if {![string match OR2* [[$take_d_gate getMaster] getName]]} {
  utl::error FLW 983 "The take pair's D gate is [[$take_d_gate getMaster] getName], not an OR2."
}

# Buffers and inverters pass the bit on, and so does the take pair's OR2,
# whose loads see the bit with the reset folded in. Each other input pin on
# the way is a load, kept with the polarity in which it sees the bit (1 for
# true) and whether the reset is folded in.
proc loads_of {net polarity folded} {
  global take_d_gate
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[loads_of [[output_of $inst] getNet] $polarity $folded]
    } elseif {[string match INV* $master]} {
      lappend loads {*}[loads_of [[output_of $inst] getNet] [expr {1 - $polarity}] $folded]
    } elseif {$inst eq $take_d_gate} {
      lappend loads {*}[loads_of [[output_of $inst] getNet] $polarity 1]
    } elseif {[regexp {^u_scheduler\.u_load_release\.take} [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      continue
    } else {
      lappend loads [list $iterm $polarity $net $folded]
    }
  }
  return $loads
}

# Registers that a pin reaches through gates
proc endpoints {iterm} {
  set seen [dict create]
  set flops [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getId]]} continue
    dict set seen [$inst getId] 1
    if {[is_flop $inst]} {
      dict set flops [$inst getName] $inst
      continue
    }
    set out [output_of $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    if {[llength [[$out getNet] getBTerms]]} { dict set flops port 1 }
    foreach sink [[$out getNet] getITerms] {
      if {![$sink isOutputSignal]} { lappend queue [$sink getInst] }
    }
  }
  return $flops
}

set unit_loads {}
foreach load [loads_of $groups_n_net 0 0] {
  lassign $load iterm polarity net
  set reached [dict keys [endpoints $iterm]]
  set inside 0
  foreach name $reached { if {[string first $unit_prefix $name] == 0} { incr inside } }
  if {$inside == 0} continue
  if {$inside != [llength $reached]} {
    utl::error FLW 973 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches the unit and other registers."
  }
  lappend unit_loads $load
}
utl::info FLW 974 "LOAD_GROUPS has [llength $unit_loads] loads in the load release unit."

# ----------------------------------------------------------------------------
# Rows of each load
# ----------------------------------------------------------------------------

# The unit's registers take the restart row while restart is 1 and the hold
# and go rows otherwise. Each load is classed by the restart value under
# which it can change a register's next state. The whole logic in front of
# the unit's registers is evaluated back to registers and ports, on random
# register values, so that restart and the loads' side inputs keep their
# true relation.
set targets [dict create]
foreach load $unit_loads {
  dict for {name inst} [endpoints [lindex $load 0]] { dict set targets $name $inst }
}

set gates [dict create]
set queue {}
dict for {name inst} $targets { lappend queue [[$inst findITerm D] getNet] }
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set source [driver $net]
  if {$source eq ""} continue
  set inst [$source getInst]
  if {[is_flop $inst] || [dict exists $gates [$inst getName]]} continue
  dict set gates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend queue [$iterm getNet]
  }
}

set net_id [dict create]
proc id_of {net} {
  global net_id
  set name [$net getName]
  if {![dict exists $net_id $name]} { dict set net_id $name [dict size $net_id] }
  return [dict get $net_id $name]
}

# Each gate becomes an expression over its pins' values.
set compiled [dict create]
set driven [dict create]
dict for {name inst} $gates {
  set out [output_of $inst]
  set master [[$inst getMaster] getName]
  set function ""
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
    if {[get_property $pin name] eq [[$out getMTerm] getName]} { set function [get_property $pin function] }
  }
  if {$function eq ""} {
    switch -glob -- $master {
      TIEHI*  { set function 1 }
      TIELO*  { set function 0 }
      default { utl::error FLW 975 "No function for $name ($master)." }
    }
  }
  set expression [string map {* & + | ! !} $function]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set expression [regsub -all "\\m${pin}\\M" $expression "\$pinvalue([$iterm getId])"]
    lappend pins [list [$iterm getId] [id_of [$iterm getNet]]]
  }
  dict set driven [id_of [$out getNet]] $name
  dict set compiled $name [list [id_of [$out getNet]] $pins $expression]
}

# Gates in order of evaluation
set ordered {}
set placed [dict create]
set pending [dict keys $compiled]
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    set ready 1
    foreach pin [lindex [dict get $compiled $name] 1] {
      set input [lindex $pin 1]
      if {[dict exists $driven $input] && ![dict exists $placed [dict get $driven $input]]} { set ready 0 }
    }
    if {$ready} {
      lappend ordered $name
      dict set placed $name 1
    } else {
      lappend waiting $name
    }
  }
  if {[llength $waiting] == [llength $pending]} { utl::error FLW 976 "The logic in front of the unit's registers forms a loop." }
  set pending $waiting
}
utl::info FLW 987 "[llength $ordered] gates in front of [dict size $targets] registers of the unit."

proc evaluate {names} {
  global compiled value pinvalue override
  foreach name $names {
    lassign [dict get $compiled $name] out pins expression
    foreach pin $pins {
      lassign $pin iterm input
      set pinvalue($iterm) [expr {[info exists override($iterm)] ? $override($iterm) : $value($input)}]
    }
    set value($out) [expr "($expression) & 1"]
  }
}

# The take pair is left out, because it takes its next value from a spare
# gate of its own.
proc state {} {
  global targets value
  set bits {}
  dict for {name inst} $targets {
    if {[regexp {^u_scheduler\.u_load_release\.take} $name]} continue
    lappend bits $value([id_of [[$inst findITerm D] getNet]])
  }
  return $bits
}

# Gates after each load, in evaluation order
foreach load $unit_loads {
  set iterm [lindex $load 0]
  set after [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[is_flop $inst] || [dict exists $after [$inst getName]]} continue
    if {![dict exists $compiled [$inst getName]]} continue
    dict set after [$inst getName] 1
    foreach sink [[[output_of $inst] getNet] getITerms] {
      if {![$sink isOutputSignal]} { lappend queue [$sink getInst] }
    }
  }
  set cone([$iterm getId]) {}
  foreach name $ordered {
    if {[dict exists $after $name]} { lappend cone([$iterm getId]) $name }
  }
  set row([$iterm getId]) {}
}

expr {srand(7)}
set restart_id [id_of $restart_net]
set samples(0) 0
set samples(1) 0
for {set sample 0} {$sample < 4000} {incr sample} {
  array unset override
  dict for {name id} $net_id {
    if {![dict exists $driven $id]} { set value($id) [expr {int(rand() * 2)}] }
  }
  evaluate $ordered
  set restart [expr {$restart_true ? $value($restart_id) : 1 - $value($restart_id)}]
  incr samples($restart)
  set reference [state]
  foreach load $unit_loads {
    set id [[lindex $load 0] getId]
    set override($id) [expr {1 - $pinvalue($id)}]
    evaluate $cone($id)
    if {[state] ne $reference && $restart ni $row($id)} { lappend row($id) $restart }
    unset override($id)
    evaluate $cone($id)
  }
}
utl::info FLW 988 "Rows classed on $samples(0) samples with restart 0 and $samples(1) with restart 1."
if {$samples(0) < 50 || $samples(1) < 50} { utl::error FLW 989 "Too few samples of each restart value to class the loads." }

# take[0] in its true polarity, from an inverter on its QN net
set take_net ""
foreach iterm [$take_n_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { set take_net [[output_of [$iterm getInst]] getNet] }
}
if {$take_net eq ""} { utl::error FLW 978 "No inverter gives take\[0\] in its true polarity." }

# A load that reaches only the take pair is left alone.
set plan {}
foreach load $unit_loads {
  lassign $load iterm polarity net folded
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set rows $row([$iterm getId])
  if {$rows eq "1"} {
    set target [expr {$polarity ? "groups_restart" : "groups_restart_n"}]
    if {$folded} { set target [expr {$polarity ? "pending_next" : "pending_next_n"}] }
  } elseif {$rows eq "0"} {
    set target [expr {$polarity ? "take_n" : "take"}]
    if {$folded} { set target [expr {$polarity ? "hold_n" : "hold"}] }
  } elseif {$rows eq ""} {
    set target none
  } else {
    # The take pair's next value is this term for both rows at once. It
    # carries the reset too, which changes nothing for a load whose own net
    # does not, because every register of the unit takes its reset value
    # then.
    set target [expr {$polarity ? "take_next_n" : "take_next"}]
  }
  lappend plan [list $iterm $target]
  utl::info FLW 981 "$where ([expr {$polarity ? "true" : "inverse"}][expr {$folded ? ", with reset" : ""}]) acts with restart {$rows}: $target"
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Clusters are taken in order of distance from the loads' mean place.
set sum_x 0
set sum_y 0
foreach load $unit_loads {
  set box [[[lindex $load 0] getInst] getBBox]
  set sum_x [expr {$sum_x + [$box xCenter]}]
  set sum_y [expr {$sum_y + [$box yCenter]}]
}
set target_x [expr {$sum_x / [llength $unit_loads]}]
set target_y [expr {$sum_y / [llength $unit_loads]}]

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
  dict set clusters $cluster $role $inst
}
set order {}
dict for {cluster cells} $clusters {
  set box [[dict get $cells aoi22] getBBox]
  lappend order [list $cluster [expr {abs([$box xCenter] - $target_x) + abs([$box yCenter] - $target_y)}]]
}
set order [lsort -real -index 1 $order]
set dbu [$block getDbUnitsPerMicron]
foreach entry [lrange $order 0 1] {
  utl::info FLW 982 [format "Cluster %s is %.1f um from the loads." [lindex $entry 0] [expr {[lindex $entry 1] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

set changes [open $::env(ECO_CHANGES) w]
set touched [dict create]

proc note_loss {net iterm} {
  global changes touched
  set box [$iterm getBBox]
  puts $changes "lost [$net getName] M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  dict set touched [$net getName] $net
}

# Spares and their tie nets are dont_touch, which refuses a new connection,
# so each is released around its own.
proc move_pin {iterm net} {
  global changes touched
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_loss $old $iterm
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  puts $changes "gained [$net getName]"
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global changes touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  puts $changes "new $name"
  dict set touched $name $net
  return $net
}

proc output_net {inst name} {
  set net [new_net $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [output_of $inst] connect $net
  $inst setDoNotTouch $kept
  return $net
}

# A net that gains a pin is routed anew on M1 to M5, so it must have no wire
# on the held layers.
set held_nets [dict create]
set file [open $::env(ECO_HELD_NETS)]
while {[gets $file line] >= 0} { dict set held_nets $line 1 }
close $file

proc usable {net} {
  global held_nets
  return [expr {![dict exists $held_nets [string map {\\ {}} [$net getName]]]}]
}

proc require {net what} {
  if {![usable $net]} { utl::error FLW 991 "$what ([$net getName]) has wires on the held layers." }
  return $net
}

# Spares are taken from the nearest cluster that still has one of the kind,
# in the order in which the gates are made, most critical first.
set used {}
proc spare {kind {ranking ""}} {
  global clusters order used
  if {$ranking eq ""} { set ranking $order }
  foreach entry $ranking {
    set cells [dict get $clusters [lindex $entry 0]]
    foreach role [list $kind ${kind}_0 ${kind}_1] {
      if {![dict exists $cells $role]} continue
      set inst [dict get $cells $role]
      if {$inst in $used} continue
      lappend used $inst
      return $inst
    }
  }
  utl::error FLW 992 "No spare $kind is left."
}

# Reset, from the nearest branch of its buffer tree without held wires
set reset_net ""
foreach iterm [$take_d_gate getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set on_tree 0
  foreach entry [tree_nets $groups_n_net 0] { if {[lindex $entry 0] eq [$iterm getNet]} { set on_tree 1 } }
  if {!$on_tree} { set reset_net [$iterm getNet] }
}
if {$reset_net eq ""} { utl::error FLW 990 "The take pair's D gate has no reset input." }

set root $reset_net
set root_polarity 1
while {1} {
  set source [driver $root]
  if {$source eq ""} break
  set master [[[$source getInst] getMaster] getName]
  if {![regexp {^(BUF|HB|INV)} $master]} break
  if {[string match INV* $master]} { set root_polarity [expr {1 - $root_polarity}] }
  set root [[[$source getInst] findITerm A] getNet]
}
set near_box [[dict get [dict get $clusters [lindex $order 0 0]] aoi22] getBBox]
set best ""
foreach entry [tree_nets $root $root_polarity] {
  lassign $entry net polarity
  if {!$polarity || ![usable $net]} continue
  set distance inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {min($distance, abs([$box xCenter] - [$near_box xCenter]) + abs([$box yCenter] - [$near_box yCenter]))}]
  }
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} { utl::error FLW 985 "No branch of the reset tree is free of held-layer wires." }
set reset_net $best
utl::info FLW 986 [format "Reset taken from %s, %.1f um from the nearest cluster." [$reset_net getName] [expr {$best_distance / double($dbu)}]]

# take[0] in its true polarity, from an existing inverter without held
# wires, or else from a spare one
require $take_n_net "take\[0\] QN"
set take_net ""
foreach iterm [$take_n_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [usable [[output_of $inst] getNet]]} {
    set take_net [[output_of $inst] getNet]
  }
}
require $pending_n_net "pending context valid QN"

# LOAD_GROUPS in the polarity of its QN, from the first net of its buffer
# and inverter tree without held wires, or else through a spare inverter
# from one of the other polarity.
set groups_source ""
foreach entry [tree_nets $groups_n_net 0] {
  lassign $entry net polarity
  if {![usable $net]} continue
  if {$polarity == 0} {
    set groups_source $net
    set groups_polarity 0
    break
  }
  if {$groups_source eq ""} {
    set groups_source $net
    set groups_polarity 1
  }
}
if {$groups_source eq ""} { utl::error FLW 991 "LOAD_GROUPS QN ([$groups_n_net getName]) and its tree have wires on the held layers." }
if {$groups_polarity} {
  set groups_source_inverter [spare inv]
  set groups_n_net [output_net $groups_source_inverter eco_c_groups_n]
  move_pin [$groups_source_inverter findITerm A] $groups_source
} else {
  set groups_n_net $groups_source
}
utl::info FLW 999 "LOAD_GROUPS QN is taken from [$groups_n_net getName]."

# Next take pair, restart ? ~groups_restart : take[0], forced to 1 by the
# reset. The pending copy's next value already holds the reset, and a NOR2
# clears the hold term, so that one AOI22 drives the pair's D pins and the
# late restart meets only that gate and an inverter.
# Restart comes late from the conflict loop, so its true polarity is taken
# from the buffer output on which it arrives first at SS, which adds the
# new loads to no gate of the loop, and its inverse from a spare inverter
# beside the mux. The synthesized inverse hangs behind a hold buffer.
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Where every buffer output of restart has held wires, the true polarity is
# taken from the loop's own gate and always carried by a spare buffer, so
# that the loop gains one small input and no wire.
set restart_pos ""
set restart_repeated 0
foreach kinds {{BUF*} {*}} {
  foreach entry $restart_nets {
    lassign $entry net polarity
    if {!$polarity || ![usable $net]} continue
    set source [driver $net]
    if {![string match $kinds [[[$source getInst] getMaster] getName]]} continue
    set pin [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]
    set arrival ""
    set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set arrival [get_property $point arrival] }
    }
    if {$arrival eq ""} continue
    utl::info FLW 996 [format "Restart on %s (%s) arrives at %.1f ps." [$net getName] [[[$source getInst] getMaster] getName] $arrival]
    if {$restart_pos eq "" || $arrival < $restart_arrival} {
      set restart_pos $net
      set restart_arrival $arrival
    }
  }
  if {$restart_pos ne ""} break
  set restart_repeated 1
}
if {$restart_pos eq ""} { utl::error FLW 994 "No net of restart in its true polarity is free of held wires." }

# Spares are ranked by distance from the cell whose pins they join, so that
# the gates behind the late restart and behind take[1] stand by the take
# pair, and the handover select by the context registers.
proc near_point {x y} {
  global clusters
  set ranking {}
  dict for {cluster cells} $clusters {
    set center [[dict get $cells aoi22] getBBox]
    lappend ranking [list $cluster [expr {abs([$center xCenter] - $x) + abs([$center yCenter] - $y)}]]
  }
  return [lsort -real -index 1 $ranking]
}

proc near {inst} {
  set box [$inst getBBox]
  return [near_point [$box xCenter] [$box yCenter]]
}

set take_gate [spare aoi22 [near $take_flop]]
set hold_gate [spare nor2 [near $take_flop]]

# Where the chosen net starts far from the multiplexer, a spare buffer of the
# cluster nearest its driver carries restart over, so that the long wire
# loads the spare buffer and not the loop's own chain.
set source_inst [[driver $restart_pos] getInst]
set source_box [$source_inst getBBox]
set mux_box [$take_gate getBBox]
set reach_to_mux [expr {(abs([$source_box xCenter] - [$mux_box xCenter]) + abs([$source_box yCenter] - [$mux_box yCenter])) / double($dbu)}]
if {$reach_to_mux > 20.0 || $restart_repeated} {
  set repeater [spare buf [near $source_inst]]
  set repeated [output_net $repeater eco_c_restart]
  move_pin [$repeater findITerm A] $restart_pos
  utl::info FLW 997 [format "Restart is %.1f um from the multiplexer and is carried by %s." $reach_to_mux [$repeater getName]]
  set restart_pos $repeated
}

set restart_inverter [spare inv [near $take_flop]]
set restart_n [output_net $restart_inverter eco_c_restart_n]
move_pin [$restart_inverter findITerm A] $restart_pos
utl::info FLW 995 "Restart from [$restart_pos getName], its inverse from [$restart_inverter getName]."
set take_next [output_net $take_gate eco_c_take_next]
set hold_n [output_net $hold_gate eco_c_take_hold_n]

# Inverses that loads with the reset folded in may need
set inverse_of [dict create]
foreach {target source} [list take_next_n $take_next hold $hold_n] {
  if {[lsearch -index 1 $plan $target] < 0} continue
  set inverter [spare inv [near $take_flop]]
  dict set inverse_of $target [output_net $inverter eco_c_$target]
  move_pin [$inverter findITerm A] $source
}

# Pending context valid in its true polarity, made beside its register, so
# that the register's own net stays short
set pending_inverter [spare inv [near $pending_flop]]
set pending_net [output_net $pending_inverter eco_c_pending_valid]
move_pin [$pending_inverter findITerm A] $pending_n_net

# Pending copy, and the rule that a starting load takes
set pending_flop_spare [spare flop]
set pending_n_copy [require [[$pending_flop_spare findITerm QN] getNet] "spare flop QN"]
set groups_gate [spare aoi22]
set groups_inverter [spare inv]
set pending_gate [spare nor2]
set pending_far_inverter [spare inv]

set pending_far_n [output_net $pending_far_inverter eco_c_pending_valid_n]
move_pin [$pending_far_inverter findITerm A] $pending_net

set groups_restart [output_net $groups_gate eco_c_groups_restart]
move_pin [$groups_gate findITerm A1] $pending_net
move_pin [$groups_gate findITerm A2] $pending_n_copy
move_pin [$groups_gate findITerm B1] $pending_far_n
move_pin [$groups_gate findITerm B2] $groups_n_net

set groups_restart_n [output_net $groups_inverter eco_c_groups_restart_n]
move_pin [$groups_inverter findITerm A] $groups_restart

# The spare flop has no reset pin, so the reset term clears its D.
set pending_next [output_net $pending_gate eco_c_pending_next]
move_pin [$pending_gate findITerm A] $groups_restart_n
move_pin [$pending_gate findITerm B] $reset_net
move_pin [$pending_flop_spare findITerm D] $pending_next
if {[lsearch -index 1 $plan pending_next_n] >= 0} {
  set inverter [spare inv]
  dict set inverse_of pending_next_n [output_net $inverter eco_c_pending_next_n]
  move_pin [$inverter findITerm A] $pending_next
}

if {$take_net eq ""} {
  set take_inverter [spare inv [near $take_flop]]
  set take_net [output_net $take_inverter eco_c_take]
  move_pin [$take_inverter findITerm A] $take_n_net
}
move_pin [$hold_gate findITerm A] $take_net
move_pin [$hold_gate findITerm B] $reset_net

move_pin [$take_gate findITerm A1] $restart_pos
move_pin [$take_gate findITerm A2] $pending_next
move_pin [$take_gate findITerm B1] $restart_n
move_pin [$take_gate findITerm B2] $hold_n
foreach flop [list $take_flop [find_flop {^u_scheduler\.u_load_release\.take\\?\[1\\?\]}]] {
  move_pin [$flop findITerm D] $take_next
}

# In the handover cycle the take pair still holds the rule of the load that
# ends, and its proceed bit, take[1], then serves element 0 of the pending
# load alone. The bit's QN net therefore carries
# handover ? groups_pending : ~take[1] from here on, selected by registers
# only (the active load at its last element and the pending context valid).
# The gates that QN fed, its buffer tree among them, move to that net and
# keep their places, and the scan path behind the flop stays as it is. An
# OAI22 gives the selection in this polarity, and a NAND2 with its inputs
# joined gives take[1] itself.
set take1_flop [find_flop {^u_scheduler\.u_load_release\.take\\?\[1\\?\]}]
set take1_n_net [require [[$take1_flop findITerm QN] getNet] "take\[1\] QN"]
set at_last_flop [find_flop {^u_scheduler\.write_at_last_q\\?\[3\\?\]}]
set at_last_n_net [require [[$at_last_flop findITerm QN] getNet] "load at its last element QN"]
set take1_loads {}
foreach iterm [$take1_n_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_* [[$iterm getInst] getName]]} continue
  lappend take1_loads $iterm
}

# The select is made beside the context registers and carried to the take
# pair by a spare buffer half way, and its inverse is made there by a NAND2
# with its inputs joined, so that no x1 gate drives the long wire alone.
set handover_gate [spare nor2 [near $pending_flop]]
set take1_gate [spare oai22 [near $take1_flop]]
set take1_copy [spare nand2 [near $take1_flop]]
set handover_inverter [spare nand2 [near $take1_flop]]

set handover_source [output_net $handover_gate eco_c_handover_source]
move_pin [$handover_gate findITerm A] $at_last_n_net
move_pin [$handover_gate findITerm B] $pending_n_net
set from [$handover_gate getBBox]
set to [$take1_flop getBBox]
set handover_repeater [spare buf [near_point [expr {([$from xCenter] + [$to xCenter]) / 2}] [expr {([$from yCenter] + [$to yCenter]) / 2}]]]
set handover [output_net $handover_repeater eco_c_handover]
move_pin [$handover_repeater findITerm A] $handover_source
set handover_n [output_net $handover_inverter eco_c_handover_n]
move_pin [$handover_inverter findITerm A] $handover
move_pin [$handover_inverter findITerm B] $handover
set take1_net [output_net $take1_copy eco_c_take1]
move_pin [$take1_copy findITerm A] $take1_n_net
move_pin [$take1_copy findITerm B] $take1_n_net

set take1_out_n [output_net $take1_gate eco_c_take1_out_n]
move_pin [$take1_gate findITerm A1] $handover_n
move_pin [$take1_gate findITerm A2] $pending_n_copy
move_pin [$take1_gate findITerm B1] $handover
move_pin [$take1_gate findITerm B2] $take1_net
foreach iterm $take1_loads { move_pin $iterm $take1_out_n }
utl::info FLW 998 "take\[1\] QN had [llength $take1_loads] loads, moved behind the handover select."

# Loads of the unit, by row and polarity
set targets_of [dict merge [dict create groups_restart $groups_restart groups_restart_n $groups_restart_n \
  take_n $take_n_net take $take_net pending_next $pending_next hold_n $hold_n take_next $take_next] $inverse_of]
foreach entry $plan {
  lassign $entry iterm target
  if {$target eq "none"} continue
  if {![dict exists $targets_of $target]} { utl::error FLW 993 "No net is made for $target." }
  move_pin $iterm [dict get $targets_of $target]
}

# Every pin left on a net that lost one anchors the wires that stay.
close $changes
set changes [open $::env(ECO_CHANGES) a]
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $changes "kept $name M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $changes

utl::info FLW 984 "Spares used: [join [lmap inst $used { $inst getName }] {, }]."
write_def $::env(ECO_PATCHED_DEF)
