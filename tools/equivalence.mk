# ----------------------------------------------------------------------------
# equivalence.mk
# Equivalence of netlists with the RTL
# ----------------------------------------------------------------------------

EQ_TOOL    := eqcheck
EQ_NETLIST ?= $(PLACE_NETLIST)
EQ_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
EQ_QUOTED  := $(patsubst %,'%',$(EQ_LIBERTY))
comma      := ,

.PHONY: equivalence equivalence-a equivalence-b equivalence-c

# One job: folder name, RTL files, synthesis stages, netlist, claim. The ECO
# databases are proved from the reset of both clocks, because the search in
# mode replace finds no relation between their registers. Their search runs
# on 4 threads, since on 8 it had not ended after 15 minutes where 4 proved
# ECO A in 3. eqcheck refuses a path through a link and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/ below it.
define eq_job
	test -n "$(realpath $(BUILD))"
	rm -rf $(realpath $(BUILD))/$(1)
	mkdir -p $(realpath $(BUILD))/$(1)/in

# Reference from the RTL, without the scan outputs, which only shift mode uses
	$(SYNTH_TOOL) ref --top vrf_lane $(addprefix -G ,$(RTL_PARAMETERS)) \
	  $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  -o $(realpath $(BUILD))/$(1)/in/ref.v --findings $(realpath $(BUILD))/$(1)/in/findings.txt $(2)
	cp -r $(3) $(realpath $(BUILD))/$(1)/in/stages

# Netlist copy: the scan outputs become inner wires. The chains are stitched,
# so every scan input is driven, and with scan_en held at 0 none is read.
	sed -e '/^module vrf_lane /,/);/{/^ *scan_out,$$/d}' \
	    -e 's/^ output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' $(4) \
	  > $(realpath $(BUILD))/$(1)/in/net.v

	sed -e "s|@LIBERTY_FILES@|$(subst ' ','$(comma) ',$(EQ_QUOTED))|" -e 's|@THREADS@|$(if $(filter reset,$(5)),4,$(NUM_CORES))|' \
	    -e 's|@MODE@|$(5)|' tools/eqcheck.yaml > $(realpath $(BUILD))/$(1)/job.yaml
	$(if $(filter reset,$(5)),printf 'reset: {core_rst_n: 0$(comma) ring_rst_n: 0}\nreset_cycles: 4\n' >> $(realpath $(BUILD))/$(1)/job.yaml)
	cd $(realpath $(BUILD))/$(1) && $(EQ_TOOL) --config job.yaml
endef

# The placed netlist of the frozen layout, in CI
equivalence: $(PLACE_DEF)
	$(call eq_job,eqcheck,$(addprefix $(FROZEN_RTL)/,$(RTL_FILES)),$(BUILD)/synth/stages,$(EQ_NETLIST),replace)

# Each ECO's routed netlist against the RTL of its revision
equivalence-a: $(BUILD)/results/asap7/vrf_lane/a/6_final.gds
	$(call eq_job,eqcheck_a,$(addprefix $(ECO)/a/,$(RTL_FILES)),$(ECO)/a/synth,$(BUILD)/results/asap7/vrf_lane/a/6_final.v,reset)

equivalence-b: $(BUILD)/results/asap7/vrf_lane/b/6_final.gds
	$(call eq_job,eqcheck_b,$(addprefix $(ECO)/b/,$(RTL_FILES)),$(ECO)/b/synth,$(BUILD)/results/asap7/vrf_lane/b/6_final.v,reset)

equivalence-c: $(BUILD)/results/asap7/vrf_lane/c/6_final.gds
	$(call eq_job,eqcheck_c,$(addprefix $(ECO)/c/,$(RTL_FILES)),$(ECO)/c/synth,$(BUILD)/results/asap7/vrf_lane/c/6_final.v,reset)
