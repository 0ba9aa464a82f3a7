# ----------------------------------------------------------------------------
# clock_insertion.tcl
# Clock and scan enable delays of the routed layout
# ----------------------------------------------------------------------------

# One corner a session, from the routed database and its extracted wires,
# with the functional constraints and their derates. The figures go to
# INSERTION_REPORT as one name and value a line, for insertion_table.py.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)

set ::clock_tree_built 1
source $::env(INSERTION_SDC)

set figures  [list corner $::env(INSERTION_CORNER)]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# ----------------------------------------------------------------------------
# Clock insertion delays
# ----------------------------------------------------------------------------

# Early arrivals with the early derate and late ones with the late derate,
# as the setup and hold checks see them. The mean is taken midway between
# early and late, as the port budgets count it.
foreach clock {core_clk ring_clk} {
  set flops 0
  set sum   0.0
  set early ""
  set late  ""
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [$pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    incr flops
    set sum [expr {$sum + ($min + $max) / 2}]
    if {$early eq "" || $min < $early} { set early $min }
    if {$late eq "" || $max > $late} { set late $max }
  }
  if {$flops == 0} {
    fail "$clock reaches no flop"
    continue
  }
  lappend figures ${clock}_flops $flops ${clock}_earliest $early \
    ${clock}_mean [expr {$sum / $flops}] ${clock}_latest $late
}

set srams 0
set sram_early ""
set sram_late  ""
foreach cell [get_cells *] {
  if {![string match fakeram* [get_property $cell ref_name]]} continue
  set pin [get_pins [get_full_name $cell]/clk]
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  incr srams
  if {$sram_early eq "" || $min < $sram_early} { set sram_early $min }
  if {$sram_late eq "" || $max > $sram_late} { set sram_late $max }
}
if {$srams != 16} {
  fail "core_clk reaches $srams SRAMs, not 16"
}
lappend figures sram_clk_pins $srams sram_clk_earliest $sram_early sram_clk_latest $sram_late

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The tree is traced from the port through buffers and inverters to the SE
# pins of the scan flops and the clock gates. The mode holds scan_en, so
# its case is lifted here. Each delay counts from the input delay at the
# port, so it holds the delay of the driving cell that the constraints
# assume as well as the block's own tree.
set port [get_ports scan_en]
unset_case_analysis $port

set buffers 0
set sinks   {}
set others  {}
set nets    [list [list [get_nets -of_objects $port] 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [$pin instance]
    set type [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {$name eq "SE" && [regexp {^(SDF|ICG)} $type]} {
      lappend sinks [list $pin $inverted [string range $type 0 2]]
    } elseif {[regexp {^(BUF|HB)} $type]} {
      incr buffers
      lappend nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $type]} {
      incr buffers
      lappend nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {!$inverted}]]
    } else {
      lappend others [get_full_name $pin]
    }
  }
}

set flop_pins 0
set gate_pins 0
set shortest  ""
set longest   ""
foreach sink $sinks {
  lassign $sink pin inverted kind
  if {$kind eq "SDF"} { incr flop_pins } else { incr gate_pins }
  foreach edge {rise fall} {
    set port_edge [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set min [expr {[get_property $pin arrival_min_$edge] - [get_property $port arrival_min_$port_edge]}]
    set max [expr {[get_property $pin arrival_max_$edge] - [get_property $port arrival_max_$port_edge]}]
    if {$shortest eq "" || $min < $shortest} { set shortest $min }
    if {$longest eq "" || $max > $longest} { set longest $max }
  }
}

# Every scan flop and clock gate of the netlist must hang on the tree.
set all_flops 0
set all_gates 0
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  if {[string match SDF* $type]} { incr all_flops }
  if {[string match ICG* $type]} { incr all_gates }
}
if {$flop_pins != $all_flops || $gate_pins != $all_gates} {
  fail "scan_en reaches $flop_pins of $all_flops scan flops and $gate_pins of $all_gates clock gates"
}
if {[llength $others]} {
  fail "scan_en also drives [llength $others] other pins, such as [lindex $others 0]"
}
lappend figures scan_en_flops $flop_pins scan_en_gates $gate_pins scan_en_buffers $buffers \
  scan_en_min $shortest scan_en_max $longest

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(INSERTION_REPORT) w]
foreach {name value} $figures {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts $report "$name $value"
  puts "info  $name $value"
}
close $report

if {$failures > 0} {
  file delete $::env(INSERTION_REPORT)
  exit 1
}
