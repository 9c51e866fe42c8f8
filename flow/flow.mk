# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PLACE_SITE = asap7sc7p5t

# $(call kit_libs,THRESHOLDS,CORNER)
kit_libs = $(foreach vt,$(1),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
    OA_$(vt)_$(2)_nldm_211120.lib.gz SEQ_$(vt)_$(2)_nldm_220123.lib \
    SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz))
# $(call kit_lefs,THRESHOLDS)
kit_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Cells with fractional drive crowd the pins, DFFHQx4 has no scan twin, and scan flops and
# clock gates come only from the scan step and the RTL.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# content stamps
# A stage reruns when the content of its inputs or settings changes, not their dates: the
# stamp is rewritten only when the sums differ.
# $(call content_stamp,SETTINGS)
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# lane
LANE_BUILD = build/lane
LANE_RTL = rtl/link_pkg.sv $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC = constraints/lane/func.sdc
# RVT with LVT, by slack after placement; SLVT gained no more than the spread between placements
LANE_VT = RVT LVT
LANE_ROUTING_LAYERS = M2-M5
LANE_SYNTH_EFFORT = medium

lane_environment = THREADS=$(THREADS) DESIGN_TOP=lane PLATFORM_DIR=$(PLATFORM_DIR) \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call kit_lefs,$(LANE_VT))" \
    LIB_FILES_SS="$(call kit_libs,$(LANE_VT),SS)" LIB_FILES_FF="$(call kit_libs,$(LANE_VT),FF)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" SDC_FILE=$(LANE_SDC) BUILD_DIR=$(LANE_BUILD) \
    REPORT_DIR=$(LANE_BUILD)/reports PLACE_SITE=$(PLACE_SITE) PLACE_DENSITY=0.60 \
    TAP_CELL=TAPCELL_ASAP7_75t_R LOCKUP_CELL=DLLx1_ASAP7_75t_R SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_R \
    ROUTING_LAYERS=$(LANE_ROUTING_LAYERS)
LANE_COMMON = flow/common/setup.tcl $(LANE_SDC)

$(LANE_BUILD)/synth.stamp: $(LANE_RTL) $(LANE_SDC) tools/synthesis.tcl FORCE
	$(call content_stamp,$(lane_environment) $(LANE_SYNTH_EFFORT))
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	@echo "lane: synthesis"
	@$(lane_environment) LIB_FILES="$(call kit_libs,$(LANE_VT),SS)" RTL_FILES="$(LANE_RTL)" \
	    SYNTH_EFFORT=$(LANE_SYNTH_EFFORT) SYNTH_STAGES=$(LANE_BUILD)/stages SYNTH_NETLIST=$@ \
	    $(call synthesize,$(LANE_BUILD)/synth.log)

$(LANE_BUILD)/floorplan.stamp: $(LANE_BUILD)/synth.v flow/lane/floorplan.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_environment))
$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.stamp
	@echo "lane: floorplan"
	@$(lane_environment) NETLIST=$(LANE_BUILD)/synth.v $(call run_layout,flow/lane/floorplan.tcl,$(LANE_BUILD)/floorplan.log)

$(LANE_BUILD)/scan.stamp: $(LANE_BUILD)/floorplan.odb flow/lane/scan.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_environment))
$(LANE_BUILD)/scan.odb: $(LANE_BUILD)/scan.stamp
	@echo "lane: scan"
	@$(lane_environment) $(call run_layout,flow/lane/scan.tcl,$(LANE_BUILD)/scan.log)

$(LANE_BUILD)/power.stamp: $(LANE_BUILD)/scan.odb flow/lane/power.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_environment))
$(LANE_BUILD)/power.odb: $(LANE_BUILD)/power.stamp
	@echo "lane: power grid"
	@$(lane_environment) $(call run_layout,flow/lane/power.tcl,$(LANE_BUILD)/power.log)

# Global placement alone, for CI, or the whole placement; both from the power grid.
$(LANE_BUILD)/place.stamp: $(LANE_BUILD)/power.odb flow/lane/place.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_environment))
$(LANE_BUILD)/gpl.odb: $(LANE_BUILD)/place.stamp
	@echo "lane: global placement"
	@$(lane_environment) PLACE_STOP=global $(call run_layout,flow/lane/place.tcl,$(LANE_BUILD)/gpl.log)
	@$(call check_layout_log,$(LANE_BUILD)/gpl.log)
$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.stamp
	@echo "lane: placement"
	@$(lane_environment) PLACE_STOP=none $(call run_layout,flow/lane/place.tcl,$(LANE_BUILD)/place.log)
	@$(call check_layout_log,$(LANE_BUILD)/place.log)

$(LANE_BUILD)/place.png: $(LANE_BUILD)/place.odb flow/common/picture.tcl
	@$(lane_environment) LAYOUT_DEF=$(LANE_BUILD)/place.def PICTURE=$@ \
	    $(call draw_layout,flow/common/picture.tcl,$(LANE_BUILD)/picture.log)

# floorplan and scan targets
lane_check_environment = $(lane_environment) LIMITS=signoff/lane.limits.toml ROUTING_LAYERS=$(LANE_ROUTING_LAYERS) \
    PIN_LAYER=M4 PIN_SIDES="west:rx_data* east:*"
LANE_FLOORPLAN_CHECKS = utilization pins core
LANE_PLACED_CHECKS = pins layers core placed supplies chain

# $(call check_lane,FLOORPLAN_DEF,PLACED_DEF,LOG)
define check_lane
@$(lane_check_environment) LAYOUT_DEF=$(1) CHECKS="$(LANE_FLOORPLAN_CHECKS)" $(call run_openroad,flow/check_floorplan.tcl,$(3).floorplan)
@$(lane_check_environment) LAYOUT_DEF=$(2) CHECKS="$(LANE_PLACED_CHECKS)" $(call run_openroad,flow/check_floorplan.tcl,$(3).placed)
@grep -h '^check' $(3).floorplan $(3).placed
endef

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-picture lane-check lane-check-gpl lane-check-bad \
    lane-equivalence lane-equivalence-gpl
lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-gpl: $(LANE_BUILD)/gpl.odb lane-check-gpl
lane-place: $(LANE_BUILD)/place.odb lane-check
lane-picture: $(LANE_BUILD)/place.png

lane-check-gpl: $(LANE_BUILD)/gpl.odb
	$(call check_lane,$(LANE_BUILD)/floorplan.def,$(LANE_BUILD)/gpl.def,$(LANE_BUILD)/check_gpl.log)

lane-check: $(LANE_BUILD)/place.odb
	$(call check_lane,$(LANE_BUILD)/floorplan.def,$(LANE_BUILD)/place.def,$(LANE_BUILD)/check.log)

# The check must fail on this layout, whose scan chain skips a flop and one of whose receive
# pins was moved to the east edge.
lane-check-bad:
	@mkdir -p $(LANE_BUILD)
	@if $(lane_check_environment) LAYOUT_DEF=tests/cases/lane_bad_layout/placed.def CHECKS="$(LANE_PLACED_CHECKS)" \
	    $(call openroad_command,flow/check_floorplan.tcl) > $(LANE_BUILD)/check_bad.log 2>&1; then \
	    grep '^check' $(LANE_BUILD)/check_bad.log; echo "the check passed a bad layout"; exit 1; fi
	@grep '^check' $(LANE_BUILD)/check_bad.log

lane-equivalence: $(LANE_BUILD)/synth.v
	$(call prove_equivalence,$(LANE_BUILD)/equivalence,lane,$(LANE_BUILD)/synth.v,$(LANE_BUILD)/stages,$(LANE_RTL),$(call kit_libs,$(LANE_VT),SS),clk_ln clk_fr,equivalence.log)

lane-equivalence-gpl: $(LANE_BUILD)/gpl.odb
	$(call prove_equivalence,$(LANE_BUILD)/equivalence_gpl,lane,$(LANE_BUILD)/gpl.v,$(LANE_BUILD)/stages,$(LANE_RTL),$(call kit_libs,$(LANE_VT),SS),clk_ln clk_fr,equivalence.log)

# lane views for the top
# The source stage moves from the placed to the routed lane once it exists.
LANE_ABSTRACT_SOURCE ?= place
LANE_LEF = $(LANE_BUILD)/lane.lef
LANE_LIB_SS = $(LANE_BUILD)/lane_ss.lib
LANE_LIB_FF = $(LANE_BUILD)/lane_ff.lib
LANE_LIB_TT = $(LANE_BUILD)/lane_tt.lib

$(LANE_BUILD)/abstract.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(LANE_BUILD)/abstract.stamp: $(LANE_BUILD)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_BUILD)/abstract.sdc flow/common/abstract.tcl FORCE
	$(call content_stamp,$(lane_environment) $(LANE_ABSTRACT_SOURCE))
$(LANE_LEF): $(LANE_BUILD)/abstract.stamp
	@echo "lane: abstract"
	@$(lane_environment) ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) ABSTRACT_VIEW=lef ABSTRACT_CORNER=none ABSTRACT_FILE=$@ \
	    $(call run_layout,flow/common/abstract.tcl,$(LANE_BUILD)/abstract_lef.log)
