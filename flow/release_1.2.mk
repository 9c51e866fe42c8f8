# release 1.2: the top of release 1.1's function laid out again
# The patched sources of release 1.1, synthesized by the same script, go through the top's
# own stages with the settings below, in a build folder of their own. Releases 1.0 and 1.1
# keep their builds.
R12_BUILD = build/link_bank_r12

# The memories get a clock tree of their own, whose root is delayed until their mean
# arrival at SS is 40 ps ahead of the registers that write them (plan, section Power and
# area recovery). Hold repair may use the kit's delay cells.
R12_MEMORY_CLOCK = MEMORY_CLOCK_LEAD=40 MEMORY_CLOCK_PIN=clk MEMORY_CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL MEMORY_GATE_OFFSET=3 \
    MEMORY_GATE_CELL=ICGx5_ASAP7_75t_SL
# Scan chains run through the flops of one clock gate before the next.
R12_SCAN = SCAN_GATE_GROUPS=1
R12_HOLD_CELLS = HOLD_DELAY_CELLS="HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L"
# Hold repair after the tree and on the global routes pads only the ends that miss the
# flow's 15 ps hold margin, as the ECO stage does (tools/tools.mk).
R12_HOLD_REPAIR = HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)"

# Signal wires are estimated before global routing at what routed nets of 50 to 150 um show
# on release 1.2's first layout (be9de6f): 19.7 ohm/um and 0.1738 fF/um over M2 to M7, M6
# the most used. The platform's 32.3 ohm/um is that of the lower layers alone, and made the
# placer buffer long nets for a resistance that routing does not give them. In ohm/um and fF/um.
R12_SIGNAL_WIRE_RC ?= 20.0 0.1733
# From placement on, scan flops may take another size of their own kind: a scan flop driving 90
# to 120 um of wire gets a larger size instead of a buffer beside it (flow/link_bank/unbuffer.tcl).
# Sizing keeps the cell's pins and function, so scan flops still come only from the scan step.
# Synthesis, floorplan, scan and power grid keep the top's list.
R12_DONT_USE_CELLS ?= $(filter-out SDF*,$(DONT_USE_CELLS)) SDFL*
r12_dont_use = DONT_USE_CELLS="$(R12_DONT_USE_CELLS)"
# From the clock tree on the SLVT libraries are read for the clock cells, and the data paths
# keep off them, as in releases 1.0 and 1.1 (top_backend_environment in flow/flow.mk).
r12_backend_dont_use = DONT_USE_CELLS="$(R12_DONT_USE_CELLS) *_ASAP7_75t_SL"
r12_paths = BUILD_DIR=$(R12_BUILD) REPORT_DIR=$(R12_BUILD)/reports
# The pins of release 1.1, from its signed-off DEF (flow/link_bank/pin_file.py).
R12_PINS = flow/link_bank/pins_release_1.1.tcl
r12_environment = $(top_environment) $(r12_paths) $(R12_SCAN) PIN_FILE=$(R12_PINS)
r12_wire_environment = SIGNAL_WIRE_RC="$(R12_SIGNAL_WIRE_RC)"
# The placer's and the clock step's repair buffers on paths with at least 600 ps of setup slack
# at SS come out again, and repair_design buffers only what the slew and load limits then
# need (flow/link_bank/unbuffer.tcl). 600 ps is 60% of clk_ln's period and 30% of clk_fr's,
# twenty times the flow's setup margin; a path that later needs a buffer back gets it from the
# setup repair of the next step.
R12_UNBUFFER ?= UNBUFFER_SLACK=600
r12_cts_environment = $(top_cts_environment) $(r12_paths) $(r12_backend_dont_use) $(r12_wire_environment) $(R12_UNBUFFER) $(R12_MEMORY_CLOCK) $(R12_HOLD_CELLS) $(R12_HOLD_REPAIR)
# The shift step repairs with buffers alone. On the transmit words its cells must fit the
# functional setup window to tx_clk as well, and a delay cell is some three times slower at SS
# than at FF, a buffer 1.6 times: three delay cells that held a word in shift mode took 334 ps
# at SS and left it 39.7 ps short of its functional budget.
r12_shift_environment = $(top_shift_environment) $(r12_paths) $(r12_backend_dont_use) $(r12_wire_environment) SDC_FILE=$(R12_SHIFT_SDC) SHIFT_HOLD_KEEP=1
r12_route_environment = $(top_route_environment) $(r12_paths) $(r12_backend_dont_use) $(r12_wire_environment) $(R12_UNBUFFER) $(R12_HOLD_CELLS) $(R12_HOLD_REPAIR)
r12_eco_environment = $(top_eco_environment) $(r12_paths) $(r12_backend_dont_use) $(r12_wire_environment) $(R12_HOLD_CELLS)
r12_finish_environment = $(top_finish_environment) $(r12_paths) $(r12_backend_dont_use)

