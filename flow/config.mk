# ----------------------------------------------------------------------------
# config.mk
# Layout flow settings of the lane slice
# ----------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME       = vrf_lane
export DESIGN_NICKNAME   = vrf_lane
export PLATFORM          = asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis hand-over
# ----------------------------------------------------------------------------

export SDC_FILE          = $(FLOW_DIR)/../constraints/vrf_lane.func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 4017 sites by 512 rows (216.918 x 138.240 um) for 45% utilization,
# 2.16 um inside the die
export DIE_AREA          = 0 0 221.238 142.560
export CORE_AREA         = 2.160 2.160 219.078 140.400

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_post.tcl

# Rows stop 0.54 um short of each macro, so the 8 um channels keep their rows.
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_pre.tcl

# The row gap blockage is dropped and the chains are stitched by location
# once the cells have their first places.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair after the tree times both corners. The SRAM has a typical view only,
# which serves at both.
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stage's own repair is skipped, so that the hook can read the
# constraints again with the tree built before it repairs.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(FLOW_DIR)/../constraints/vrf_lane.func.sdc

# Hold is repaired to 10 ps, so that routing leaves it met.
export HOLD_SLACK_MARGIN      = 10

# Routed wires load the scan enable leaves more than the estimates of global
# routing did, and run 012 ended with 38 scan enable pins at 339 ps against
# the 320 ps limit, so repair keeps every slew 20% below its limit.
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Settings of the routing and final stages, which rerun only those stages
include $(FLOW_DIR)/route.mk