$(LANE_BUILD)/lane_%.lib: $(LANE_BUILD)/abstract.stamp
	@echo "lane: timing view, $*"
	@$(lane_environment) LIB_FILES_TT="$(call kit_libs,$(LANE_VT),TT)" \
	    ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) ABSTRACT_VIEW=liberty ABSTRACT_CORNER=$* \
	    ABSTRACT_SDC=$(LANE_BUILD)/abstract.sdc ABSTRACT_FILE=$@ \
	    $(call run_layout,flow/common/abstract.tcl,$(LANE_BUILD)/abstract_$*.log)
	@$(call check_layout_log,$(LANE_BUILD)/abstract_$*.log)

.PHONY: lane-abstract
lane-abstract: $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) $(LANE_LIB_TT)

# top
TOP_BUILD = build/link_bank
TOP_RTL = rtl/link_pkg.sv $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
TOP_SDC = constraints/link_bank/func.sdc
TOP_VT = RVT LVT
TOP_ROUTING_LAYERS = M2-M7
TOP_SYNTH_EFFORT = medium

# The lanes are cells of their own timing views, and the memories follow the kit's cells
# because the first library read sets the units.
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(LANE_LEF)
TOP_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib

top_environment = THREADS=$(THREADS) DESIGN_TOP=link_bank DESIGN_PARTITION=lane PLATFORM_DIR=$(PLATFORM_DIR) \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call kit_lefs,$(TOP_VT)) $(TOP_MACRO_LEFS)" \
    LIB_FILES_SS="$(call kit_libs,$(TOP_VT),SS) $(LANE_LIB_SS) $(TOP_MACRO_LIBS)" \
    LIB_FILES_FF="$(call kit_libs,$(TOP_VT),FF) $(LANE_LIB_FF) $(TOP_MACRO_LIBS)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" SDC_FILE=$(TOP_SDC) BUILD_DIR=$(TOP_BUILD) \
    REPORT_DIR=$(TOP_BUILD)/reports PLACE_SITE=$(PLACE_SITE) PLACE_DENSITY=0.60 \
    TAP_CELL=TAPCELL_ASAP7_75t_R LOCKUP_CELL=DLLx1_ASAP7_75t_R SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_R \
    CLOCK_INPUT_BUFFER=BUFx4_ASAP7_75t_R ROUTING_LAYERS=$(TOP_ROUTING_LAYERS)
TOP_COMMON = flow/common/setup.tcl $(TOP_SDC)

$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(LANE_LIB_SS) $(LANE_LEF) tools/synthesis.tcl FORCE
	$(call content_stamp,$(top_environment) $(TOP_SYNTH_EFFORT))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@echo "link_bank: synthesis"
	@$(top_environment) LIB_FILES="$(call kit_libs,$(TOP_VT),SS) $(LANE_LIB_SS) $(TOP_MACRO_LIBS)" RTL_FILES="$(TOP_RTL)" \
	    SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) SYNTH_STAGES=$(TOP_BUILD)/stages SYNTH_NETLIST=$@ \
	    $(call synthesize,$(TOP_BUILD)/synth.log)

# cells per unit, against the estimate
$(TOP_BUILD)/reports/units_synth.txt: $(TOP_BUILD)/synth.v $(LANE_LIB_SS) $(LANE_LIB_FF) flow/link_bank/units.tcl flow/common/units.tcl
	@mkdir -p $(@D)
	@$(top_environment) NETLIST=$< UNITS_REPORT=$@ $(call run_layout,flow/link_bank/units.tcl,$(TOP_BUILD)/units.log)

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) flow/link_bank/floorplan.tcl flow/common/units.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_environment))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@echo "link_bank: floorplan"
	@$(top_environment) NETLIST=$(TOP_BUILD)/synth.v $(call run_layout,flow/link_bank/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/floorplan.odb flow/link_bank/scan.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_environment))
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp
	@echo "link_bank: scan"
	@$(top_environment) $(call run_layout,flow/link_bank/scan.tcl,$(TOP_BUILD)/scan.log)

$(TOP_BUILD)/power.stamp: $(TOP_BUILD)/scan.odb flow/link_bank/power.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_environment))
$(TOP_BUILD)/power.odb: $(TOP_BUILD)/power.stamp
	@echo "link_bank: power grid"
	@$(top_environment) $(call run_layout,flow/link_bank/power.tcl,$(TOP_BUILD)/power.log)

