# ----------------------------------------------------------------------------
# eqcheck.mk
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQ_TOOL    := eqcheck
EQ_NETLIST ?= $(PLACE_NETLIST)
EQ_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
EQ_QUOTED  := $(patsubst %,'%',$(EQ_LIBERTY))
comma      := ,

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/ below it.
EQ_DIR      = $(realpath $(BUILD))/eqcheck

.PHONY: eqcheck

eqcheck: $(PLACE_DEF)
	test -n "$(realpath $(BUILD))"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in

# Reference from the RTL, without the scan outputs, which only shift mode uses
	$(SYNTH_TOOL) ref --top vrf_lane $(addprefix -G ,$(RTL_PARAMETERS)) \
	  $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES)
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages

# Netlist copy: the scan outputs become inner wires. The chains are stitched,
# so every scan input is driven, and with scan_en held at 0 none is read.
	sed -e '/^module vrf_lane /,/);/{/^ *scan_out,$$/d}' \
	    -e 's/^ output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' $(EQ_NETLIST) \
	  > $(EQ_DIR)/in/net.v

	sed -e "s|@LIBERTY_FILES@|$(subst ' ','$(comma) ',$(EQ_QUOTED))|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml
