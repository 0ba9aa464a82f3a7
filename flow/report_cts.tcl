# ----------------------------------------------------------------------------
# report_cts.tcl
# Clock tree figures and slack at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# The committed constraints, since the flow's copy names the slow libraries.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(CTS_REPORT) w]

# Clock pins of the flops whose names start with prefix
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
# Latency and skew
# ----------------------------------------------------------------------------

close $report
report_clock_latency -digits 1 >> $::env(CTS_REPORT)
report_clock_skew -setup -digits 1 >> $::env(CTS_REPORT)
report_clock_skew -hold -digits 1 >> $::env(CTS_REPORT)
set report [open $::env(CTS_REPORT) a]

# ----------------------------------------------------------------------------
# SRAM clock ahead of the bank registers
# ----------------------------------------------------------------------------

# The earliest bank register arrival against the latest SRAM arrival, both
# with their derates, as the hold check at the SRAM inputs sees them.
puts $report "\nBank  SRAM late  Registers early  Ahead (ps)"
set least_ahead ""
for {set bank 0} {$bank < 16} {incr bank} {
  set sram [get_pins "gen_bank\[$bank\].u_bank.u_sram/clk"]
  set sram_late [get_property $sram arrival_max_rise]
  set registers_early ""
  foreach pin [flop_clock_pins "gen_bank\[$bank\].u_bank."] {
    set arrival [get_property $pin arrival_min_rise]
    if {$registers_early eq "" || $arrival < $registers_early} { set registers_early $arrival }
  }
  set ahead [expr {$registers_early - $sram_late}]
  if {$least_ahead eq "" || $ahead < $least_ahead} { set least_ahead $ahead }
  puts $report [format "%4d  %9.1f  %15.1f  %10.1f" $bank $sram_late $registers_early $ahead]
}
puts $report [format "SRAM clock ahead of its bank registers by at least %.1f ps" $least_ahead]

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------

# Each port register's late and early arrival against the mean late and
# early arrival over every flop of core_clk.
set late_sum 0.0
set early_sum 0.0
set flops 0
foreach pin [flop_clock_pins ""] {
  if {[get_full_name [get_property $pin clocks]] ne "core_clk"} continue
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e6 || abs($early) > 1e6} continue
  set late_sum  [expr {$late_sum + $late}]
  set early_sum [expr {$early_sum + $early}]
  incr flops
}
set late_mean  [expr {$late_sum / $flops}]
set early_mean [expr {$early_sum / $flops}]

set inputs [get_ports {op_* wb_* ld_* st_* seq_*} -filter "direction == input"]
set outputs [get_ports {op_* wb_* ld_* st_* seq_*} -filter "direction == output"]
set port_registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                           [get_fanin -to $outputs -startpoints_only -only_cells]]
set late_farthest 0.0
set early_farthest 0.0
set late_name ""
set early_name ""
set count 0
foreach cell [lsort -unique $port_registers] {
  if {[get_full_name $cell] eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set pin [get_pins [get_full_name $cell]/CLK]
  incr count
  set late  [expr {abs([get_property $pin arrival_max_rise] - $late_mean)}]
  set early [expr {abs([get_property $pin arrival_min_rise] - $early_mean)}]
  if {$late > $late_farthest} { set late_farthest $late; set late_name [get_full_name $cell] }
  if {$early > $early_farthest} { set early_farthest $early; set early_name [get_full_name $cell] }
}
puts $report [format "\nMean core_clk arrival over %d flops: %.1f ps late, %.1f ps early (mean_clock_arrival: %.1f ps)" \
  $flops $late_mean $early_mean [mean_clock_arrival core_clk]]
puts $report [format "%d port registers, farthest from the mean %.1f ps late (%s), %.1f ps early (%s)" \
  $count $late_farthest $late_name $early_farthest $early_name]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_cells }
}
puts $report "Hold buffers: $hold_cells\n"
close $report

report_worst_slack -max -digits 1 >> $::env(CTS_REPORT)
report_tns -max -digits 1 >> $::env(CTS_REPORT)
report_worst_slack -min -digits 1 >> $::env(CTS_REPORT)
report_tns -min -digits 1 >> $::env(CTS_REPORT)

report_checks -path_delay min -through [get_pins gen_bank*.u_bank.u_sram/*_in*] -format full_clock_expanded \
  -digits 1 >> $::env(CTS_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(CTS_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(CTS_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(CTS_REPORT)

# ----------------------------------------------------------------------------
# Views of the stage
# ----------------------------------------------------------------------------

if {[info exists ::env(CTS_DEF)]} {
  write_def $::env(CTS_DEF)
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(CTS_NETLIST)
}
