# ----------------------------------------------------------------------------
# tools.mk
# Tool commands for the make flow
# ----------------------------------------------------------------------------

# Synthesis: gatesyn with its script, given netlist, report folder and RTL.
SYNTH_TOOL   := gatesyn
SYNTH_CMD    := $(SYNTH_TOOL) tools/synth.tcl

# Place and route: laypnr stands in for OpenROAD under the stock flow.
LAYOUT_TOOL  := laypnr
LAYOUT_EXE   := $(shell command -v $(LAYOUT_TOOL))

# Simulation: the unit tests also run in poppy when SIM names it.
UNIT_SIM     := poppy sim