# Global placement alone, for CI, or the whole placement; both from the power grid.
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/power.odb flow/link_bank/place.tcl flow/common/units.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_environment))
$(TOP_BUILD)/gpl.odb: $(TOP_BUILD)/place.stamp
	@echo "link_bank: global placement"
	@$(top_environment) PLACE_STOP=global $(call run_layout,flow/link_bank/place.tcl,$(TOP_BUILD)/gpl.log)
	@$(call check_layout_log,$(TOP_BUILD)/gpl.log)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	@echo "link_bank: placement"
	@$(top_environment) PLACE_STOP=none $(call run_layout,flow/link_bank/place.tcl,$(TOP_BUILD)/place.log)
	@$(call check_layout_log,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/congestion.txt: $(TOP_BUILD)/place.odb flow/link_bank/congestion.tcl
	@echo "link_bank: global route for congestion"
	@$(top_environment) $(call run_layout,flow/link_bank/congestion.tcl,$(TOP_BUILD)/congestion.log)
	@cp $(TOP_BUILD)/reports/congestion.txt $@

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/link_bank/picture.tcl
	@$(top_environment) LAYOUT_DEF=$(TOP_BUILD)/place.def PICTURE=$@ CONGESTION_PICTURE=$(TOP_BUILD)/congestion.png \
	    $(call draw_layout,flow/link_bank/picture.tcl,$(TOP_BUILD)/picture.log)

# floorplan and scan targets
top_check_environment = $(top_environment) LIMITS=signoff/link_bank.limits.toml \
    PIN_LAYER="west:M4 east:M4 north:M5" PIN_SIDES="west:rx_data_* west:rx_clk_* west:clk_ln east:tx_data_* east:tx_clk_* north:*" \
    SCAN_CHAINS=8 PARTITION=lane PARTITION_SCAN_IN_CLOCK=clk_fr PARTITION_SCAN_OUT_CLOCK=clk_ln \
    MACRO_ORIENTS="lane:R0 fakeram7_256x256:R0,MY,R180,MX fakeram7_128x64:R0,MY,R180,MX" \
    PAIRED_MACROS=fakeram7_256x256 PAIR_CHANNEL=12 KEEP_OUT=2 MAX_CHANNEL=12 CLOCK_PORT=clk_ln \
    LANE_WEST_PORTS='rx_(?:data|clk)_' LANE_EAST_PORTS='tx_(?:data|clk)_'
TOP_FLOORPLAN_CHECKS = utilization pins core macros keepouts lanes
TOP_PLACED_CHECKS = pins layers core placed supplies chain macros keepouts lanes
# Global placement leaves cells over the edges of the keep-outs until they are legalized.
TOP_GPL_CHECKS = $(filter-out keepouts,$(TOP_PLACED_CHECKS))

# $(call check_top,FLOORPLAN_DEF,PLACED_DEF,PLACED_CHECKS,LOG)
define check_top
@$(top_check_environment) LAYOUT_DEF=$(1) CHECKS="$(TOP_FLOORPLAN_CHECKS)" $(call run_openroad,flow/check_floorplan.tcl,$(4).floorplan)
@$(top_check_environment) LAYOUT_DEF=$(2) CHECKS="$(3)" $(call run_openroad,flow/check_floorplan.tcl,$(4).placed)
@grep -h '^check' $(4).floorplan $(4).placed
endef

.PHONY: link_bank-synth link_bank-floorplan link_bank-gpl link_bank-place link_bank-picture link_bank-congestion \
    link_bank-check link_bank-check-gpl link_bank-check-bad
link_bank-synth: $(TOP_BUILD)/reports/units_synth.txt
	@cat $<
link_bank-floorplan: $(TOP_BUILD)/floorplan.odb
link_bank-gpl: $(TOP_BUILD)/gpl.odb link_bank-check-gpl
link_bank-place: $(TOP_BUILD)/place.odb link_bank-check
link_bank-picture: $(TOP_BUILD)/place.png
link_bank-congestion: $(TOP_BUILD)/congestion.txt
	@cat $<

link_bank-check-gpl: $(TOP_BUILD)/gpl.odb
	$(call check_top,$(TOP_BUILD)/floorplan.def,$(TOP_BUILD)/gpl.def,$(TOP_GPL_CHECKS),$(TOP_BUILD)/check_gpl.log)

link_bank-check: $(TOP_BUILD)/place.odb
	$(call check_top,$(TOP_BUILD)/floorplan.def,$(TOP_BUILD)/place.def,$(TOP_PLACED_CHECKS),$(TOP_BUILD)/check.log)

# The check must fail on this layout: a memory turned by 90 degrees, lanes 43 um apart with
# a gate between them, a receive pin on the east edge, a chain that changes clock tree
# without a lockup latch, and six chains missing.
link_bank-check-bad: $(LANE_LEF)
	@mkdir -p $(TOP_BUILD)
	@if $(top_check_environment) LAYOUT_DEF=tests/cases/link_bank_bad_layout/placed.def CHECKS="$(TOP_PLACED_CHECKS)" \
	    $(call openroad_command,flow/check_floorplan.tcl) > $(TOP_BUILD)/check_bad.log 2>&1; then \
	    grep '^check' $(TOP_BUILD)/check_bad.log; echo "the check passed a bad layout"; exit 1; fi
	@grep '^check' $(TOP_BUILD)/check_bad.log

# lane back end
# Clocks route on M4 and M5, whose resistance the tree's estimate takes.
LANE_CLOCK_ROUTING_LAYERS = M4-M5
LANE_FILL_CELLS = $(foreach vt,R L,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
LANE_VIEWS = $(LANE_BUILD)/views

# The back end times the scan paths in functional mode too, so that hold repair covers them
# and scan_en gets its buffer tree. Sign-off holds scan_en low in that mode and times the
# chains in shift mode.
LANE_FLOW_SDC = $(LANE_BUILD)/flow.sdc
$(LANE_FLOW_SDC): $(LANE_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_case_analysis .*scan_en' $< > $@

# At the top, clk_ln and clk_fr part at the clock root, some 500 ps ahead of the lane's pins
# at SS, and the derates on those two paths narrow every hold window between them. Flat
# timing lost up to 60 ps on the lane's crossings against the lane alone, in shift mode at
# FF, so the repairs inside the lane take 60 ps more hold uncertainty between the two clocks.
# The timing views keep the plain constraints.
LANE_REPAIR_SDC = $(LANE_BUILD)/repair.sdc
$(LANE_REPAIR_SDC): $(LANE_FLOW_SDC) flow/flow.mk
	@cp $< $@
	@echo 'set_clock_uncertainty -hold 70 -from [get_clocks clk_ln] -to [get_clocks clk_fr]' >> $@
	@echo 'set_clock_uncertainty -hold 70 -from [get_clocks clk_fr] -to [get_clocks clk_ln]' >> $@

# The tree aims at 63 ps of clock slew at the slow corner (load ratio 1.0), under 40 ps at the
# typical one. The hold margin of 15 ps covers the few ps that the lane loses in flat timing
# within one clock.
lane_cts_environment = $(lane_environment) SDC_FILE=$(LANE_REPAIR_SDC) CLOCK_ROUTING_LAYERS=$(LANE_CLOCK_ROUTING_LAYERS) \
    CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
    CLOCK_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_L \
    CLOCK_MAX_SKEW=20 CLOCK_CLUSTER_SIZE=40 CLOCK_LOAD_RATIO=1.0 SETUP_MARGIN=30 HOLD_MARGIN=15 \
    PORT_BUFFER=BUFx4_ASAP7_75t_R
lane_route_environment = $(lane_environment) SDC_FILE=$(LANE_REPAIR_SDC) CLOCK_ROUTING_LAYERS=$(LANE_CLOCK_ROUTING_LAYERS) \
    ROUTING_ADJUSTMENT=0.2 SETUP_MARGIN=20 HOLD_MARGIN=15
lane_eco_environment = $(lane_route_environment) ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"
lane_finish_environment = $(lane_environment) SDC_FILE=$(LANE_REPAIR_SDC) FILL_CELLS="$(LANE_FILL_CELLS)"

$(LANE_BUILD)/cts.stamp: $(LANE_BUILD)/place.odb $(LANE_REPAIR_SDC) flow/lane/clock.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_cts_environment))
$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.stamp
	@echo "lane: clock tree"
	@$(lane_cts_environment) $(call run_layout,flow/lane/clock.tcl,$(LANE_BUILD)/cts.log)
	@$(call check_layout_log,$(LANE_BUILD)/cts.log)

$(LANE_BUILD)/route.stamp: $(LANE_BUILD)/cts.odb $(LANE_REPAIR_SDC) flow/lane/route.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_route_environment))
$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.stamp
	@echo "lane: route"
	@$(lane_route_environment) $(call run_layout,flow/lane/route.tcl,$(LANE_BUILD)/route.log)
	@$(call check_layout_log,$(LANE_BUILD)/route.log)

# repair on extracted wires, with incremental routing
$(LANE_BUILD)/eco.stamp: $(LANE_BUILD)/route.odb $(LANE_REPAIR_SDC) flow/lane/eco.tcl flow/common/eco.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_eco_environment))
$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/eco.stamp
	@echo "lane: ECO"
	@$(lane_eco_environment) $(call run_layout,flow/lane/eco.tcl,$(LANE_BUILD)/eco.log)
	@$(call check_layout_log,$(LANE_BUILD)/eco.log)

$(LANE_BUILD)/final.stamp: $(LANE_BUILD)/eco.odb $(LANE_REPAIR_SDC) flow/lane/finish.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_finish_environment))
$(LANE_BUILD)/final.odb: $(LANE_BUILD)/final.stamp
	@echo "lane: fill and final database"
	@$(lane_finish_environment) $(call run_layout,flow/lane/finish.tcl,$(LANE_BUILD)/final.log)
	@$(call check_layout_log,$(LANE_BUILD)/final.log)

# GDS: the kit's drawn cells merged into the routed DEF
$(LANE_BUILD)/gds.stamp: $(LANE_BUILD)/final.odb flow/common/merge_gds.py FORCE
	$(call content_stamp,$(LANE_VT))
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/gds.stamp
	@echo "lane: GDS"
	@LAYOUT_DEF=$(LANE_BUILD)/final.def LEF_FILES="$(TECH_LEF) $(call kit_lefs,$(LANE_VT))" \
	    CELL_GDS="$(foreach vt,$(LANE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)" \
	    LAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILE=$@ $(call merge_gds,flow/common/merge_gds.py,$(LANE_BUILD)/gds.log)

