# ----------------------------------------------------------------------------
# Makefile
# Build of the vector register file lane slice
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
NUM_CORES     ?= 8
BUILD         ?= build/flow
RESULTS       := $(BUILD)/results/asap7/vrf_lane/frozen
BASE_RESULTS  := $(BUILD)/results/asap7/vrf_lane/base
STAMPS        := $(BUILD)/stamps
PLACE_DEF     := $(BUILD)/place/vrf_lane.placed.def
PLACE_NETLIST := $(BUILD)/place/vrf_lane.placed.v
CTS_REPORT    := $(BUILD)/cts/clock_slow.rpt
GRT_REPORT    := $(BUILD)/route/global_slow.rpt
ROUTE_REPORT  := $(BUILD)/route/route_slow.rpt
FINAL_GDS     := $(RESULTS)/6_final.gds
BASE_GDS      := $(BASE_RESULTS)/6_final.gds
FROZEN_RTL    := $(BUILD)/eco/frozen
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PARAMETERS ?=
FUNC_SDC   := constraints/vrf_lane.func.sdc
SDC_FILES  := $(wildcard constraints/*.sdc)

# Cells kept out of synthesis and layout. Flops without a scan twin, latches
# and SLVT flops stay out, and the platform's own list is replaced.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=frozen \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan place cts grt route final ci-flow early check paths picture scan clean FORCE eco-c \
        bench unit xcheck model ci clock-check signoff views eco-rtl eco eco-check scan-a scan-b \
        clock-check-a clock-check-b lockstep proofs
all: place

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and changes only with their
# content, so a stage is redone when an input changes and not when it is
# merely touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) eco/eco_grant.patch $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(DONT_USE_CELLS) $(RTL_PARAMETERS))

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,$< flow/config.mk flow/plan.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_post.tcl,$(NUM_CORES))

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$< flow/global_place_pre.tcl flow/global_place_post.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/report_place.tcl,$(NUM_CORES))

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$< flow/cts_pre.tcl flow/cts_post.tcl flow/report_cts.tcl,$(NUM_CORES))

$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$< flow/route.mk flow/grt_pre.tcl flow/report_route.tcl,$(NUM_CORES))

$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	$(call stamp,$< flow/route_post.tcl tools/route_repair.tcl,$(NUM_CORES))

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$< flow/final_pre.tcl flow/picture.tcl scripts/check_load_bypass.tcl,$(NUM_CORES))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The layout was frozen before the mend of the grant, which is an ECO on it
# (eco/eco_grant.patch). The frozen layout is built from a copy of rtl/ with
# the mend taken back.
synth: $(RESULTS)/1_synth.odb

$(FROZEN_RTL)/rtl.done: $(STAMPS)/synth.sha
	rm -rf $(FROZEN_RTL) && mkdir -p $(FROZEN_RTL) && cp -r rtl $(FROZEN_RTL)/
	patch -d $(FROZEN_RTL) -p1 -R -s < eco/eco_grant.patch
	touch $@

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha $(FROZEN_RTL)/rtl.done
	@mkdir -p $(BUILD)/synth $(RESULTS)
	NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) VRF_SDC=$(FUNC_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  RTL_PARAMETERS='$(RTL_PARAMETERS)' \
	  $(SYNTH_CMD) $(BUILD)/synth/vrf_lane.v $(BUILD)/synth $(addprefix $(FROZEN_RTL)/,$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(BUILD)/synth/synth.log
	cp $(BUILD)/synth/vrf_lane.v $(RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/$(FUNC_SDC)' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# ----------------------------------------------------------------------------
# Placement, through detailed placement
# ----------------------------------------------------------------------------

place: $(PLACE_DEF)

$(PLACE_DEF): $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	@mkdir -p $(@D)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report \
	  PLACE_DEF=$(CURDIR)/$@ PLACE_NETLIST=$(CURDIR)/$(PLACE_NETLIST) PLACE_REPORTS=$(CURDIR)/$(@D)

# ----------------------------------------------------------------------------
# Clock tree and repair at both corners
# ----------------------------------------------------------------------------

cts: $(CTS_REPORT)

$(CTS_REPORT): $(STAMPS)/cts.sha | $(PLACE_DEF)
	@mkdir -p $(@D)
	$(ORFS) do-cts CORNERS='slow fast'
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_2_report_fast \
	  LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' CTS_REPORT=$(CURDIR)/$(@D)/clock_fast.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_2_report_slow \
	  CTS_REPORT=$(CURDIR)/$@ CTS_DEF=$(CURDIR)/$(@D)/vrf_lane.cts.def CTS_NETLIST=$(CURDIR)/$(@D)/vrf_lane.cts.v
	CHECK_DEF=$(@D)/vrf_lane.cts.def CHECK_CHAINS=$(RESULTS)/scan_chains.txt openroad -no_splash -exit \
	  scripts/check_floorplan.tcl > $(@D)/check.log \
	  || { grep FAIL $(@D)/check.log; exit 1; }

# ----------------------------------------------------------------------------
# Global route, with repair at both corners
# ----------------------------------------------------------------------------

grt: $(GRT_REPORT)

$(GRT_REPORT): $(STAMPS)/grt.sha | $(CTS_REPORT)
	@mkdir -p $(@D)
	$(ORFS) do-5_1_grt CORNERS='slow fast'
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=5_1_report_fast \
	  LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ROUTE_ODB=5_1_grt.odb ROUTE_PARASITICS=global \
	  ROUTE_REPORT=$(CURDIR)/$(@D)/global_fast.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=5_1_report_slow \
	  ROUTE_ODB=5_1_grt.odb ROUTE_PARASITICS=global ROUTE_REPORT=$(CURDIR)/$@
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/logs/asap7/vrf_lane/frozen/5_1_grt.log

# ----------------------------------------------------------------------------
# Detailed route and filler cells
# ----------------------------------------------------------------------------

route: $(ROUTE_REPORT)

$(ROUTE_REPORT): $(STAMPS)/route.sha | $(GRT_REPORT)
	$(ORFS) do-5_2_route CORNERS='slow fast' ROUTE_REPAIR_HOOK=$(CURDIR)/tools/route_repair.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=5_4_report_fast \
	  LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ROUTE_ODB=5_route.odb ROUTE_PARASITICS=extracted \
	  ROUTE_REPORT=$(CURDIR)/$(@D)/route_fast.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=5_4_report_slow \
	  ROUTE_ODB=5_route.odb ROUTE_PARASITICS=extracted ROUTE_REPORT=$(CURDIR)/$@

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------

final: $(FINAL_GDS)

$(FINAL_GDS): $(STAMPS)/final.sha | $(ROUTE_REPORT)
	$(ORFS) do-finish
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_load_bypass.tcl RUN_LOG_NAME_STEM=6_2_load_bypass \
	  CHECK_ODB=6_final.odb
	$(ORFS) do-gds
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$(BUILD)/route/vrf_lane.png \
	  PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# ----------------------------------------------------------------------------
# CI flow, through placement
# ----------------------------------------------------------------------------

# Detailed placement takes ten seconds more than global placement alone, and
# only after it is the keep-out free of cells, so CI checks the placed design.
CI_SIGNOFF  ?= build/signoff_ci_early

ci-flow: $(PLACE_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=3_7_check_func \
	  CHECK_ODB=3_place.odb CHECK_SDC=$(CURDIR)/constraints/vrf_lane.func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=3_7_check_shift \
	  CHECK_ODB=3_place.odb CHECK_SDC=$(CURDIR)/constraints/vrf_lane.shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_load_bypass.tcl RUN_LOG_NAME_STEM=3_9_load_bypass \
	  CHECK_ODB=3_place.odb
	signoff run signoff/vrf_lane.toml --early $(PLACE_DEF) --out $(CI_SIGNOFF)
	CHECK_DEF=$(PLACE_DEF) CHECK_CHAINS=$(RESULTS)/scan_chains.txt openroad -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory spare-cases

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

early: $(PLACE_DEF)
	signoff run signoff/vrf_lane.toml --early $(PLACE_DEF) --out build/signoff_early

check: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) CHECK_CHAINS=$(RESULTS)/scan_chains.txt openroad -no_splash -exit scripts/check_floorplan.tcl

# The spare checks must fail on a placed DEF with one spare input moved onto
# a functional net, and on nothing else.
SPARE_CASES := $(BUILD)/spare_cases

.PHONY: spare-cases
spare-cases: $(PLACE_DEF)
	rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	sed -f tests/cases/spare_tie_moved.sed $(PLACE_DEF) > $(SPARE_CASES)/tie_moved.def
	! cmp -s $(PLACE_DEF) $(SPARE_CASES)/tie_moved.def
	{ CHECK_DEF=$(SPARE_CASES)/tie_moved.def openroad -no_splash -exit scripts/check_floorplan.tcl; echo "exit $$?"; } \
	  > $(SPARE_CASES)/tie_moved.log 2>&1
	grep -E '^(FAIL|exit)' $(SPARE_CASES)/tie_moved.log
	grep -q '^exit 1' $(SPARE_CASES)/tie_moved.log
	grep -q "^FAIL  spare inputs on their own cluster's tie nets .*spare_00_nand2_0/A on 'core_rst_n'" $(SPARE_CASES)/tie_moved.log
	[ $$(grep -c '^FAIL' $(SPARE_CASES)/tie_moved.log) = 1 ]

paths: $(PLACE_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=3_8_paths \
	  PATHS_ODB=3_place.odb PATHS_SDC=3_place.sdc PATHS_REPORT=$(CURDIR)/$(BUILD)/place/paths.rpt

picture: $(PLACE_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(CURDIR)/$(BUILD)/place/vrf_lane.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Highlights need a GUI session, which the offscreen platform gives.
.PHONY: picture-spares
picture-spares: $(PLACE_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(CURDIR)/$(BUILD)/place/vrf_lane_spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture_spares.tcl

# The chain list comes from the stitching, one flop a line in chain order.
scan: $(BASE_GDS)
	NETLIST=$(BASE_RESULTS)/6_final.v CHAINS=$(BASE_RESULTS)/scan_chains.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUT=$(BUILD)/scan_shift scripts/scan_shift.sh

# SRAM clock lead and port register skew of the routed design, by corner
clock-check: $(BASE_GDS)
	$(ORFS) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=6_9_clock_slow \
	  CHECK_ODB=$(CURDIR)/$(BASE_RESULTS)/6_final.odb CHECK_SPEF=$(CURDIR)/$(BASE_RESULTS)/6_final.spef CHECK_CORNER=SS
	$(ORFS) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=6_9_clock_fast \
	  LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  CHECK_ODB=$(CURDIR)/$(BASE_RESULTS)/6_final.odb CHECK_SPEF=$(CURDIR)/$(BASE_RESULTS)/6_final.spef CHECK_CORNER=FF

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, netlist, SPEF, stand-alone constraints of both modes and Liberty
# of both modes at SS and FF, for the base and for stepping B. Each Liberty
# view is written in a session of its own, so that it holds the delays of
# its corner alone. The clock and scan enable delays of both layouts are
# measured at each corner in a session of its own, and go into the
# integration notes as a generated table.
VIEWS        := $(BUILD)/views
VIEWS_REPORT := $(BUILD)/views_report
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
INSERTION    := doc/insertion_delay.rst
VIEW_SCRIPTS := flow/views.tcl flow/supply_access.tcl scripts/handoff_sdc.tcl $(SDC_FILES)

views: $(VIEWS)/base/vrf_lane_shift_FF.lib $(VIEWS)/b/vrf_lane_shift_FF.lib $(VIEWS)/c/vrf_lane_shift_FF.lib $(INSERTION)
	status=0; \
	for variant in base b c; do \
	  scripts/check_abstract.py $(VIEWS)/$$variant/vrf_lane.lef $(TECH_LEF) || status=1; \
	  for mode in func shift; do \
	    HANDOFF_DIR=$(VIEWS)/$$variant HANDOFF_SDC=$(VIEWS)/$$variant/vrf_lane.$$mode.sdc \
	      HANDOFF_REFERENCE=$(VIEWS_REPORT)/$$variant/project.$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(VIEWS_REPORT)/$$variant/check_$$mode.log 2>&1; \
	    code=$$?; grep -E '^(pass|FAIL|info)' $(VIEWS_REPORT)/$$variant/check_$$mode.log; \
	    [ $$code = 0 ] || { echo "FAIL  hand-off constraints of $$variant, mode $$mode"; status=1; }; \
	  done; \
	done; \
	scripts/same_abstract.py $(VIEWS)/b/vrf_lane.lef $(VIEWS)/c/vrf_lane.lef || status=1; \
	$(MAKE) --no-print-directory views-cases NUM_CORES=$(NUM_CORES) || status=1; \
	exit $$status

define view_rules
$(VIEWS)/$(1)/vrf_lane_shift_FF.lib: $(BUILD)/results/asap7/vrf_lane/$(1)/6_final.gds $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)/$(1)/sdc $(VIEWS_REPORT)/$(1)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_func \
	  CORNERS='slow fast' HANDOFF_MODE=func HANDOFF_MODE_SDC=$(CURDIR)/constraints/vrf_lane.func.sdc \
	  HANDOFF_ODB=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/$(VIEWS)/$(1)/vrf_lane.func.sdc HANDOFF_REFERENCE=$(CURDIR)/$(VIEWS_REPORT)/$(1)/project.func.sdc
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_shift \
	  CORNERS='slow fast' HANDOFF_MODE=shift HANDOFF_MODE_SDC=$(CURDIR)/constraints/vrf_lane.shift.sdc \
	  HANDOFF_ODB=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/$(VIEWS)/$(1)/vrf_lane.shift.sdc HANDOFF_REFERENCE=$(CURDIR)/$(VIEWS_REPORT)/$(1)/project.shift.sdc
	sed '/^set_driving_cell/d' $(VIEWS)/$(1)/vrf_lane.func.sdc > $(VIEWS)/$(1)/sdc/vrf_lane.func.sdc
	sed '/^set_driving_cell/d' $(VIEWS)/$(1)/vrf_lane.shift.sdc > $(VIEWS)/$(1)/sdc/vrf_lane.shift.sdc
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_func_slow \
	  VIEW_MODE=func VIEW_CORNER=SS VIEW_SDC=$(CURDIR)/$(VIEWS)/$(1)/sdc/vrf_lane.func.sdc VIEW_DIR=$(CURDIR)/$(VIEWS)/$(1)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_func_fast \
	  LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  VIEW_MODE=func VIEW_CORNER=FF VIEW_SDC=$(CURDIR)/$(VIEWS)/$(1)/sdc/vrf_lane.func.sdc VIEW_DIR=$(CURDIR)/$(VIEWS)/$(1)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift_slow \
	  VIEW_MODE=shift VIEW_CORNER=SS VIEW_SDC=$(CURDIR)/$(VIEWS)/$(1)/sdc/vrf_lane.shift.sdc VIEW_DIR=$(CURDIR)/$(VIEWS)/$(1)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift_fast \
	  LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  VIEW_MODE=shift VIEW_CORNER=FF VIEW_SDC=$(CURDIR)/$(VIEWS)/$(1)/sdc/vrf_lane.shift.sdc VIEW_DIR=$(CURDIR)/$(VIEWS)/$(1)
	ln -sf vrf_lane_func_SS.lib $(VIEWS)/$(1)/vrf_lane_SS.lib
	ln -sf vrf_lane_func_FF.lib $(VIEWS)/$(1)/vrf_lane_FF.lib

$(VIEWS_REPORT)/$(1)/insertion_FF.txt: $(BUILD)/results/asap7/vrf_lane/$(1)/6_final.gds scripts/clock_insertion.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_REPORT)/$(1)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=7_insertion_slow \
	  INSERTION_ODB=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.odb \
	  INSERTION_SPEF=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.spef \
	  INSERTION_SDC=$(CURDIR)/$(FUNC_SDC) INSERTION_CORNER=SS INSERTION_REPORT=$(CURDIR)/$(VIEWS_REPORT)/$(1)/insertion_SS.txt
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=7_insertion_fast \
	  LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  INSERTION_ODB=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.odb \
	  INSERTION_SPEF=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.spef \
	  INSERTION_SDC=$(CURDIR)/$(FUNC_SDC) INSERTION_CORNER=FF INSERTION_REPORT=$(CURDIR)/$(VIEWS_REPORT)/$(1)/insertion_FF.txt
endef

$(eval $(call view_rules,base))
$(eval $(call view_rules,b))
$(eval $(call view_rules,c))

$(INSERTION): $(VIEWS_REPORT)/base/insertion_FF.txt $(VIEWS_REPORT)/b/insertion_FF.txt scripts/insertion_table.py
	scripts/insertion_table.py $@ \
	  base:SS=$(VIEWS_REPORT)/base/insertion_SS.txt base:FF=$(VIEWS_REPORT)/base/insertion_FF.txt \
	  b:SS=$(VIEWS_REPORT)/b/insertion_SS.txt b:FF=$(VIEWS_REPORT)/b/insertion_FF.txt

# Spare cells of the final base layout, with their chain places, for the
# integration notes
.PHONY: spare-map
spare-map: $(BASE_GDS)
	scripts/spare_map.py $(BASE_RESULTS)/6_final.def doc/spare_map.rst \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --chains $(BASE_RESULTS)/scan_chains.txt

# Each check of the views must fail on its bad input: the abstract of
# release 1.0, whose supply pins lie under the M7 obstruction, the project's
# own constraints, which source files outside the views, and a copy of the
# hand-off constraints with a misspelt port, and a copy of stepping C's
# abstract with one pin shape moved, against stepping B's. A synthetic
# abstract with M7 supply straps under a whole M7 obstruction must pass
# once it is cut.
VIEW_CASES := $(BUILD)/view_cases

.PHONY: views-cases
views-cases: $(VIEWS)/base/vrf_lane_shift_FF.lib $(VIEWS)/c/vrf_lane_shift_FF.lib
	rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)/misspelt
	{ scripts/check_abstract.py tests/cases/abstract_release_1_0.lef $(TECH_LEF); echo "exit $$?"; } \
	  | tee $(VIEW_CASES)/release_1_0.log
	grep -q '^exit 1' $(VIEW_CASES)/release_1_0.log
	grep -q '^FAIL  VDD: .* under an obstruction' $(VIEW_CASES)/release_1_0.log
	grep -q '^FAIL  VSS has no shape on M7' $(VIEW_CASES)/release_1_0.log
	! scripts/check_abstract.py tests/cases/abstract_m7_straps.lef $(TECH_LEF) > $(VIEW_CASES)/m7_straps.log
	tclsh flow/supply_access.tcl tests/cases/abstract_m7_straps.lef $(VIEW_CASES)/abstract_m7_straps.lef $(TECH_LEF)
	scripts/check_abstract.py $(VIEW_CASES)/abstract_m7_straps.lef $(TECH_LEF)
	{ HANDOFF_DIR=$(VIEWS)/base HANDOFF_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -exit scripts/check_handoff_sdc.tcl; echo "exit $$?"; } > $(VIEW_CASES)/project_sdc.log 2>&1
	grep -E '^(FAIL|exit)' $(VIEW_CASES)/project_sdc.log
	grep -q '^exit 1' $(VIEW_CASES)/project_sdc.log
	ln -s $(CURDIR)/$(VIEWS)/base/vrf_lane.v $(CURDIR)/$(VIEWS)/base/vrf_lane.spef $(VIEW_CASES)/misspelt/
	sed -f tests/cases/handoff_sdc_misspelt_port.sed $(VIEWS)/base/vrf_lane.func.sdc > $(VIEW_CASES)/misspelt/vrf_lane.func.sdc
	! cmp -s $(VIEWS)/base/vrf_lane.func.sdc $(VIEW_CASES)/misspelt/vrf_lane.func.sdc
	{ HANDOFF_DIR=$(VIEW_CASES)/misspelt HANDOFF_SDC=$(VIEW_CASES)/misspelt/vrf_lane.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -exit scripts/check_handoff_sdc.tcl; echo "exit $$?"; } > $(VIEW_CASES)/misspelt_port.log 2>&1
	grep -E '^(Warning|FAIL|exit)' $(VIEW_CASES)/misspelt_port.log
	grep -q '^exit 1' $(VIEW_CASES)/misspelt_port.log
	sed '0,/^ *RECT /s/RECT  *\([0-9.]*\) /RECT 0.5 /' $(VIEWS)/c/vrf_lane.lef > $(VIEW_CASES)/abstract_moved_rect.lef
	! cmp -s $(VIEWS)/c/vrf_lane.lef $(VIEW_CASES)/abstract_moved_rect.lef
	! scripts/same_abstract.py $(VIEWS)/b/vrf_lane.lef $(VIEW_CASES)/abstract_moved_rect.lef

include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Stepping B: the RTL of each ECO
# ----------------------------------------------------------------------------

# ECO A and then ECO B are applied to copies of rtl/, which stays the base
# revision's, and ECO C to a copy of stepping B's.
ECO := $(BUILD)/eco

$(STAMPS)/eco_base_rtl.sha: FORCE
	$(call stamp,$(RTL_FILES),)

$(STAMPS)/eco_a_rtl.sha: FORCE
	$(call stamp,$(RTL_FILES) eco/eco_a.patch,)

$(STAMPS)/eco_b_rtl.sha: $(STAMPS)/eco_a_rtl.sha FORCE
	$(call stamp,$< eco/eco_b.patch,)

$(STAMPS)/eco_c_rtl.sha: $(STAMPS)/eco_b_rtl.sha FORCE
	$(call stamp,$< eco/eco_c.patch,)

eco-rtl: $(ECO)/b/rtl.done $(ECO)/c/rtl.done

$(ECO)/base/rtl.done: $(STAMPS)/eco_base_rtl.sha
	rm -rf $(ECO)/base/rtl && mkdir -p $(ECO)/base && cp -r rtl $(ECO)/base/
	touch $@

$(ECO)/a/rtl.done: $(STAMPS)/eco_a_rtl.sha
	rm -rf $(ECO)/a/rtl && mkdir -p $(ECO)/a && cp -r rtl $(ECO)/a/
	patch -d $(ECO)/a -p1 -s < eco/eco_a.patch
	touch $@

$(ECO)/b/rtl.done: $(STAMPS)/eco_b_rtl.sha $(ECO)/a/rtl.done
	rm -rf $(ECO)/b/rtl && mkdir -p $(ECO)/b && cp -r $(ECO)/a/rtl $(ECO)/b/
	patch -d $(ECO)/b -p1 -s < eco/eco_b.patch
	touch $@

$(ECO)/c/rtl.done: $(STAMPS)/eco_c_rtl.sha $(ECO)/b/rtl.done
	rm -rf $(ECO)/c/rtl && mkdir -p $(ECO)/c && cp -r $(ECO)/b/rtl $(ECO)/c/
	patch -d $(ECO)/c -p1 -s < eco/eco_c.patch
	touch $@

# ----------------------------------------------------------------------------
# Stepping B: each ECO on the routed database before it
# ----------------------------------------------------------------------------

# An ECO synthesizes its RTL, gives the netlist the scan flops and chains of
# the database that it starts from, and has that routed database take on
# the netlist. Only the new cells are placed and the changed nets routed,
# and the clock tree keeps its cells. The result stands as a variant of the
# flow, which the flow finishes to GDS. The mend of the grant gives the
# base on the frozen layout, ECO A the ECO A database on the base, and ECO B
# stepping B on the ECO A database.
ECO_FROM_base := frozen
ECO_FROM_a    := base
ECO_FROM_b    := a

define eco_rules
$(BUILD)/results/asap7/vrf_lane/$(1)/6_final.gds: $(ECO)/$(1)/rtl.done $(BUILD)/results/asap7/vrf_lane/$(ECO_FROM_$(1))/6_final.gds \
    eco/scan_follow.tcl eco/spare_list.py eco/eco_layout.tcl tools/eco_netlist.tcl
	@mkdir -p $(BUILD)/results/asap7/vrf_lane/$(1)
	eco/spare_list.py $(BUILD)/results/asap7/vrf_lane/$(ECO_FROM_$(1))/6_final.def $(ECO)/$(1)/spares.txt
	NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) VRF_SDC=$(FUNC_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  RTL_PARAMETERS='$(RTL_PARAMETERS)' \
	  $(SYNTH_CMD) $(ECO)/$(1)/synth.v $(ECO)/$(1)/synth $(addprefix $(ECO)/$(1)/,$(RTL_FILES)) \
	  > $(ECO)/$(1)/synth.log 2>&1 || { tail -20 $(ECO)/$(1)/synth.log; exit 1; }
	cp $(ECO)/$(1)/synth.v $(BUILD)/results/asap7/vrf_lane/$(1)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/eco/scan_follow.tcl RUN_LOG_NAME_STEM=eco_1_scan \
	  ECO_SYNTH_NETLIST=$(CURDIR)/$(ECO)/$(1)/synth.v \
	  ECO_CHAIN_LIST=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(ECO_FROM_$(1))/scan_chains.txt \
	  ECO_CHAIN_LIST_OUT=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(1)/scan_chains.txt \
	  ECO_SPARE_LIST=$(CURDIR)/$(ECO)/$(1)/spares.txt ECO_SCAN_NETLIST=$(CURDIR)/$(ECO)/$(1)/scan.v
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_2_layout \
	  FLOW_DIR=$(CURDIR)/flow ECO_NETLIST_HOOK=$(CURDIR)/tools/eco_netlist.tcl \
	  ECO_START_ODB=$(CURDIR)/$(BUILD)/results/asap7/vrf_lane/$(ECO_FROM_$(1))/5_route.odb \
	  ECO_SCAN_NETLIST=$(CURDIR)/$(ECO)/$(1)/scan.v
	$(ORFS) FLOW_VARIANT=$(1) do-finish
	$(ORFS) FLOW_VARIANT=$(1) do-gds
endef

$(eval $(call eco_rules,base))
$(eval $(call eco_rules,a))
$(eval $(call eco_rules,b))

eco: $(BUILD)/results/asap7/vrf_lane/b/6_final.gds

# Cells that each ECO added or moved, against the limit of 250
eco-check: $(BASE_GDS) $(BUILD)/results/asap7/vrf_lane/a/6_final.gds $(BUILD)/results/asap7/vrf_lane/b/6_final.gds
	status=0; \
	for step in frozen:base base:a a:b; do \
	  echo "$${step#*:} on $${step%:*}:"; \
	  scripts/check_eco.py $(RESULTS)/../$${step%:*}/6_final.def $(RESULTS)/../$${step#*:}/6_final.def 250 || status=1; \
	done; \
	exit $$status

# The spare check must fail on a copy of the ECO A layout with one spare
# removed.
ECO_CASES := $(BUILD)/eco_cases

.PHONY: eco-check-cases
eco-check-cases: $(BUILD)/results/asap7/vrf_lane/a/6_final.gds
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	sed -f tests/cases/eco_spare_removed.sed $(RESULTS)/../a/6_final.def > $(ECO_CASES)/spare_removed.def
	! cmp -s $(RESULTS)/../a/6_final.def $(ECO_CASES)/spare_removed.def
	{ scripts/check_eco.py $(BASE_RESULTS)/6_final.def $(ECO_CASES)/spare_removed.def 250; echo "exit $$?"; } \
	  > $(ECO_CASES)/spare_removed.log 2>&1
	grep -E '^(pass|FAIL|exit)' $(ECO_CASES)/spare_removed.log
	grep -q '^exit 1' $(ECO_CASES)/spare_removed.log
	grep -q '^FAIL  spare spare_00_xor2 missing' $(ECO_CASES)/spare_removed.log

# Scan shift and clock check of each ECO database
define eco_checks
scan-$(1): $(BUILD)/results/asap7/vrf_lane/$(1)/6_final.gds
	NETLIST=$(RESULTS)/../$(1)/6_final.v CHAINS=$(RESULTS)/../$(1)/scan_chains.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUT=$(BUILD)/scan_shift_$(1) scripts/scan_shift.sh

clock-check-$(1): $(BUILD)/results/asap7/vrf_lane/$(1)/6_final.gds
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=6_9_clock_slow \
	  CHECK_ODB=$(CURDIR)/$(RESULTS)/../$(1)/6_final.odb CHECK_SPEF=$(CURDIR)/$(RESULTS)/../$(1)/6_final.spef CHECK_CORNER=SS
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=6_9_clock_fast \
	  LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  CHECK_ODB=$(CURDIR)/$(RESULTS)/../$(1)/6_final.odb CHECK_SPEF=$(CURDIR)/$(RESULTS)/../$(1)/6_final.spef CHECK_CORNER=FF
endef

$(eval $(call eco_checks,a))
$(eval $(call eco_checks,b))
$(eval $(call eco_checks,c))

# ----------------------------------------------------------------------------
# Stepping C: connections on the spare cells of stepping B
# ----------------------------------------------------------------------------

# Stepping C changes connections of the final stepping-B layout and nothing
# else. Synthesis of its RTL gives the netlist that sign-off compares with.
# The net of the unit's restart is found by comparing simulation traces of
# the RTL and the stepping-B netlist, because synthesis left it no name. The
# edit takes spare cells and writes a DEF, in which the nets that lost pins
# but keep wires on M6 and M7 are cut back, and the changed nets are routed
# in a layout of their own where every other net is a fixed special net.
# Their wires are spliced into the edited DEF, which becomes variant c.
ECO_C     := $(ECO)/c
C_RESULTS := $(BUILD)/results/asap7/vrf_lane/c
B_RESULTS := $(BUILD)/results/asap7/vrf_lane/b
C_SCRIPTS := eco/eco_c_edit.tcl eco/held_nets.py eco/eco_c_route.tcl eco/eco_c_finish.tcl
RESTART   := vrf_lane_tb.dut.u_scheduler.u_load_release.restart

$(ECO_C)/restart.txt: $(ECO_C)/rtl.done $(B_RESULTS)/6_final.gds eco/find_net.sh eco/find_net.py eco/find_net_cone.tcl
	eco/find_net.sh $(RESTART) u_scheduler.u_load_release. $(B_RESULTS)/6_final.v $(B_RESULTS)/6_final.def \
	  $(BUILD)/find_net > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(C_RESULTS)/6_final.gds: $(ECO_C)/rtl.done $(ECO_C)/restart.txt $(C_SCRIPTS)
	@mkdir -p $(C_RESULTS)
	NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) VRF_SDC=$(FUNC_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  RTL_PARAMETERS='$(RTL_PARAMETERS)' \
	  $(SYNTH_CMD) $(ECO_C)/synth.v $(ECO_C)/synth $(addprefix $(ECO_C)/,$(RTL_FILES)) \
	  > $(ECO_C)/synth.log 2>&1 || { tail -20 $(ECO_C)/synth.log; exit 1; }
	cp $(ECO_C)/synth.v $(C_RESULTS)/1_2_yosys.v
	cp $(B_RESULTS)/scan_chains.txt $(C_RESULTS)/scan_chains.txt
	eco/held_nets.py held $(B_RESULTS)/6_final.def $(ECO_C)/held.txt
	$(ORFS) FLOW_VARIANT=c run RUN_SCRIPT=$(CURDIR)/eco/eco_c_edit.tcl RUN_LOG_NAME_STEM=eco_c_1_edit \
	  ECO_START_ODB=$(CURDIR)/$(B_RESULTS)/6_final.odb ECO_START_SPEF=$(CURDIR)/$(B_RESULTS)/6_final.spef \
	  ECO_HELD_NETS=$(CURDIR)/$(ECO_C)/held.txt \
	  ECO_RESTART_NETS="$$(awk '$$1 == "match" { printf "%s:%s ", $$2, $$3 }' $(ECO_C)/restart.txt)" \
	  ECO_CHANGES=$(CURDIR)/$(ECO_C)/changes.txt ECO_PATCHED_DEF=$(CURDIR)/$(ECO_C)/edited.def
	eco/held_nets.py prepare $(ECO_C)/edited.def $(ECO_C)/changes.txt $(TECH_LEF) $(ECO_C)/patched.def $(ECO_C)/route_nets.txt
	eco/held_nets.py hold $(ECO_C)/patched.def $(ECO_C)/route_nets.txt $(TECH_LEF) $(ECO_C)/scratch.def
	$(ORFS) FLOW_VARIANT=c run RUN_SCRIPT=$(CURDIR)/eco/eco_c_route.tcl RUN_LOG_NAME_STEM=eco_c_2_route \
	  ECO_SCRATCH_DEF=$(CURDIR)/$(ECO_C)/scratch.def ECO_ROUTED_DEF=$(CURDIR)/$(ECO_C)/routed.def
	eco/held_nets.py splice $(ECO_C)/patched.def $(ECO_C)/route_nets.txt $(ECO_C)/routed.def $(ECO_C)/final.def
	$(ORFS) FLOW_VARIANT=c run RUN_SCRIPT=$(CURDIR)/eco/eco_c_finish.tcl RUN_LOG_NAME_STEM=eco_c_3_finish \
	  ECO_FINAL_DEF=$(CURDIR)/$(ECO_C)/final.def
	$(ORFS) FLOW_VARIANT=c do-finish
	$(ORFS) FLOW_VARIANT=c do-gds

eco-c: $(C_RESULTS)/6_final.gds

# The cut-back must refuse a net with wires on M6 or M7 that gains a pin,
# because routing it anew would move its held wires. A copy of the edit's
# change list gives such a pin to the first held net that the edit left
# alone.
.PHONY: eco-c-cases
eco-c-cases: $(C_RESULTS)/6_final.gds
	rm -rf $(ECO_C)/cases && mkdir -p $(ECO_C)/cases
	net=$$(grep -vxFf <(awk '{ print $$2 }' $(ECO_C)/changes.txt) $(ECO_C)/held.txt | head -1); \
	  { cat $(ECO_C)/changes.txt; echo "gained $$net"; } > $(ECO_C)/cases/changes.txt
	{ eco/held_nets.py prepare $(ECO_C)/edited.def $(ECO_C)/cases/changes.txt $(TECH_LEF) \
	  $(ECO_C)/cases/patched.def $(ECO_C)/cases/route_nets.txt; echo "exit $$?"; } > $(ECO_C)/cases/held_gain.log 2>&1
	grep -E '^(FAIL|exit)' $(ECO_C)/cases/held_gain.log
	grep -q '^exit 1' $(ECO_C)/cases/held_gain.log
	grep -q 'gains a pin and has wires on held layers' $(ECO_C)/cases/held_gain.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The layout checks of utilization, keep-out, pins, macros, chains and SLVT
# share run on the clock tree stage, which stops the build when one fails.
# Each database then gets its own scripts and a whole run of the sign-off
# command. A failing step does not stop the later ones, and make fails at
# the end if any step failed.
#
# The four sign-off runs go side by side, because the constraint audit of
# each is single-threaded and takes most of an hour and a half. A run holds
# about 5 GB in the command itself, up to 6.5 GB in each tile of its routing
# check, which fills its first half hour, and up to 2 GB in each other tool.
# At five tools a run reached 16.5 GB, and three of them ten minutes apart
# reached 39.8 GB, and ran out of memory beside other jobs in run 018. Each
# run therefore gets three tools, and the runs start 15 minutes apart, so
# that no more than two routing checks meet, and three runs took 30.3 GB in
# run 022. The proofs run beside them on up to four threads and 1.5 GB.
SIGNOFF_OUT     ?= build/signoff
SIGNOFF_ARGS    ?=
SIGNOFF_JOBS    ?= 3
SIGNOFF_STAGGER ?= 900

signoff:
	status=0; \
	for step in xcheck scan clock-check eco eco-check eco-check-cases eco-c eco-c-cases equivalence-a equivalence-b \
	            equivalence-c scan-a scan-b scan-c views clock-check-a clock-check-b clock-check-c; do \
	  $(MAKE) --no-print-directory $$step NUM_CORES=$(NUM_CORES) || { echo "FAIL  make $$step"; status=1; }; \
	done; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/vrf_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT)/base > $(SIGNOFF_OUT)/base.log 2>&1 & base=$$!; \
	( sleep $(SIGNOFF_STAGGER); exec signoff run signoff/vrf_lane_a.toml -D variant=a -D design=eco/design_a.json \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/a > $(SIGNOFF_OUT)/a.log 2>&1 ) & a=$$!; \
	( sleep $$((2 * $(SIGNOFF_STAGGER))); exec signoff run signoff/vrf_lane_b.toml -D variant=b -D design=eco/design_b.json \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/b > $(SIGNOFF_OUT)/b.log 2>&1 ) & b=$$!; \
	( sleep $$((3 * $(SIGNOFF_STAGGER))); exec signoff run signoff/vrf_lane_c.toml -D variant=c -D design=eco/design_c.json \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/c > $(SIGNOFF_OUT)/c.log 2>&1 ) & c=$$!; \
	scripts/memory_watch.py $(SIGNOFF_OUT)/memory.tsv base=$$base a=$$a b=$$b c=$$c > $(SIGNOFF_OUT)/memory.log 2>&1 & watch=$$!; \
	$(MAKE) --no-print-directory proofs > $(SIGNOFF_OUT)/proofs.log 2>&1 || { echo "FAIL  make proofs"; status=1; }; \
	wait $$base || status=1; \
	wait $$a || status=1; \
	wait $$b || status=1; \
	wait $$c || status=1; \
	wait $$watch; \
	for variant in base a b c; do tail -1 $(SIGNOFF_OUT)/$$variant.log; done; \
	cat $(SIGNOFF_OUT)/memory.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Testbench, unit tests and protocol models
# ----------------------------------------------------------------------------

# The sign-off command runs the testbench, coverage and the mutants on the RTL.
bench:
	signoff run signoff/vrf_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

unit:
	SIM="$(UNIT_SIM)" tests/unit/run_scheduler.sh
	SIM="$(UNIT_SIM)" tests/unit/run_datapath.sh

# Control outputs must be known after reset in a four-state simulation, in
# the RTL of the base and of steppings B and C.
xcheck: $(ECO)/c/rtl.done
	SIM="$(UNIT_SIM)" tests/xcheck/run_xcheck.sh
	SIM="$(UNIT_SIM)" OUT=$(CURDIR)/$(BUILD)/xcheck_b tests/xcheck/run_xcheck.sh $(ECO)/b/rtl
	SIM="$(UNIT_SIM)" OUT=$(CURDIR)/$(BUILD)/xcheck_c tests/xcheck/run_xcheck.sh $(ECO)/c/rtl

# The Murphi models take about five minutes, so they stay out of CI.
model:
	model/murphi/run.sh

# Lockstep simulation of the scheduler against the frozen base, which gives
# evidence and no proof. The ECO A rule must show as a difference.
lockstep:
	tests/lockstep/run_lockstep.sh
	BAD=1 tests/lockstep/run_lockstep.sh

# Invariant and equivalence proofs of the scheduler: the new base against
# the frozen RTL, and the surviving mutants of ECO A and stepping B against
# their RTL. Every bad input must give a counterexample first, and any
# proof that does not settle within its time limit fails the target. The
# frozen commit must be in the clone.
PROOFS_OUT ?= build/proofs
proofs:
	OUT=$(PROOFS_OUT) tests/formal/run_proofs.sh all

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench unit xcheck ci-flow equivalence

clean:
	rm -rf $(BUILD)/* build/signoff_early $(CI_SIGNOFF)
