# ----------------------------------------------------------------------------
# scan_follow.tcl
# Scan flops and chains of the base layout on an ECO netlist
# ----------------------------------------------------------------------------

# The ECO netlist comes from synthesis without scan. Its flops are swapped
# as in the base flow and stitched in the order of the base chain list, so
# that the netlist differs from the routed base only where the RTL changed.
# A flop that the list does not name joins the end of the shortest core
# chain.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design vrf_lane

source [file join [file dirname [file normalize [info script]]] .. flow scan_swap.tcl]

set block [ord::get_db_block]

proc plain {name} { return [string map {\\ {}} $name] }

# ----------------------------------------------------------------------------
# Spare cells of the start layout
# ----------------------------------------------------------------------------

# The RTL has no spares, so the netlist takes every spare of the start with
# the same cell and ties, and its flops take their place in the chains below.
# Without them the layout update would remove them as cells that serve no
# signal. A spare pin on any other net means that an earlier change used the
# spare, which this script does not carry over.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_net  [[$block findBTerm scan_en] getNet]
set spares 0
set file [open $::env(ECO_SPARE_LIST)]
while {[gets $file line] >= 0} {
  lassign $line name master_name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    incr spares
  }
  if {$pin eq ""} continue
  if {[regexp {^spare_\d+_(high|low)$} $net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  } elseif {$pin eq "CLK"} {
    set net $clock_net
  } elseif {$pin eq "SE"} {
    set net $scan_net
  } elseif {$pin in {SI QN}} {
    continue
  } else {
    utl::error FLW 954 "Spare pin $name/$pin is on net $net_name, which is no tie net."
  }
  [$inst findITerm $pin] connect $net
}
close $file
utl::info FLW 953 "The netlist takes $spares spare cells of the start layout."

# Synthesis names a flop after its register and its kind ($_DFF_P_ for a
# plain flop, $_SDFF_PP0_ for one with a synchronous reset). A register whose
# kind changes with the ECO takes its base name, so that it pairs with the
# base flop in place of a new one.
proc register {name} { return [regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} [plain $name] {}] }

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set flops [register [$inst getName]] $inst }
}

# ----------------------------------------------------------------------------
# Chains of the base layout
# ----------------------------------------------------------------------------

set chains [dict create]
set domains [dict create]
set listed [dict create]
set file [open $::env(ECO_CHAIN_LIST)]
while {[gets $file line] >= 0} {
  lassign $line chain domain position name
  set key [register $name]
  dict set domains $chain $domain
  if {[dict exists $flops $key]} {
    set inst [dict get $flops $key]
    if {[plain [$inst getName]] ne [plain $name]} { $inst rename [plain $name] }
    dict lappend chains $chain $inst
    dict set listed $key 1
  } else {
    utl::warn FLW 951 "Chain $chain loses $name, which the ECO netlist does not have."
  }
}
close $file

set shortest ""
dict for {chain members} $chains {
  if {[dict get $domains $chain] ne "core_clk"} continue
  if {$shortest eq "" || [llength $members] < [llength [dict get $chains $shortest]]} { set shortest $chain }
}
dict for {name inst} $flops {
  if {[dict exists $listed $name]} continue
  dict lappend chains $shortest $inst
  utl::info FLW 952 "New flop $name joins the end of chain $shortest."
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

dict for {chain members} $chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  [[lindex $members 0] findITerm SI] connect $in_net
  for {set index 1} {$index < [llength $members]} {incr index} {
    [[lindex $members $index] findITerm SI] connect [output_net [lindex $members [expr {$index - 1}]] QN]
  }
  $scan_out connect [output_net [lindex $members end] QN]
}

set report [open $::env(ECO_CHAIN_LIST_OUT) w]
dict for {chain members} $chains {
  set index 0
  foreach inst $members {
    puts $report "$chain [dict get $domains $chain] $index [$inst getName]"
    incr index
  }
}
close $report

write_verilog $::env(ECO_SCAN_NETLIST)