$(LANE_BUILD)/lane.png: $(LANE_BUILD)/final.odb flow/lane/picture.tcl
	@$(lane_environment) LAYOUT_DEF=$(LANE_BUILD)/final.def PICTURE=$@ PICTURE_WIDTH=1200 \
	    $(call draw_layout,flow/lane/picture.tcl,$(LANE_BUILD)/lane_picture.log)

# hand-off views of the routed lane, one corner a session
LANE_VIEW_FILES = $(LANE_VIEWS)/lane.lef $(foreach corner,ss ff tt,$(LANE_VIEWS)/lane_$(corner).lib $(LANE_VIEWS)/lane_$(corner).spef) \
    $(LANE_VIEWS)/lane.v $(LANE_VIEWS)/lane.gds $(LANE_VIEWS)/lane.sdc

# Timing views keep the scan_en arcs, which the top's own case analysis holds in functional
# mode, and have no set_driving_cell, which the model would count into every arc.
$(LANE_VIEWS)/view.sdc: $(LANE_FLOW_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(LANE_BUILD)/views.stamp: $(LANE_BUILD)/final.odb $(LANE_VIEWS)/view.sdc flow/lane/views.tcl FORCE
	$(call content_stamp,$(lane_environment))
$(LANE_VIEWS)/lane.lef: $(LANE_BUILD)/views.stamp
	@echo "lane: LEF view"
	@mkdir -p $(@D)
	@$(lane_environment) VIEW=lef VIEW_FILE=$@ $(call run_layout,flow/lane/views.tcl,$(LANE_VIEWS)/lef.log)
$(LANE_VIEWS)/lane_%.lib $(LANE_VIEWS)/lane_%.spef: $(LANE_BUILD)/views.stamp
	@echo "lane: timing view and parasitics, $*"
	@mkdir -p $(@D)
	@$(lane_environment) LIB_FILES_TT="$(call kit_libs,$(LANE_VT),TT)" VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(LANE_VIEWS)/view.sdc \
	    VIEW_FILE=$(LANE_VIEWS)/lane_$*.lib VIEW_SPEF=$(LANE_VIEWS)/lane_$*.spef \
	    $(call run_layout,flow/lane/views.tcl,$(LANE_VIEWS)/$*.log)
	@$(call check_layout_log,$(LANE_VIEWS)/$*.log)
$(LANE_VIEWS)/lane.v: $(LANE_BUILD)/final.odb
	@mkdir -p $(@D)
	@cp $(LANE_BUILD)/final.v $@
$(LANE_VIEWS)/lane.gds: $(LANE_BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@
$(LANE_VIEWS)/lane.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	@cp $< $@

.PHONY: lane-cts lane-route lane-eco lane-final lane-views
lane-cts: $(LANE_BUILD)/cts.odb
lane-route: $(LANE_BUILD)/route.odb
lane-eco: $(LANE_BUILD)/eco.odb
lane-final: $(LANE_BUILD)/final.gds $(LANE_BUILD)/lane.png
lane-views: $(LANE_VIEW_FILES)

# top back end
# Clocks route on M4 to M7; the tree's estimate takes M5's resistance.
TOP_CLOCK_ROUTING_LAYERS = M4-M7
TOP_FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The clock trees' buffers and inverters are SLVT, which took some 90 ps off the insertion
# delay of every clock at about 1% of the cells, and the divider flops and root multiplexers
# another 10 to 15 ps. Only those libraries are read, and the data paths keep to RVT and LVT.
TOP_CLOCK_VT = SLVT
TOP_CLOCK_LEF = $(call kit_lefs,$(TOP_CLOCK_VT))
# The divider flops and the clock multiplexers at the root take the same flavour.
top_clock_lib = $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,INVBUF_$(TOP_CLOCK_VT)_$(1)_nldm_220122.lib.gz \
    SEQ_$(TOP_CLOCK_VT)_$(1)_nldm_220123.lib AO_$(TOP_CLOCK_VT)_$(1)_nldm_211120.lib.gz)
# From the clock tree on, the lanes are timed by the views of the routed lane, whose clock
# tree path delays the top's trees are balanced against.
TOP_LANE_LIB_SS = $(LANE_VIEWS)/lane_ss.lib
TOP_LANE_LIB_FF = $(LANE_VIEWS)/lane_ff.lib
top_backend_environment = $(top_environment) \
    CELL_LEFS="$(call kit_lefs,$(TOP_VT)) $(TOP_CLOCK_LEF) $(TOP_MACRO_LEFS)" \
    LIB_FILES_SS="$(call kit_libs,$(TOP_VT),SS) $(call top_clock_lib,SS) $(TOP_LANE_LIB_SS) $(TOP_MACRO_LIBS)" \
    LIB_FILES_FF="$(call kit_libs,$(TOP_VT),FF) $(call top_clock_lib,FF) $(TOP_LANE_LIB_FF) $(TOP_MACRO_LIBS)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_SL"

# As in the lane, the back end leaves scan_en free in functional mode, so that it gets its port
# buffer and a buffer tree within the slew limits, and hold repair covers its paths. Its setup
# is left to shift mode, whose clock is stopped while scan_en changes; across the top its tree
# takes longer than the functional period leaves.
TOP_FLOW_SDC = $(TOP_BUILD)/flow.sdc
$(TOP_FLOW_SDC): $(TOP_SDC) flow/flow.mk
	@mkdir -p $(@D)
	@grep -v '^set_case_analysis .*scan_en' $< > $@
	@echo 'set_false_path -setup -from [get_ports scan_en]' >> $@

top_cts_environment = $(top_backend_environment) SDC_FILE=$(TOP_FLOW_SDC) PORT_BUFFER=BUFx4_ASAP7_75t_R \
    SCAN_OUT_PORT_BUFFER=BUFx6f_ASAP7_75t_R CLOCK_ROUTING_LAYERS=$(TOP_CLOCK_ROUTING_LAYERS) \
    CLOCK_CELL_LEF=$(TOP_CLOCK_LEF) \
    CLOCK_BUFFERS="BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
        INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL" \
    CLOCK_ROOT_BUFFER=BUFx16f_ASAP7_75t_SL CLOCK_TRUNK_BUFFER=BUFx12f_ASAP7_75t_SL CLOCK_TRUNK_STEP=60 \
    CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_SL CLOCK_DIVIDER_FLOP=SDFHx4_ASAP7_75t_SL \
    CLOCK_SOURCE_BUFFER=BUFx12f_ASAP7_75t_SL CLOCK_MUX_CELL=AO22x2_ASAP7_75t_SL \
    CLOCK_MAX_SKEW=40 CLOCK_CLUSTER_SIZE=30 CLOCK_GATE_REACH=50 SETUP_MARGIN=30 HOLD_MARGIN=15 \
    FORWARD_PORT_BUFFER=BUFx6f_ASAP7_75t_SL FORWARD_TRUNK_STEP=90 FORWARD_MARGIN=20
TOP_CLOCK_SCRIPTS = flow/link_bank/clock_report.tcl flow/link_bank/forward.tcl flow/link_bank/unbuffer.tcl

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(TOP_FLOW_SDC) $(TOP_LANE_LIB_SS) $(TOP_LANE_LIB_FF) flow/link_bank/clock.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_cts_environment))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	@echo "link_bank: clock tree"
	@$(top_cts_environment) $(call run_layout,flow/link_bank/clock.tcl,$(TOP_BUILD)/cts.log)
	@$(call check_layout_log,$(TOP_BUILD)/cts.log)

