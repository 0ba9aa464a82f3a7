# ----------------------------------------------------------------------------
# check_layout.tcl
# Constraints, macros and supplies of a placed stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# Every warning of the timer while the SDC is read counts, since an object
# that is not found drops the whole command.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
result [expr {[llength $sdc_warnings] == 0}] \
  "[file tail $::env(CHECK_SDC)] read without timer warnings ([llength $sdc_warnings]: [lrange $sdc_warnings 0 2])"

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]

# The scan inputs stay without a net until the chains are stitched, so an
# open SI pin is counted apart. Any other pin that check_setup lists fails,
# and so does a warning that lists no pins.
set open_scan 0
set listed {}
set heading ""
set names 0
foreach line [concat [split $setup_log \n] {{Warning: end}}] {
  if {[regexp {^Warning: (.*)$} $line -> next]} {
    if {$heading ne "" && $names == 0} { lappend listed $heading }
    set heading $next
    set names 0
    continue
  }
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend listed $line
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr names
  if {[string match {*unconstrained endpoints*} $heading] && [regexp {^(.*)/SI$} $name -> inst_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan
      continue
    }
  }
  lappend listed "$name ($heading)"
}
result [expr {[llength $listed] == 0}] \
  "check_setup clean but for $open_scan open scan inputs ([llength $listed] other: [lrange $listed 0 2])"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow plan.tcl]

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set keepout_box [lmap value $keepout { expr {round($value * $dbu)} }]

# SRAMs sit on the site grid in x and on the M4 pin grid in y
# (y = 1.08 + 2.16 k um), as the macro placement puts them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 16}] "16 macros found ([llength $macros])"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "off the manufacturing grid" }
  if {$x % round(0.054 * $dbu) || ($y - round(1.08 * $dbu)) % round(2.16 * $dbu)} { lappend faults "off the macro grid" }
  lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
  if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
    lappend faults "in the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  result [expr {[llength $faults] == 0}] [format "%s at (%.3f, %.3f) %s" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $faults] ? [join $faults ", "] : "legal"}]]
}

set ok [expr {![catch {check_placement -verbose} message]}]
result $ok "check_placement[expr {$ok ? "" : " ($message)"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  result $ok "check_power_grid on $net_name[expr {$ok ? "" : " ($message)"}]"
}

# Every supply pin of every instance is on the net of its kind.
set open_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_supply] == 0}] \
  "$supply_pins supply pins on their nets ([llength $open_supply] open: [lrange $open_supply 0 2])"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: all checks passed"
