# hand-off views of both levels, from their final databases
# The current release, 1.2, hands off the lane of release 1.0 and the top of release 1.2.
HANDOFF = build/handoff
HANDOFF_RELEASE = 1.2
RELEASE_TOP_BUILD = $(R12_BUILD)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift

# top timing views
# As in the lane's views, scan_en is left free so that its arcs stay in the model, and the
# constraints have no set_driving_cell, which the model would count into every arc.
TOP_VIEWS = $(RELEASE_TOP_BUILD)/views
$(TOP_VIEWS)/view.sdc: $(TOP_SDC) flow/handoff.mk
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $< > $@

# The kit has one set of extraction rules, so the typical corner reads the same extraction
# as the other two.
TOP_SPEF_ss = $(RELEASE_TOP_BUILD)/final_ss.spef
TOP_SPEF_tt = $(RELEASE_TOP_BUILD)/final_ss.spef
TOP_SPEF_ff = $(RELEASE_TOP_BUILD)/final_ff.spef

top_views_environment = $(top_backend_environment) BUILD_DIR=$(RELEASE_TOP_BUILD) \
    LIB_FILES_TT="$(call kit_libs,$(TOP_VT),TT) $(call top_clock_lib,TT) $(LANE_VIEWS)/lane_tt.lib $(TOP_MACRO_LIBS)"

$(TOP_VIEWS)/views.stamp: $(RELEASE_TOP_BUILD)/final.odb $(TOP_VIEWS)/view.sdc $(LANE_VIEWS)/lane_tt.lib flow/link_bank/views.tcl FORCE
	$(call content_stamp,$(top_views_environment))
$(TOP_VIEWS)/link_bank.lef: $(TOP_VIEWS)/views.stamp
	@echo "link_bank: LEF view"
	@$(top_views_environment) VIEW=lef VIEW_FILE=$@ $(call run_layout,flow/link_bank/views.tcl,$(TOP_VIEWS)/lef.log)
$(TOP_VIEWS)/link_bank_%.lib: $(TOP_VIEWS)/views.stamp
	@echo "link_bank: timing view, $*"
	@$(top_views_environment) VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEWS)/view.sdc VIEW_SPEF=$(TOP_SPEF_$*) \
	    VIEW_FILE=$@ $(call run_layout,flow/link_bank/views.tcl,$(TOP_VIEWS)/$*.log)
	@$(call check_layout_log,$(TOP_VIEWS)/$*.log)

.PHONY: link_bank-views
link_bank-views: $(TOP_VIEWS)/link_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/link_bank_$(corner).lib)

# lane files
HANDOFF_LANE = $(HANDOFF)/lane
HANDOFF_LANE_VIEWS = $(addprefix $(HANDOFF_LANE)/,lane.gds lane.v \
    $(foreach corner,$(HANDOFF_CORNERS),lane_$(corner).lib lane_$(corner).spef))
HANDOFF_LANE_FILES = $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE)/lane.lef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LANE)/lane_$(mode).sdc)

$(HANDOFF_LANE_VIEWS): $(HANDOFF_LANE)/%: $(LANE_VIEWS)/%
	@mkdir -p $(@D)
	@cp $< $@

# The top was placed and routed with the abstract of the placed lane, so the routed lane's
# view must not differ from it.
$(HANDOFF_LANE)/lane.lef: $(LANE_LEF) $(LANE_VIEWS)/lane.lef
	@mkdir -p $(@D)
	@cmp -s $^ || { echo "$(LANE_LEF) differs from $(LANE_VIEWS)/lane.lef: the top's lane abstract is out of date"; exit 1; }
	@cp $< $@

$(HANDOFF_LANE)/lane_%.sdc: constraints/lane/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# top files
HANDOFF_TOP = $(HANDOFF)/link_bank
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/,link_bank.lef $(foreach corner,$(HANDOFF_CORNERS),link_bank_$(corner).lib))
HANDOFF_TOP_FILES = $(HANDOFF_TOP_VIEWS) $(addprefix $(HANDOFF_TOP)/,link_bank.gds link_bank.v \
    $(foreach corner,$(HANDOFF_CORNERS),link_bank_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),link_bank_$(mode).sdc))

