# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Hand-off constraints read with the kit and views alone
# ----------------------------------------------------------------------------

set views    [file normalize $::env(HANDOFF_DIR)]
set sdc      [file normalize $::env(HANDOFF_SDC)]
set kit      $::env(PLATFORM_DIR)/lib/NLDM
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
# Kit, SRAM and views
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner [glob $kit/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $kit/fakeram7_128x64.lib
}

read_verilog $views/vrf_lane.v
link_design vrf_lane
foreach corner {slow fast} {
  read_spef -corner $corner $views/vrf_lane.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A file that the constraints source must lie in the views folder, even
# where it happens to be installed on this machine.
rename source source_anywhere
proc source {args} {
  set path [file normalize [lindex $args end]]
  if {![string match "$::views/*" $path]} {
    error "sources $path, which is outside $::views"
  }
  uplevel 1 [list source_anywhere {*}$args]
}

result [string match "$views/*" $sdc] "[file tail $sdc] lies in the views folder"

# Warnings go to the string as well, so that an unmatched object fails.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report

result [expr {!$read_failed}] "[file tail $sdc] reads without an error[expr {$read_failed ? " ($message)" : ""}]"
set warnings [regexp -all -line {^Warning} $report]
result [expr {$warnings == 0}] "[file tail $sdc] reads without a warning ($warnings)"
result [expr {[llength [all_clocks]] == 2}] "clocks core_clk and ring_clk are defined ([llength [all_clocks]])"

# ----------------------------------------------------------------------------
# Same constraints as the project's
# ----------------------------------------------------------------------------

# The layout session that generated the file wrote the project's own
# constraints out as read, and the hand-off file must give the same lines.
# Comments are left out, and so is the library of the driving cell, which
# the layout tool names and sta does not.
proc constraint_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend lines [regsub { -library \S+} $line {}]
  }
  close $file
  return $lines
}

if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set written [file join [file dirname $::env(HANDOFF_REFERENCE)] [file tail $sdc].written]
  write_sdc -no_timestamp -digits 6 $written
  set reference [constraint_lines $::env(HANDOFF_REFERENCE)]
  set own       [constraint_lines $written]
  set differ 0
  foreach expected $reference found $own {
    if {$expected eq $found} continue
    if {[incr differ] <= 5} {
      puts "  project: $expected"
      puts "  handoff: $found"
    }
  }
  result [expr {$differ == 0 && [llength $reference] > 100}] \
    "[file tail $sdc] writes out as the project's constraints ([llength $reference] lines, $differ differ)"
}

# ----------------------------------------------------------------------------
# Timing with the views
# ----------------------------------------------------------------------------

if {$failures == 0} {
  set timed [catch {
    puts [format "info  worst setup slack %.1f ps, worst hold slack %.1f ps, both corners" \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  } message]
  result [expr {!$timed}] "the views time with these constraints[expr {$timed ? " ($message)" : ""}]"
}

if {$failures > 0} { exit 1 }
