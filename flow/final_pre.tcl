# ----------------------------------------------------------------------------
# final_pre.tcl
# Resistance of the upper metals for the final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
