# ----------------------------------------------------------------------------
# eco_layout.tcl
# Functional ECO on a routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/grt_pre.tcl

set block [ord::get_db_block]
remove_fillers

# Cells are told apart by their database id, because a new cell can take the
# name of one that the edit removed.
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getId] 1 }

# ----------------------------------------------------------------------------
# Netlist edit, placement of the new cells, repair and global routes
# ----------------------------------------------------------------------------

# The hook has the routed database take on the ECO netlist: cells and wires
# that still serve stay, and new cells are placed, repaired with a setup
# margin against the extracted wires to come, and routed globally.
# Cells of the start are locked through the update, so that only new cells
# are placed and the spares and their neighbours keep their sites.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# The start's wires are extracted before the update. Without the
# extraction the update buffered paths that the edit left alone (ECO B, run
# 028). The extraction is read back, so that the log holds the start's
# slack on its routed wires and not on none.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef $::env(RESULTS_DIR)/eco_start.spef
report_worst_slack -max -digits 1

set eco_setup_margin 60
source $::env(ECO_NETLIST_HOOK)

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# The clock gate or port behind a clock net, through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# A new flop goes onto the clock leaf of the nearest flop of the start that
# has the same clock gate or port behind it, so that the clock tree keeps its
# buffers and only gains sinks.
set new_cells {}
set start_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getId]]} {
    lappend new_cells $inst
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend start_flops $inst
  }
}
global_route -start_incremental
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock  [$inst findITerm CLK]
  set source [clock_source [$clock getNet]]
  set nearest ""
  foreach flop $start_flops {
    if {$nearest ne "" && [distance $flop $inst] >= [distance $nearest $inst]} continue
    if {[clock_source [[$flop findITerm CLK] getNet]] eq $source} { set nearest $flop }
  }
  if {$nearest eq ""} { utl::error FLW 963 "No flop of the start is clocked from $source like [$inst getName]." }
  set leaf [[$nearest findITerm CLK] getNet]
  if {[$clock getNet] ne $leaf} {
    $clock disconnect
    $clock connect $leaf
    if {[$leaf getWire] ne "NULL"} { odb::dbWire_destroy [$leaf getWire] }
  }
  utl::info FLW 961 "Flop [$inst getName] takes clock net [$leaf getName] of [$nearest getName] ($source)."
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
check_placement

# ----------------------------------------------------------------------------
# Detailed routing and filler cells
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

utl::info FLW 962 "The ECO left [llength $new_cells] cells that the start did not have."
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