# The transmit words against the clk_ln pin on the shortest clock to their registers, a run
# on the placed layout that records the floor under any balanced tree.
$(TOP_BUILD)/reports/transmit_floor.txt: $(TOP_BUILD)/place.odb flow/link_bank/transmit_floor.tcl $(TOP_CLOCK_SCRIPTS)
	@mkdir -p $(@D)
	@$(top_cts_environment) FLOOR_REPORT=$@ $(call run_layout,flow/link_bank/transmit_floor.tcl,$(TOP_BUILD)/transmit_floor.log)

.PHONY: link_bank-transmit-floor
link_bank-transmit-floor: $(TOP_BUILD)/reports/transmit_floor.txt
	@cat $<

# Shift mode has its own hold checks between the trees, which the functional constraints
# don't see, so its hold is repaired in a step of its own behind the trees.
TOP_SHIFT_SDC = constraints/link_bank/shift.sdc
top_shift_environment = $(top_backend_environment) SDC_FILE=$(TOP_SHIFT_SDC) HOLD_MARGIN=15

$(TOP_BUILD)/shift_hold.stamp: $(TOP_BUILD)/cts.odb $(TOP_SHIFT_SDC) flow/link_bank/shift_hold.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_shift_environment))
$(TOP_BUILD)/shift_hold.odb: $(TOP_BUILD)/shift_hold.stamp
	@echo "link_bank: shift-mode hold"
	@$(top_shift_environment) $(call run_layout,flow/link_bank/shift_hold.tcl,$(TOP_BUILD)/shift_hold.log)
	@$(call check_layout_log,$(TOP_BUILD)/shift_hold.log)

