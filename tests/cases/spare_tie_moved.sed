# ----------------------------------------------------------------------------
# spare_tie_moved.sed
# Placed DEF with one spare input on a functional net
# ----------------------------------------------------------------------------

s/ ( spare_00_nand2_0 A )//
s/^\( *- core_rst_n ( PIN core_rst_n )\)/\1 ( spare_00_nand2_0 A )/
