# ----------------------------------------------------------------------------
# scan_swap.tcl
# Functional flops swapped for scan flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNx1 to x3 of any threshold takes the SDFH of the same drive and
# threshold, with SE on scan_en. SI stays open until the chains are stitched.
# Reset synchronizer flops have an asynchronous reset, which no scan flop
# has, so they keep their cells.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set name     [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 921 "Swapped $swapped flops for scan flops."
