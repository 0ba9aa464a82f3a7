# ----------------------------------------------------------------------------
# global_place_pre.tcl
# Read crossbar padding for global placement
# ----------------------------------------------------------------------------

# The read crossbar gathers above the middle SRAM columns as the densest
# logic of the block, and each run's last global route overflow sat in it
# on M2. A site of padding on each side spreads it for global placement
# alone. Legalization packs it again only where it must.
set_placement_padding -instances [get_cells u_read_xbar.*] -left 1 -right 1
