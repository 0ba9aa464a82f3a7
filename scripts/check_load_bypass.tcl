# ----------------------------------------------------------------------------
# check_load_bypass.tcl
# Load bypass kept at every read port
# ----------------------------------------------------------------------------

# The base revision never selects the load port on the bypass, and stepping
# B only changes the term that sets the select. The select flop of every read
# port and the AND-OR gates behind it must therefore survive synthesis and
# repair, so that each of the 64 bits of the port register still depends on
# both the select and the load word.

if {[info exists ::env(CHECK_NETLIST)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_verilog $::env(CHECK_NETLIST)
  link_design vrf_lane
  set source $::env(CHECK_NETLIST)
} else {
  read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
  set source $::env(CHECK_ODB)
}

set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [$master getName]]
}

# Registers reached from the output of a register through logic alone
proc reached_registers {start} {
  set found {}
  set seen [dict create]
  set nets {}
  foreach iterm [$start getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Select flops and load word flops
# ----------------------------------------------------------------------------

set select_flops [dict create]
set word_flops   [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_scheduler\.byp_src\[(\d+)\]} $name -> index] && $index % 4 == 3} {
    dict set select_flops [expr {$index / 4}] $inst
  } elseif {[regexp {^gen_write\[3\]\.u_write_port\.bypass_data\[(\d+)\]} $name -> bit]} {
    dict set word_flops $bit $inst
  }
}

# Port register bits that a register reaches, by read port
proc port_bits {names} {
  set bits [dict create]
  foreach name $names {
    if {[regexp {^gen_skew\[(\d+)\]\.u_skew_buffer\.out_data\[(\d+)\]} $name -> port bit]} {
      dict set bits "$port $bit" 1
    }
  }
  return $bits
}

set faults {}
for {set port 0} {$port < 10} {incr port} {
  if {![dict exists $select_flops $port]} {
    lappend faults "port $port has no load select flop"
    continue
  }
  set bits [port_bits [reached_registers [dict get $select_flops $port]]]
  set missing 0
  for {set bit 0} {$bit < 64} {incr bit} {
    if {![dict exists $bits "$port $bit"]} { incr missing }
  }
  if {$missing > 0} { lappend faults "select of port $port misses $missing of 64 bits" }
}

for {set bit 0} {$bit < 64} {incr bit} {
  if {![dict exists $word_flops $bit]} {
    lappend faults "load word bit $bit has no register"
    continue
  }
  set bits [port_bits [reached_registers [dict get $word_flops $bit]]]
  for {set port 0} {$port < 10} {incr port} {
    if {![dict exists $bits "$port $bit"]} { lappend faults "load word bit $bit misses port $port" }
  }
}

if {[llength $faults] == 0} {
  puts "pass  load bypass select and word reach all 64 bits of all 10 port registers ($source)"
} else {
  puts "FAIL  load bypass incomplete in $source ([llength $faults] faults: [lrange $faults 0 4])"
  exit 1
}
