# ----------------------------------------------------------------------------
# clock_check_bad_input.tcl
# Routed database with two clock faults, for the clock check
# ----------------------------------------------------------------------------

# One port register moves onto the early SRAM clock of bank 0, and the SRAM
# of bank 15 onto the leaf net of its own bank registers, so the clock check
# must report both a port register far from the mean and a bank whose SRAM
# clock is not ahead.

read_db $::env(CHECK_ODB)

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
  }
  error "no instance matches $pattern"
}

set sram_0   [find_inst {gen_bank?0?.u_bank.u_sram}]
set early    [[$sram_0 findITerm clk] getNet]
set port_reg [find_inst {gen_skew?0?.u_skew_buffer.out_data?0?*}]
set clock    [$port_reg findITerm CLK]
$clock disconnect
$clock connect $early

set sram_15  [find_inst {gen_bank?15?.u_bank.u_sram}]
set bank_reg [find_inst {gen_bank?15?.u_bank.write_data_q*}]
set late [[$bank_reg findITerm CLK] getNet]
set sram_clock [$sram_15 findITerm clk]
$sram_clock disconnect
$sram_clock connect $late

write_db $::env(BAD_ODB)