$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/%: $(TOP_VIEWS)/%
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_TOP)/link_bank.gds: $(RELEASE_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_TOP)/link_bank.v: $(RELEASE_TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	@cp $(RELEASE_TOP_BUILD)/final.v $@

$(HANDOFF_TOP)/link_bank_%.spef: $(RELEASE_TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	@cp $(TOP_SPEF_$*) $@

# The constraints of each mode are those that the top's sign-off reads: in release 1.2 the
# shift mode's are the top's shift constraints followed by the release's own for the words.
$(HANDOFF_TOP)/link_bank_func.sdc: $(TOP_SDC)
$(HANDOFF_TOP)/link_bank_shift.sdc: $(R12_SHIFT_SDC)
$(HANDOFF_TOP)/link_bank_func.sdc $(HANDOFF_TOP)/link_bank_shift.sdc:
	@mkdir -p $(@D)
	@cp $< $@

# checks of the views
# Each Liberty view is read back in the timer against the netlist and the constraints it
# was written from, and each LEF against the netlist's ports.
HANDOFF_CHECKS = build/checks/handoff

# $(call check_liberty_views,LOG,TOP,NETLIST,SDC,VIEWS,LIBRARIES)
check_liberty_views = VIEW_TOP=$(strip $(2)) VIEW_NETLIST=$(strip $(3)) VIEW_SDC=$(strip $(4)) VIEW_MODELS="$(5)" VIEW_LIBS="$(6)" \
    $(call run_openroad,checks/liberty_views.tcl,$(1))
# $(call check_lef_ports,LOG,LEF,NETLIST,TOP)
check_lef_ports = python3 checks/lef_ports.py $(2) $(3) $(4) > $(1) 2>&1; status=$$?; grep -iE '^lef' $(1); test $$status -eq 0

HANDOFF_LANE_LIBS = $(call kit_libs,$(LANE_VT),SS)
HANDOFF_TOP_LIBS = $(call kit_libs,$(TOP_VT),SS) $(call top_clock_lib,SS) $(HANDOFF_LANE)/lane_ss.lib $(TOP_MACRO_LIBS)

$(HANDOFF_CHECKS)/lane_liberty.log: $(HANDOFF_LANE_FILES) $(LANE_VIEWS)/view.sdc checks/liberty_views.tcl
	@mkdir -p $(@D)
	@$(lane_environment) $(call check_liberty_views,$@.new,lane,$(HANDOFF_LANE)/lane.v,$(LANE_VIEWS)/view.sdc, \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/lane_$(corner).lib),$(HANDOFF_LANE_LIBS))
	@grep -iE '^liberty' $@.new && mv $@.new $@

$(HANDOFF_CHECKS)/link_bank_liberty.log: $(HANDOFF_TOP_FILES) $(HANDOFF_LANE_FILES) $(TOP_VIEWS)/view.sdc checks/liberty_views.tcl
	@mkdir -p $(@D)
	@$(top_backend_environment) $(call check_liberty_views,$@.new,link_bank,$(HANDOFF_TOP)/link_bank.v,$(TOP_VIEWS)/view.sdc, \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/link_bank_$(corner).lib),$(HANDOFF_TOP_LIBS))
	@grep -iE '^liberty' $@.new && mv $@.new $@

$(HANDOFF_CHECKS)/lane_lef.log: $(HANDOFF_LANE)/lane.lef $(HANDOFF_LANE)/lane.v checks/lef_ports.py
	@mkdir -p $(@D)
	@$(call check_lef_ports,$@.new,$(HANDOFF_LANE)/lane.lef,$(HANDOFF_LANE)/lane.v,lane) && mv $@.new $@

$(HANDOFF_CHECKS)/link_bank_lef.log: $(HANDOFF_TOP)/link_bank.lef $(HANDOFF_TOP)/link_bank.v checks/lef_ports.py
	@mkdir -p $(@D)
	@$(call check_lef_ports,$@.new,$(HANDOFF_TOP)/link_bank.lef,$(HANDOFF_TOP)/link_bank.v,link_bank) && mv $@.new $@

