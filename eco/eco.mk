# Release 1.1: upstream fault injection as a functional ECO on release 1.0
# The sources of release 1.0 stay as they are, so that the flow still builds its databases.
# The patches here are applied to a copy, which is synthesized with the release 1.0 synthesis
# script, and the ECO script edits the routed top of release 1.0.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE = build/eco/src
ECO_BUILD = build/link_bank_eco
ECO_COPIED = rtl tb model

# patched copy of the sources
ECO_SOURCE_FILES = $(shell find $(ECO_COPIED) -type f)
build/eco/src.stamp: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE
	$(call content_stamp,$(ECO_PATCHES))
$(ECO_SOURCE)/applied: build/eco/src.stamp
	@echo "release 1.1: patched sources"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@ls $(ECO_PATCHES) > $@

ECO_TOP_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(TOP_RTL))
ECO_RESET_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(RESET_RTL))
ECO_LATENCY_BENCH = $(patsubst %,$(ECO_SOURCE)/%,$(LATENCY_BENCH))
$(ECO_TOP_RTL): $(ECO_SOURCE)/applied

eco_environment = $(top_environment) BUILD_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_BUILD)/reports

# synthesis of the patched RTL, with the release's script and settings
$(ECO_BUILD)/synth.stamp: $(ECO_TOP_RTL) $(LANE_LIB_SS) $(LANE_LEF) $(TOP_SDC) tools/synthesis.tcl FORCE
	$(call content_stamp,$(eco_environment) $(TOP_SYNTH_EFFORT))
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@echo "release 1.1: synthesis of the patched RTL"
	@$(eco_environment) LIB_FILES="$(call kit_libs,$(TOP_VT),SS) $(LANE_LIB_SS) $(TOP_MACRO_LIBS)" RTL_FILES="$(ECO_TOP_RTL)" \
	    SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) SYNTH_STAGES=$(ECO_BUILD)/stages SYNTH_NETLIST=$@ \
	    $(call synthesize,$(ECO_BUILD)/synth.log)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCE)/applied
eco-synth: $(ECO_BUILD)/synth.v

# the ECO on the routed top of release 1.0
ECO_START = $(TOP_BUILD)/final.odb
eco_layout_environment = $(top_eco_environment) BUILD_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_BUILD)/reports \
    START_DB=$(ECO_START) ECO_NETLIST=$(ECO_BUILD)/synth.v FILL_CELLS="$(TOP_FILL_CELLS)" \
    HOLD_DELAY_CELL=BUFx2_ASAP7_75t_R

$(ECO_BUILD)/final.stamp: $(ECO_START) $(ECO_BUILD)/synth.v $(TOP_FLOW_SDC) eco/fault_injection.tcl flow/common/eco.tcl \
    flow/link_bank/clock_report.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(eco_layout_environment))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@echo "release 1.1: ECO on the routed top"
	@$(eco_layout_environment) $(call run_layout,eco/fault_injection.tcl,$(ECO_BUILD)/final.log)
	@$(call check_layout_log,$(ECO_BUILD)/final.log)

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb $(TOP_LANE_GDS) flow/link_bank/merge_gds.py FORCE
	$(call content_stamp,$(TOP_VT) $(TOP_CLOCK_VT))
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	@echo "release 1.1: GDS"
	@LAYOUT_DEF=$(ECO_BUILD)/final.def LEF_FILES="$(abspath $(TECH_LEF) $(call kit_lefs,$(TOP_VT) $(TOP_CLOCK_VT)) $(TOP_MACRO_LEFS))" \
	    CELL_GDS="$(foreach vt,$(TOP_VT) $(TOP_CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)" \
	    BLOCK_GDS="$(TOP_LANE_GDS)" EMPTY_CELLS='fakeram7_.*' \
	    LAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILE=$@ $(call merge_gds,flow/link_bank/merge_gds.py,$(ECO_BUILD)/gds.log)

.PHONY: eco-final
eco-final: $(ECO_BUILD)/final.gds

# picture of the new cells in the routed top
$(ECO_BUILD)/eco.png: $(ECO_BUILD)/final.odb eco/picture.tcl
	@$(top_backend_environment) LAYOUT_DEF=$(ECO_BUILD)/final.def PICTURE=$@ PICTURE_WIDTH=900 \
	    $(call draw_layout,eco/picture.tcl,$(ECO_BUILD)/picture.log)

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco.png
