# ----------------------------------------------------------------------------
# check_clock.tcl
# SRAM clock lead and port register skew at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
read_spef $::env(CHECK_SPEF)

set corner       $::env(CHECK_CORNER)
set lead_limit   50.0
set skew_limit   30.0
set failures     0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc flop_clock_pins {prefix} {
  set pins {}
  foreach cell [all_registers -cells] {
    if {![string equal -length [string length $prefix] $prefix [get_full_name $cell]]} continue
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    lappend pins [get_pins [get_full_name $cell]/CLK]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# SRAM clock ahead of its bank registers
# ----------------------------------------------------------------------------

# The latest SRAM clock against the earliest bank register clock, each with
# its derate, as the hold check at the SRAM inputs sees them. The plan asks
# for the lead at FF, where it is smallest.
set least_lead ""
set least_bank ""
for {set bank 0} {$bank < 16} {incr bank} {
  set sram_late [get_property [get_pins "gen_bank\[$bank\].u_bank.u_sram/clk"] arrival_max_rise]
  set registers_early ""
  foreach pin [flop_clock_pins "gen_bank\[$bank\].u_bank."] {
    set arrival [get_property $pin arrival_min_rise]
    if {$registers_early eq "" || $arrival < $registers_early} { set registers_early $arrival }
  }
  if {$registers_early eq ""} {
    result 0 "bank $bank has no register"
    continue
  }
  set lead [expr {$registers_early - $sram_late}]
  if {$least_lead eq "" || $lead < $least_lead} {
    set least_lead $lead
    set least_bank $bank
  }
}
if {$corner eq "FF"} {
  result [expr {$least_lead ne "" && $least_lead >= $lead_limit}] \
    [format "SRAM clock at least %.0f ps ahead of its bank registers at %s (least %.1f ps, bank %s)" \
       $lead_limit $corner $least_lead $least_bank]
} else {
  puts [format "info  SRAM clock ahead of its bank registers by at least %.1f ps at %s (bank %s)" \
          $least_lead $corner $least_bank]
}

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------

# Registers behind the block's data ports, each against the mean arrival of
# every core_clk flop, late against late and early against early.
set late_sum  0.0
set early_sum 0.0
set flops     0
foreach pin [flop_clock_pins ""] {
  if {[get_full_name [get_property $pin clocks]] ne "core_clk"} continue
  set late_sum  [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
  incr flops
}
set late_mean  [expr {$late_sum / $flops}]
set early_mean [expr {$early_sum / $flops}]

set inputs  [get_ports {op_* wb_* ld_* st_* seq_*} -filter "direction == input"]
set outputs [get_ports {op_* wb_* ld_* st_* seq_*} -filter "direction == output"]
set port_registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                           [get_fanin -to $outputs -startpoints_only -only_cells]]
set farthest 0.0
set farthest_name ""
set count 0
foreach cell [lsort -unique $port_registers] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set pin [get_pins [get_full_name $cell]/CLK]
  incr count
  foreach distance [list [expr {abs([get_property $pin arrival_max_rise] - $late_mean)}] \
                         [expr {abs([get_property $pin arrival_min_rise] - $early_mean)}]] {
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [get_full_name $cell]
    }
  }
}
result [expr {$count > 1000 && $farthest <= $skew_limit}] \
  [format "%d port registers within %.0f ps of the mean core_clk arrival at %s (farthest %.1f ps, %s)" \
     $count $skew_limit $corner $farthest $farthest_name]

if {$failures > 0} { exit 1 }