# Each delivered constraint file must equal the files that the top's sign-off configuration
# lists for its mode, in order, and the delivered netlist and parasitics of both levels must
# meet setup and hold with it, as flat timing.
HANDOFF_SIGNOFF = signoff/link_bank_r12.toml
HANDOFF_TIMING_CORNERS = ss ff
HANDOFF_TIMING_LOGS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_CHECKS)/timing_$(mode)_$(corner).log))

$(HANDOFF_CHECKS)/link_bank_sdc.log: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/link_bank_$(mode).sdc) $(HANDOFF_SIGNOFF) checks/handoff_sdc.py
	@mkdir -p $(@D)
	@python3 checks/handoff_sdc.py $(HANDOFF_SIGNOFF) $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_TOP)/link_bank_$(mode).sdc) > $@.new; \
	    status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

$(HANDOFF_TIMING_LOGS): FLAT_TOP_NETLIST = $(HANDOFF_TOP)/link_bank.v
$(HANDOFF_TIMING_LOGS): FLAT_TOP_SPEF = $(HANDOFF_TOP)/link_bank_%.spef
$(HANDOFF_TIMING_LOGS): FLAT_LANE_NETLIST = $(HANDOFF_LANE)/lane.v
$(HANDOFF_TIMING_LOGS): FLAT_LANE_SPEF = $(HANDOFF_LANE)/lane_%.spef
$(HANDOFF_TIMING_LOGS): FLAT_SDC = $(HANDOFF_TOP)/link_bank_%.sdc
$(HANDOFF_TIMING_LOGS): $(HANDOFF_CHECKS)/timing_%.log: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES) checks/flat_timing.tcl
	@mkdir -p $(@D)
	@$(call flat_timing,$(basename $@).new.log,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))
	@$(call check_layout_log,$(basename $@).new.log)
	@grep '^flat' $(basename $@).new.log && mv $(basename $@).new.log $@

HANDOFF_CHECK_LOGS = $(addprefix $(HANDOFF_CHECKS)/,lane_liberty.log lane_lef.log link_bank_liberty.log link_bank_lef.log link_bank_sdc.log) \
    $(HANDOFF_TIMING_LOGS)

# manifest
# It is written last, and only once every check has passed.
HANDOFF_FILES = $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)
HANDOFF_NOTES = --note "link_bank/link_bank.gds=release $(HANDOFF_RELEASE), release 1.1's function laid out again" \
    --note "link_bank/link_bank_tt.spef=the SS extraction, as the kit has one set of extraction rules" \
    --note "link_bank/link_bank_shift.sdc=constraints/link_bank/shift.sdc followed by $(R12_SHIFT_WORDS_SDC)"

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_CHECK_LOGS) flow/manifest.py FORCE
	@python3 flow/manifest.py --root $(HANDOFF) --output $@ $(HANDOFF_NOTES) $(HANDOFF_FILES)
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

# The checks must fail on a lane view whose rx_valid has lost its arcs, on a model of a
# small design whose forwarded clock has lost its arc from clk_ln, on a lane LEF without
# rx_valid, and on the top's shift constraints without release 1.2's file for the words,
# both in the comparison and in timing. The same design's own model must pass.
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad
HANDOFF_CASES = tests/cases/handoff_views
forwarded_environment = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call kit_lefs,RVT)" LIB_FILES="$(call kit_libs,RVT,SS)"

# $(call expect_handoff_failure,RUN,LOG,REASON,MESSAGE)
expect_handoff_failure = if ($(1)) > /dev/null; then echo "$(4)"; exit 1; fi; \
    grep -qE '$(3)' $(2) || { echo "$(2): failed, but not on $(3)"; exit 1; }; grep -E '$(3)' $(2)

