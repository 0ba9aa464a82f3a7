# ----------------------------------------------------------------------------
# cts_post.tcl
# SRAM branch, bank register delay and repair at both corners
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Early SRAM branch
# ----------------------------------------------------------------------------

# A tap at the clock port drives a shallow tree of its own to the 16 SRAM
# clock pins, so the SRAMs clock ahead of their bank registers and meet their
# 50 ps input hold without hold buffers in the channels.
set root   [[$block findBTerm core_clk] getNet]
set branch [odb::dbNet_create $block sram_clock]
$branch setSigType CLOCK
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] sram_clock_tap]
[$tap findITerm A] connect $root
[$tap findITerm Y] connect $branch

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
$tap setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2 - round(3 * $dbu)}] [expr {[$core yMin] + round(0.27 * $dbu)}]
$tap setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { [$inst findITerm clk] connect $branch }
}

clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 2 -distance_between_buffers 300

# ----------------------------------------------------------------------------
# Bank register delay
# ----------------------------------------------------------------------------

# The branch alone leaves the SRAMs only about 50 ps ahead at the fast
# corner. Two buffers in front of every bank register move the registers
# about 30 ps later, which also gives the grant paths into them more time.
# Bank registers are dont_touch, which buffer insertion refuses, so each is
# released around its own buffers.
proc delay_bank_registers {gate} {
  set prefix [string range [get_full_name $gate] 0 [string first .u_clock_gate [get_full_name $gate]]]
  set gated [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only]
  set added 0
  foreach cell [get_cells $prefix*] {
    if {![regexp {^SDF} [get_property $cell ref_name]]} continue
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    if {$clock_pin in $gated} continue
    set register [sta::sta_to_db_inst $cell]
    $register setDoNotTouch 0
    insert_buffer -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name bank_clock_delay
    $register setDoNotTouch 1
    incr added
  }
  insert_buffer -net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] \
    -buffer_cell BUFx2_ASAP7_75t_R -buffer_name bank_clock_delay
  return [incr added]
}

set delayed 0
foreach gate [get_cells -quiet gen_bank*.u_bank.u_clock_gate.u_icg] {
  for {set stage 0} {$stage < 2} {incr stage} {
    incr delayed [delay_bank_registers $gate]
  }
}

# The SRAM branch and the register tree end differently in each layout, and
# one build of run 019 left bank 15 only 47 ps ahead at FF after routing,
# where the estimate here had given 48 ps. A bank whose SRAM clock is less
# than 55 ps ahead of its earliest register at FF therefore gets one more
# buffer in front of its registers, at most two more. A higher bar of 60 ps
# gave nine banks a buffer in run 020, and a register of bank 5 then came
# 79 ps after the mean arrival of the port registers, over the sign-off
# command's bar of 58.8 ps.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

proc fast_arrival {pin edge} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 974 "No fast arrival of core_clk at [get_full_name $pin]."
  }
  return [expr {$edge eq "early" ? $early : $late}]
}

proc bank_lead {bank} {
  estimate_parasitics -placement
  set sram_late [fast_arrival [get_pins "gen_bank\[$bank\].u_bank.u_sram/clk"] late]
  set registers_early ""
  foreach cell [get_cells "gen_bank\[$bank\].u_bank.*"] {
    if {![regexp {^SDF} [get_property $cell ref_name]]} continue
    set arrival [fast_arrival [get_pins [get_full_name $cell]/CLK] early]
    if {$registers_early eq "" || $arrival < $registers_early} { set registers_early $arrival }
  }
  return [expr {$registers_early - $sram_late}]
}

for {set bank 0} {$bank < 16} {incr bank} {
  set gate [get_cells "gen_bank\[$bank\].u_bank.u_clock_gate.u_icg"]
  for {set extra 0} {$extra < 2 && [set lead [bank_lead $bank]] < 55.0} {incr extra} {
    utl::info FLW 933 [format "Bank %d: SRAM clock %.1f ps ahead at FF, one more buffer." $bank $lead]
    incr delayed [delay_bank_registers $gate]
  }
}
utl::info FLW 932 "Added $delayed buffers in front of the bank registers."

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Mode func holds scan_en at 0, so repair takes its tree for a constant and
# leaves the slew of its leaves alone, while sign-off judges that slew in
# both modes (run 012 ended with 27 scan enable pins at up to 361 ps against
# 320 ps). Repair runs once more with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