# sources: release 1.1's patched copy with the patches of release 1.2 on top
R12_PATCHES = $(sort $(wildcard release_1.2/*.patch))
R12_SOURCE = build/r12/src
build/r12/src.stamp: $(ECO_SOURCE)/applied $(R12_PATCHES) FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCE) -type f ! -name applied -print0 | sort -z | xargs -0 sha256sum; sha256sum $(R12_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R12_SOURCE)/applied: build/r12/src.stamp
	@echo "release 1.2: patched sources"
	@rm -rf $(R12_SOURCE) && mkdir -p $(R12_SOURCE)
	@cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(R12_SOURCE)/
	@for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SOURCE) < $$patch || exit 1; done
	@ls $(R12_PATCHES) > $@

R12_TOP_RTL = $(patsubst %,$(R12_SOURCE)/%,$(TOP_RTL))
R12_RESET_RTL = $(patsubst %,$(R12_SOURCE)/%,$(RESET_RTL))
R12_LATENCY_BENCH = $(patsubst %,$(R12_SOURCE)/%,$(LATENCY_BENCH))
$(R12_TOP_RTL): $(R12_SOURCE)/applied

# synthesis, with the release's script and settings
$(R12_BUILD)/synth.stamp: $(R12_TOP_RTL) $(LANE_LIB_SS) $(LANE_LEF) $(TOP_SDC) tools/synthesis.tcl FORCE
	$(call content_stamp,$(r12_environment) $(TOP_SYNTH_EFFORT))
$(R12_BUILD)/synth.v: $(R12_BUILD)/synth.stamp
	@echo "release 1.2: synthesis"
	@$(r12_environment) LIB_FILES="$(call kit_libs,$(TOP_VT),SS) $(LANE_LIB_SS) $(TOP_MACRO_LIBS)" RTL_FILES="$(R12_TOP_RTL)" \
	    SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) SYNTH_STAGES=$(R12_BUILD)/stages SYNTH_NETLIST=$@ \
	    $(call synthesize,$(R12_BUILD)/synth.log)

.PHONY: r12-sources r12-synth
r12-sources: $(R12_SOURCE)/applied
r12-synth: $(R12_BUILD)/synth.v

# In shift mode the forwarded clocks are held low, so no receive word changes and no transmit
# word is sampled, and neither has a hold to keep at its pins; release 1.2's shift constraints
# say so (constraints/link_bank/shift_words_release_1.2.sdc, read after shift.sdc). Before,
# the shift step held the transmit words to the reference register's edge and 70 ps beyond it,
# for flat timing, whose reference came 55 ps after the layout's: 2,855 hold buffers on the
# transmit words, the words' setup to tx_clk down to +10.6 ps, and some 700 hold buffers on
# the receive words into the lanes.
R12_SHIFT_WORDS_SDC = constraints/link_bank/shift_words_release_1.2.sdc
R12_SHIFT_SDC = $(R12_BUILD)/shift.sdc
$(R12_SHIFT_SDC): $(TOP_SHIFT_SDC) $(R12_SHIFT_WORDS_SDC) flow/release_1.2.mk
	@mkdir -p $(@D)
	@cat $(TOP_SHIFT_SDC) $(R12_SHIFT_WORDS_SDC) > $@

$(R12_BUILD)/floorplan.stamp: $(R12_BUILD)/synth.v $(R12_PINS) $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) flow/link_bank/floorplan.tcl flow/common/units.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_environment))
$(R12_BUILD)/floorplan.odb: $(R12_BUILD)/floorplan.stamp
	@echo "release 1.2: floorplan"
	@$(r12_environment) NETLIST=$(R12_BUILD)/synth.v $(call run_layout,flow/link_bank/floorplan.tcl,$(R12_BUILD)/floorplan.log)

$(R12_BUILD)/scan.stamp: $(R12_BUILD)/floorplan.odb flow/link_bank/scan.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_environment))
$(R12_BUILD)/scan.odb: $(R12_BUILD)/scan.stamp
	@echo "release 1.2: scan"
	@$(r12_environment) $(call run_layout,flow/link_bank/scan.tcl,$(R12_BUILD)/scan.log)

$(R12_BUILD)/power.stamp: $(R12_BUILD)/scan.odb flow/link_bank/power.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_environment))
$(R12_BUILD)/power.odb: $(R12_BUILD)/power.stamp
	@echo "release 1.2: power grid"
	@$(r12_environment) $(call run_layout,flow/link_bank/power.tcl,$(R12_BUILD)/power.log)

$(R12_BUILD)/place.stamp: $(R12_BUILD)/power.odb flow/link_bank/place.tcl flow/link_bank/unbuffer.tcl flow/common/units.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_environment) $(r12_dont_use) $(r12_wire_environment) $(R12_UNBUFFER))
$(R12_BUILD)/place.odb: $(R12_BUILD)/place.stamp
	@echo "release 1.2: placement"
	@$(r12_environment) $(r12_dont_use) $(r12_wire_environment) $(R12_UNBUFFER) PLACE_STOP=none $(call run_layout,flow/link_bank/place.tcl,$(R12_BUILD)/place.log)
	@$(call check_layout_log,$(R12_BUILD)/place.log)

$(R12_BUILD)/cts.stamp: $(R12_BUILD)/place.odb $(TOP_FLOW_SDC) $(TOP_LANE_LIB_SS) $(TOP_LANE_LIB_FF) flow/link_bank/clock.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_cts_environment))
$(R12_BUILD)/cts.odb: $(R12_BUILD)/cts.stamp
	@echo "release 1.2: clock tree"
	@$(r12_cts_environment) $(call run_layout,flow/link_bank/clock.tcl,$(R12_BUILD)/cts.log)
	@$(call check_layout_log,$(R12_BUILD)/cts.log)

$(R12_BUILD)/shift_hold.stamp: $(R12_BUILD)/cts.odb $(R12_SHIFT_SDC) flow/link_bank/shift_hold.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_shift_environment))
$(R12_BUILD)/shift_hold.odb: $(R12_BUILD)/shift_hold.stamp
	@echo "release 1.2: shift-mode hold"
	@$(r12_shift_environment) $(call run_layout,flow/link_bank/shift_hold.tcl,$(R12_BUILD)/shift_hold.log)
	@$(call check_layout_log,$(R12_BUILD)/shift_hold.log)

$(R12_BUILD)/route.stamp: $(R12_BUILD)/shift_hold.odb $(TOP_FLOW_SDC) flow/link_bank/route.tcl flow/link_bank/route_areas.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_route_environment))
$(R12_BUILD)/route.odb: $(R12_BUILD)/route.stamp
	@echo "release 1.2: route"
	@$(r12_route_environment) $(call run_layout,flow/link_bank/route.tcl,$(R12_BUILD)/route.log)
	@$(call check_layout_log,$(R12_BUILD)/route.log)

$(R12_BUILD)/eco.stamp: $(R12_BUILD)/route.odb $(TOP_FLOW_SDC) flow/link_bank/eco.tcl flow/link_bank/forward_trim.tcl flow/common/eco.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_eco_environment))
$(R12_BUILD)/eco.odb: $(R12_BUILD)/eco.stamp
	@echo "release 1.2: ECO"
	@$(r12_eco_environment) $(call run_layout,flow/link_bank/eco.tcl,$(R12_BUILD)/eco.log)
	@$(call check_layout_log,$(R12_BUILD)/eco.log)

$(R12_BUILD)/final.stamp: $(R12_BUILD)/eco.odb $(TOP_FLOW_SDC) flow/link_bank/finish.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(r12_finish_environment))
$(R12_BUILD)/final.odb: $(R12_BUILD)/final.stamp
	@echo "release 1.2: fill and final database"
	@$(r12_finish_environment) $(call run_layout,flow/link_bank/finish.tcl,$(R12_BUILD)/final.log)
	@$(call check_layout_log,$(R12_BUILD)/final.log)

$(R12_BUILD)/gds.stamp: $(R12_BUILD)/final.odb $(TOP_LANE_GDS) flow/link_bank/merge_gds.py FORCE
	$(call content_stamp,$(TOP_VT) $(TOP_CLOCK_VT))
$(R12_BUILD)/final.gds: $(R12_BUILD)/gds.stamp
	@echo "release 1.2: GDS"
	@LAYOUT_DEF=$(R12_BUILD)/final.def LEF_FILES="$(abspath $(TECH_LEF) $(call kit_lefs,$(TOP_VT) $(TOP_CLOCK_VT)) $(TOP_MACRO_LEFS))" \
	    CELL_GDS="$(foreach vt,$(TOP_VT) $(TOP_CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)" \
	    BLOCK_GDS="$(TOP_LANE_GDS)" EMPTY_CELLS='fakeram7_.*' \
	    LAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILE=$@ $(call merge_gds,flow/link_bank/merge_gds.py,$(R12_BUILD)/gds.log)

$(R12_BUILD)/link_bank.png: $(R12_BUILD)/final.odb flow/link_bank/routed_picture.tcl
	@$(top_backend_environment) LAYOUT_DEF=$(R12_BUILD)/final.def PICTURE=$@ PICTURE_WIDTH=1200 \
	    $(call draw_layout,flow/link_bank/routed_picture.tcl,$(R12_BUILD)/final_picture.log)

$(R12_BUILD)/reports/added_cells.txt: $(R12_BUILD)/final.odb flow/link_bank/added_cells.tcl flow/common/units.tcl
	@mkdir -p $(@D)
	@$(top_backend_environment) $(r12_paths) ADDED_CELLS_REPORT=$@ $(call run_openroad,flow/link_bank/added_cells.tcl,$(R12_BUILD)/added_cells.log)

.PHONY: r12-place r12-cts r12-route r12-final r12-added-cells
r12-place: $(R12_BUILD)/place.odb
r12-cts: $(R12_BUILD)/cts.odb
r12-route: $(R12_BUILD)/route.odb
r12-final: $(R12_BUILD)/final.gds $(R12_BUILD)/link_bank.png
r12-added-cells: $(R12_BUILD)/reports/added_cells.txt
	@cat $<
