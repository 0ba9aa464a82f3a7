# ----------------------------------------------------------------------------
# find_net_cone.tcl
# Nets feeding a unit's cells, two gates deep
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set prefix $::env(PREFIX)

# Nets into the unit's cells
set level [dict create]
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] != 0} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
    dict set level [$net getName] 0
  }
}
if {[dict size $level] == 0} {
  puts "no cell of the layout starts with $prefix"
  exit 1
}

# Two gates upstream
# The walk stops at flops, latches, clock gates and SRAMs, whose inputs
# belong to another cycle.
proc combinational {master} {
  if {[$master getType] ne "CORE"} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

foreach depth {1 2} {
  foreach name [dict keys $level] {
    if {[dict get $level $name] != $depth - 1} { continue }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {![combinational [$driver getMaster]]} { continue }
      foreach input [$driver getITerms] {
        set upstream [$input getNet]
        if {$upstream eq "NULL" || ![$input isInputSignal]} { continue }
        if {![dict exists $level [$upstream getName]]} {
          dict set level [$upstream getName] $depth
        }
      }
    }
  }
}

# Net list with each driver
set out [open $::env(CANDIDATES) w]
foreach name [lsort [dict keys $level]] {
  set net [$block findNet $name]
  set driver "port"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $out "[dict get $level $name] $name $driver"
}
close $out
puts "[dict size $level] candidate nets"
