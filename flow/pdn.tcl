# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the lane slice
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# The M7 straps end one strap pitch short of the core's north edge, so that
# the north pins on M7 have a band in which to step around them. An M7
# obstruction holds the straps out of the band while the grid is built, and
# flow/pdn_post.tcl removes it again for the signal routes.
source [file join [file dirname [info script]] plan.tcl]
set north_band_y0 [expr {$core_y1 - 5.4}]
set die [$block getDieArea]
set north_band [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [$die xMin] [expr {round($north_band_y0 * $dbu)}] [$die xMax] [$die yMax]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6 across the core, and the supply
# pins as M7 straps over them, which the top reaches from M8. The keep-out
# has no rows and blocks M1 to M5, so only M6 and M7 cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's default pitch stand closer than the GDS deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M5 straps across each SRAM's M4 rails, joined up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
