# ----------------------------------------------------------------------------
# report_paths.tcl
# Slow corner paths of the timing budgets
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_ODB) $::env(PATHS_SDC)

estimate_parasitics -placement

set report [open $::env(PATHS_REPORT) w]
set north_delay 470
set mask_port 8

proc registers {prefix} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string first $prefix [get_full_name $cell]] == 0} { lappend cells $cell }
  }
  return $cells
}

proc picoseconds {time} {
  return [format %.1f [expr {$time * 1e12}]]
}

# Manhattan distance in um between the start and end pins of a path
proc distance {from to} {
  set points {}
  foreach pin [list $from $to] {
    if {[$pin is_top_level_port]} {
      set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    }
    lappend points $x $y
  }
  lassign $points x0 y0 x1 y1
  return [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
}

# Worst path of a group as one table row, and its full report below.
proc budget_row {name from to} {
  global report
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $report [format "%-34s %10s %10s %8s  %s" $name none none "" "no path"]
    return
  }
  set end [lindex $ends 0]
  set start_inst [[$end startpoint] instance]
  set end_inst   [[$end endpoint] instance]
  set start_name [get_full_name [expr {[[$end startpoint] is_top_level_port] ? [$end startpoint] : $start_inst}]]
  puts $report [format "%-34s %10s %10s %8s  %s -> %s" $name [picoseconds [$end slack]] \
    [picoseconds [$end data_arrival_time]] [distance [$end startpoint] [$end endpoint]] \
    $start_name [get_full_name $end_inst]]
  return $end
}

set scheduler [registers u_scheduler.]
puts $report [format "%-34s %10s %10s %8s  %s" Group "Slack(ps)" "Arrival" "um" "Worst path"]

# ----------------------------------------------------------------------------
# Conflict loop
# ----------------------------------------------------------------------------

set loop [budget_row "scheduler to scheduler" $scheduler $scheduler]

# ----------------------------------------------------------------------------
# Grant to bank registers
# ----------------------------------------------------------------------------

set grant {}
for {set bank 0} {$bank < 16} {incr bank} {
  set end [budget_row "scheduler to bank $bank" $scheduler [registers "gen_bank\[$bank\].u_bank."]]
  lappend grant $end
}

# ----------------------------------------------------------------------------
# Pins to scheduler
# ----------------------------------------------------------------------------

set inputs [get_ports {op_*_ready wb_*_valid}]
set pins [budget_row "op ready, wb valid to scheduler" $inputs $scheduler]
if {$pins ne ""} {
  puts $report [format "%-34s %10s %10s" "  inside the block" "" \
    [format %.1f [expr {[picoseconds [$pins data_arrival_time]] - $north_delay}]]]
}

# ----------------------------------------------------------------------------
# SRAM read to port registers
# ----------------------------------------------------------------------------

set ports [registers gen_skew\[]
for {set bank 0} {$bank < 16} {incr bank} {
  set sram [get_cells "gen_bank\[$bank\].u_bank.u_sram"]
  budget_row "SRAM $bank to any port" $sram $ports
}
set mask [registers "gen_skew\[$mask_port\]."]
for {set bank 0} {$bank < 16} {incr bank} {
  set sram [get_cells "gen_bank\[$bank\].u_bank.u_sram"]
  budget_row "SRAM $bank to mask port" $sram $mask
}

# ----------------------------------------------------------------------------
# Full reports of the worst paths
# ----------------------------------------------------------------------------

close $report
set groups [list $scheduler $scheduler $scheduler [registers gen_bank\[] $inputs $scheduler \
                 [get_cells gen_bank*.u_bank.u_sram] $ports]
foreach {from to} $groups {
  report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -format full_clock_expanded \
    -digits 1 >> $::env(PATHS_REPORT)
}