top_route_environment = $(top_backend_environment) SDC_FILE=$(TOP_FLOW_SDC) CLOCK_ROUTING_LAYERS=$(TOP_CLOCK_ROUTING_LAYERS) \
    ROUTING_ADJUSTMENT=0.15 SETUP_MARGIN=20 HOLD_MARGIN=15
top_eco_environment = $(top_route_environment) ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
    CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_SL
top_finish_environment = $(top_backend_environment) SDC_FILE=$(TOP_FLOW_SDC) FILL_CELLS="$(TOP_FILL_CELLS)"

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/shift_hold.odb $(TOP_FLOW_SDC) flow/link_bank/route.tcl flow/link_bank/route_areas.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_route_environment))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	@echo "link_bank: route"
	@$(top_route_environment) $(call run_layout,flow/link_bank/route.tcl,$(TOP_BUILD)/route.log)
	@$(call check_layout_log,$(TOP_BUILD)/route.log)

# repair on extracted wires, with incremental routing
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb $(TOP_FLOW_SDC) flow/link_bank/eco.tcl flow/link_bank/forward_trim.tcl flow/common/eco.tcl $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_eco_environment))
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	@echo "link_bank: ECO"
	@$(top_eco_environment) $(call run_layout,flow/link_bank/eco.tcl,$(TOP_BUILD)/eco.log)
	@$(call check_layout_log,$(TOP_BUILD)/eco.log)

# fill, final database and DEF, netlist and parasitics
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco.odb $(TOP_FLOW_SDC) flow/link_bank/finish.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) FORCE
	$(call content_stamp,$(top_finish_environment))
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	@echo "link_bank: fill and final database"
	@$(top_finish_environment) $(call run_layout,flow/link_bank/finish.tcl,$(TOP_BUILD)/final.log)
	@$(call check_layout_log,$(TOP_BUILD)/final.log)

# GDS: the kit's drawn cells and the lanes' own GDS merged into the routed DEF. The
# memories have no layout and stay empty cells.
TOP_LANE_GDS ?= $(LANE_BUILD)/final.gds
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.odb $(TOP_LANE_GDS) flow/link_bank/merge_gds.py FORCE
	$(call content_stamp,$(TOP_VT) $(TOP_CLOCK_VT))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	@echo "link_bank: GDS"
	@LAYOUT_DEF=$(TOP_BUILD)/final.def LEF_FILES="$(abspath $(TECH_LEF) $(call kit_lefs,$(TOP_VT) $(TOP_CLOCK_VT)) $(TOP_MACRO_LEFS))" \
	    CELL_GDS="$(foreach vt,$(TOP_VT) $(TOP_CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)" \
	    BLOCK_GDS="$(TOP_LANE_GDS)" EMPTY_CELLS='fakeram7_.*' \
	    LAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILE=$@ $(call merge_gds,flow/link_bank/merge_gds.py,$(TOP_BUILD)/gds.log)

$(TOP_BUILD)/link_bank.png: $(TOP_BUILD)/final.odb flow/link_bank/routed_picture.tcl
	@$(top_backend_environment) LAYOUT_DEF=$(TOP_BUILD)/final.def PICTURE=$@ PICTURE_WIDTH=1200 \
	    $(call draw_layout,flow/link_bank/routed_picture.tcl,$(TOP_BUILD)/final_picture.log)

# Cells that the layout added to the synthesized top, by kind, unit and stage. The routed
# DEF is read, as the open timer cannot read the router's database.
$(TOP_BUILD)/reports/added_cells.txt: $(TOP_BUILD)/final.odb flow/link_bank/added_cells.tcl flow/common/units.tcl
	@mkdir -p $(@D)
	@$(top_backend_environment) ADDED_CELLS_REPORT=$@ $(call run_openroad,flow/link_bank/added_cells.tcl,$(TOP_BUILD)/added_cells.log)

.PHONY: link_bank-added-cells
link_bank-added-cells: $(TOP_BUILD)/reports/added_cells.txt
	@cat $<

# The congestion report shares the table of areas with the route.
$(TOP_BUILD)/congestion.txt: flow/link_bank/route_areas.tcl

.PHONY: link_bank-cts link_bank-shift-hold link_bank-route link_bank-eco link_bank-final
link_bank-cts: $(TOP_BUILD)/cts.odb
link_bank-shift-hold: $(TOP_BUILD)/shift_hold.odb
link_bank-route: $(TOP_BUILD)/route.odb
link_bank-eco: $(TOP_BUILD)/eco.odb
link_bank-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/link_bank.png