.PHONY: handoff-checks-bad
handoff-checks-bad: FLAT_TOP_NETLIST = $(HANDOFF_TOP)/link_bank.v
handoff-checks-bad: FLAT_TOP_SPEF = $(HANDOFF_TOP)/link_bank_%.spef
handoff-checks-bad: FLAT_LANE_NETLIST = $(HANDOFF_LANE)/lane.v
handoff-checks-bad: FLAT_LANE_SPEF = $(HANDOFF_LANE)/lane_%.spef
handoff-checks-bad: FLAT_SDC = constraints/link_bank/%.sdc
handoff-checks-bad: $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)
	@mkdir -p $(HANDOFF_BAD)
	@$(call expect_handoff_failure,python3 checks/handoff_sdc.py $(HANDOFF_SIGNOFF) shift=constraints/link_bank/shift.sdc > $(HANDOFF_BAD)/shift_sdc.log, \
	    $(HANDOFF_BAD)/shift_sdc.log,shift: .* differs from,the comparison passed the top's shift constraints without the words' file)
	@$(call expect_handoff_failure,$(call flat_timing,$(HANDOFF_BAD)/shift_words_ff.log,shift,ff), \
	    $(HANDOFF_BAD)/shift_words_ff.log,hold slack -,the timing check passed shift mode without the words' file)
	@awk -v pin=rx_valid -f $(HANDOFF_CASES)/drop_timing.awk $(HANDOFF_LANE)/lane_ss.lib > $(HANDOFF_BAD)/lane_ss.lib
	@$(call expect_handoff_failure,$(lane_environment) $(call check_liberty_views,$(HANDOFF_BAD)/lane_liberty.log,lane, \
	    $(HANDOFF_LANE)/lane.v,$(LANE_VIEWS)/view.sdc,$(HANDOFF_BAD)/lane_ss.lib,$(HANDOFF_LANE_LIBS)), \
	    $(HANDOFF_BAD)/lane_liberty.log,no arc at rx_valid,the check passed a lane view without arcs at rx_valid)
	@$(forwarded_environment) MODEL_NETLIST=$(HANDOFF_CASES)/forwarded.v MODEL_SDC=$(HANDOFF_CASES)/forwarded.sdc \
	    MODEL_FILE=$(HANDOFF_BAD)/forwarded_ss.lib $(call run_layout,$(HANDOFF_CASES)/model.tcl,$(HANDOFF_BAD)/forwarded_model.log)
	@$(forwarded_environment) $(call check_liberty_views,$(HANDOFF_BAD)/forwarded_good.log,forwarded,$(HANDOFF_CASES)/forwarded.v, \
	    $(HANDOFF_CASES)/forwarded.sdc,$(HANDOFF_BAD)/forwarded_ss.lib,$(call kit_libs,RVT,SS))
	@grep -E '^liberty' $(HANDOFF_BAD)/forwarded_good.log
	@awk -v pin=rx_clk_0 -f $(HANDOFF_CASES)/drop_timing.awk $(HANDOFF_BAD)/forwarded_ss.lib > $(HANDOFF_BAD)/forwarded_bad_ss.lib
	@$(call expect_handoff_failure,$(forwarded_environment) $(call check_liberty_views,$(HANDOFF_BAD)/forwarded_bad.log,forwarded, \
	    $(HANDOFF_CASES)/forwarded.v,$(HANDOFF_CASES)/forwarded.sdc,$(HANDOFF_BAD)/forwarded_bad_ss.lib,$(call kit_libs,RVT,SS)), \
	    $(HANDOFF_BAD)/forwarded_bad.log,no arc from clk_ln to the forwarded clock rx_clk_0,the check passed a forwarded clock without its arc)
	@awk -v pin=rx_valid -f $(HANDOFF_CASES)/drop_pin.awk $(HANDOFF_LANE)/lane.lef > $(HANDOFF_BAD)/lane.lef
	@$(call expect_handoff_failure,$(call check_lef_ports,$(HANDOFF_BAD)/lane_lef.log,$(HANDOFF_BAD)/lane.lef,$(HANDOFF_LANE)/lane.v,lane), \
	    $(HANDOFF_BAD)/lane_lef.log,rx_valid is a port of the netlist but no pin,the check passed a lane LEF without rx_valid)
