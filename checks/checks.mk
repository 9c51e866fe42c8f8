# the project's own checks, beside sign-off

CHECKS_BUILD = build/checks

# netlists under check
CHECK_LANE_STAGE ?= gpl
CHECK_TOP_STAGE ?= gpl
CHECK_LANE_NETLIST ?= $(LANE_BUILD)/$(CHECK_LANE_STAGE).v
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/$(CHECK_TOP_STAGE).v
CHECK_TOP_CHAINS ?= 8
MACRO_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram7_128x64.sv

# cell models for netlist simulation
# They are written from Liberty, which covers every threshold flavour. Its flops take their
# value at the clock edge like RTL, whereas the kit's Verilog flops let a flop behind a
# deeper clock buffer take its neighbour's new value in zero-delay simulation.
CELL_MODELS = $(CHECKS_BUILD)/cells/liberty.v

$(CELL_MODELS): $(call kit_libs,RVT LVT SLVT,TT)
	@mkdir -p $(@D)
	@$(call liberty_models,$@,$^,$(@D)/liberty.log)

# zero-delay netlist bench, from registers that start at random
# Clock gates and physical cells, which Liberty leaves without a function, get models of
# their own.
# $(call build_netlist_bench,FOLDER,TOP,NETLISTS,OTHER_FILES,DEFINES,PARAMETERS)
define build_netlist_bench
@rm -rf $(1) && mkdir -p $(1)
@python3 checks/netlist_cells.py models --library $(CELL_MODELS) $(3) > $(1)/cells.v
@echo "$(2): building on $(3)"
@$(call build_simulation,$(1),$(2),$(CELL_MODELS) $(1)/cells.v $(3) $(4),$(5),$(6),$(1)/build.log)
endef

# scan shift
# Every flop must sit on exactly one chain, so the chain lengths add up to the netlist's flops.
# $(call build_scan_shift,FOLDER,CHAINS,NETLISTS,DEFINES)
build_scan_shift = $(call build_netlist_bench,$(1),scan_shift_tb,$(3),checks/scan_shift_tb.sv $(MACRO_MODELS),$(4),CHAINS=$(2))
# $(call scan_shift,FOLDER,NETLISTS)
scan_shift = $(call run_simulation,$(1),scan_shift_tb,+flops=$$(python3 checks/netlist_cells.py flops $(2))) \
    > $(1)/run.log 2>&1; grep -E '^chain|^forwarded|SCAN' $(1)/run.log; grep -q '^SCAN PASS' $(1)/run.log

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad scan-shift-forwarded-bad
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(CELL_MODELS) $(CHECK_LANE_NETLIST)
	$(call build_scan_shift,$(CHECKS_BUILD)/scan_shift_lane,1,$(CHECK_LANE_NETLIST),SCAN_LANE)
	@$(call scan_shift,$(CHECKS_BUILD)/scan_shift_lane,$(CHECK_LANE_NETLIST))

scan-shift-top: $(CELL_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	$(call build_scan_shift,$(CHECKS_BUILD)/scan_shift_top,$(CHECK_TOP_CHAINS),$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST))
	@$(call scan_shift,$(CHECKS_BUILD)/scan_shift_top,$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST))

# The check must fail on a copy of the lane whose chain is cut at one flop.
scan-shift-bad: $(CELL_MODELS) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	@awk -f tests/cases/scan_shift/cut_link.awk $(CHECK_LANE_NETLIST) > $(CHECKS_BUILD)/scan_shift_bad/lane.v
	$(call build_scan_shift,$(CHECKS_BUILD)/scan_shift_bad/bench,1,$(CHECKS_BUILD)/scan_shift_bad/lane.v,SCAN_LANE)
	@if $(call scan_shift,$(CHECKS_BUILD)/scan_shift_bad/bench,$(CHECKS_BUILD)/scan_shift_bad/lane.v); then \
	    echo "the check passed a cut chain"; exit 1; fi

# The check must fail on a copy of the top whose forwarding gates have their enable tied high.
scan-shift-forwarded-bad: $(CELL_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/scan_shift_forwarded_bad
	@awk -f tests/cases/scan_shift/enable_high.awk $(CHECK_TOP_NETLIST) > $(CHECKS_BUILD)/scan_shift_forwarded_bad/top.v
	$(call build_scan_shift,$(CHECKS_BUILD)/scan_shift_forwarded_bad/bench,$(CHECK_TOP_CHAINS),$(CHECKS_BUILD)/scan_shift_forwarded_bad/top.v $(CHECK_LANE_NETLIST))
	@if $(call scan_shift,$(CHECKS_BUILD)/scan_shift_forwarded_bad/bench,$(CHECKS_BUILD)/scan_shift_forwarded_bad/top.v $(CHECK_LANE_NETLIST)); then \
	    echo "the check passed forwarded clocks that toggle in shift mode"; exit 1; fi

# four-state reset
# The RTL runs with the kit's own cell models.
RESET_RTL = rtl/link_pkg.sv $(filter-out rtl/link_pkg.sv,$(LANE_RTL) $(TOP_RTL))
RESET_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# $(call reset_x,FOLDER,RTL_FILES)
define reset_x
$(if $(value simulate_four_state),,$(error the tool layer defines no simulate_four_state))
@mkdir -p $(1)
@printf '%s\n' --timescale 1ns/1ps $(2) $(MACRO_MODELS) $(RESET_CELLS) checks/reset_x_tb.sv > $(1)/files.f
endef
reset_x_run = $(call simulate_four_state,$(1)/files.f,reset_x_tb,$(1)/run.log); status=$$?; \
    grep -v warning $(1)/run.log | grep -v '^ *Time:'; test $$status -eq 0 && grep -q '^RESET PASS' $(1)/run.log

.PHONY: reset-x reset-x-bad
reset-x: $(RESET_RTL) checks/reset_x_tb.sv
	$(call reset_x,$(CHECKS_BUILD)/reset_x,$(RESET_RTL))
	@$(call reset_x_run,$(CHECKS_BUILD)/reset_x)

# The check must fail on a copy of the RTL in which the clk_q domain is never reset.
RESET_BAD_RTL = $(CHECKS_BUILD)/reset_x_bad/rtl
reset-x-bad: $(RESET_RTL) checks/reset_x_tb.sv tests/cases/reset_x/no_clk_q_reset.patch
	@rm -rf $(RESET_BAD_RTL) && mkdir -p $(RESET_BAD_RTL)
	@cp -r rtl/. $(RESET_BAD_RTL)
	@patch -s -p1 -d $(RESET_BAD_RTL) < tests/cases/reset_x/no_clk_q_reset.patch
	$(call reset_x,$(CHECKS_BUILD)/reset_x_bad,$(patsubst rtl/%,$(RESET_BAD_RTL)/%,$(RESET_RTL)))
	@if $(call reset_x_run,$(CHECKS_BUILD)/reset_x_bad); then echo "the check passed an unreset domain"; exit 1; fi

# SLVT share
SLVT_LIMIT_PCT = 32

.PHONY: slvt-share slvt-share-lane slvt-share-top slvt-share-bad
slvt-share: slvt-share-lane slvt-share-top

slvt-share-lane: $(CHECK_LANE_NETLIST)
	@python3 checks/netlist_cells.py threshold --limit $(SLVT_LIMIT_PCT) $^

slvt-share-top: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@python3 checks/netlist_cells.py threshold --limit $(SLVT_LIMIT_PCT) $^

# The check must fail on this netlist, with 6 of its 10 logic cells on SLVT.
slvt-share-bad:
	@if python3 checks/netlist_cells.py threshold --limit $(SLVT_LIMIT_PCT) tests/cases/slvt_share/slvt_heavy.v; then \
	    echo "the check passed an SLVT-heavy netlist"; exit 1; fi

# read latency on a netlist
# The top's testbench runs its latency test on the netlists of the top and the lanes, with
# the memories' models. The RTL gives its clock buffer and delay wrappers 40 ps of simulation
# delay, so that the divided clocks and the clk_ln trunk switch together, and the netlist
# gets the same on those cells.
LATENCY_BENCH = model/link_bank_model.sv tb/link_bank_lanes.sv tb/link_bank_host.sv tb/link_bank_tb.sv
CLOCK_DELAYS = u_clock_reset.u_buffer_fr.u_cell=40 u_clock_reset.u_buffer_q.u_cell=40 \
    u_clock_reset.u_delay_ln.g_stage*.u_cell=10

# $(call build_netlist_latency,FOLDER,TOP_NETLIST,LANE_NETLIST)
define build_netlist_latency
@mkdir -p $(1)
@python3 checks/netlist_cells.py delay $(addprefix --delay ,$(CLOCK_DELAYS)) $(2) > $(1)/top.v.new 2> $(1)/delay.log \
    || { cat $(1)/delay.log; exit 1; }
@mv $(1)/top.v.new $(1)/top.v
$(call build_netlist_bench,$(1)/bench,link_bank_tb,$(1)/top.v $(3),checks/delayed_buffer.v $(MACRO_MODELS) $(LATENCY_BENCH))
endef
netlist_latency = $(call run_simulation,$(1)/bench,link_bank_tb,+test=latency) > $(1)/run.log 2>&1; \
    grep -E '^(FIGURE|BENCH)|latency|fail|FAIL' $(1)/run.log; grep -q '^BENCH PASS' $(1)/run.log

.PHONY: netlist-latency
netlist-latency: $(CELL_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	$(call build_netlist_latency,$(CHECKS_BUILD)/netlist_latency,$(CHECK_TOP_NETLIST),$(CHECK_LANE_NETLIST))
	@$(call netlist_latency,$(CHECKS_BUILD)/netlist_latency)

# The check must fail on a copy of the top whose upstream lane 5 has one bit stuck at 0.
.PHONY: netlist-latency-bad
netlist-latency-bad: $(CELL_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/netlist_latency_bad
	@awk -f tests/cases/netlist_latency/stuck_output.awk $(CHECK_TOP_NETLIST) > $(CHECKS_BUILD)/netlist_latency_bad/stuck.v
	$(call build_netlist_latency,$(CHECKS_BUILD)/netlist_latency_bad,$(CHECKS_BUILD)/netlist_latency_bad/stuck.v,$(CHECK_LANE_NETLIST))
	@if $(call netlist_latency,$(CHECKS_BUILD)/netlist_latency_bad); then echo "the check passed a stuck output"; exit 1; fi

.PHONY: checks checks-bad
checks: scan-shift reset-x slvt-share netlist-latency
checks-bad: scan-shift-bad scan-shift-forwarded-bad reset-x-bad slvt-share-bad netlist-latency-bad flat-timing-bad clock-figures-bad handoff-checks-bad

# flat timing of the top with the lane netlist and parasitics in every copy
# A % in a parasitics or constraints name stands for the corner or the mode.
FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final_%.spef
FLAT_LANE_NETLIST ?= $(LANE_VIEWS)/lane.v
FLAT_LANE_SPEF ?= $(LANE_VIEWS)/lane_%.spef
FLAT_SDC ?= constraints/link_bank/%.sdc
# constraints read after the mode's own, by mode (release 1.2's shift mode has one)
FLAT_SDC_EXTRA_func ?=
FLAT_SDC_EXTRA_shift ?=
FLAT_MODES = func shift
FLAT_CORNERS = ss ff

flat_upper = $(subst s,S,$(subst f,F,$(1)))
flat_libs = $(call kit_libs,$(sort $(TOP_VT) $(LANE_VT)),$(call flat_upper,$(1))) \
    $(call top_clock_lib,$(call flat_upper,$(1))) $(TOP_MACRO_LIBS)

# $(call flat_environment,MODE,CORNER,EXTRA_SDC,LANE_NETLIST,LANE_SPEF), the last three optional
flat_environment = DESIGN_TOP=link_bank DESIGN_PARTITION=lane FLAT_MODE=$(1) FLAT_CORNER=$(2) \
    FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC="$(subst %,$(1),$(FLAT_SDC)) $(3)" \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
    FLAT_PARTITION_NETLIST=$(or $(4),$(FLAT_LANE_NETLIST)) FLAT_PARTITION_SPEF=$(or $(5),$(subst %,$(2),$(FLAT_LANE_SPEF)))

# $(call flat_timing,LOG,MODE,CORNER,EXTRA_SDC,LANE_NETLIST,LANE_SPEF)
flat_timing = $(call flat_environment,$(2),$(3),$(4),$(5),$(6)) FLAT_REPORT=$(basename $(1)).txt \
    $(call run_layout,checks/flat_timing.tcl,$(1))

# $(call expect_failure,RUN,LOG,REASON,MESSAGE): the run must fail, and for the reason given
expect_failure = if ($(1)) > /dev/null; then grep -E '^(flat|clock) ' $(2); echo "$(4)"; exit 1; fi; \
    grep -E '^(flat|clock) .*(FAIL|problem)|missing input' $(2); \
    grep -qE '$(3)' $(2) || { echo "$(2): failed, but not on $(3)"; exit 1; }

FLAT_TIMING_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-bad $(FLAT_TIMING_RUNS)
flat-timing: $(FLAT_TIMING_RUNS)

$(FLAT_TIMING_RUNS): flat-timing-%:
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_timing,$(FLAT_BUILD)/$(subst -,_,$*).log,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_SDC_EXTRA_$(word 1,$(subst -, ,$*))))
	@$(call check_layout_log,$(FLAT_BUILD)/$(subst -,_,$*).log)
	@grep '^flat' $(FLAT_BUILD)/$(subst -,_,$*).log

# The check must fail with clk_ln at 800 ps, with the lane's clk_ln root net left without
# parasitics, and without the lane netlist.
FLAT_BAD = $(FLAT_BUILD)/bad
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@$(call expect_failure,$(call flat_timing,$(FLAT_BAD)/short_period.log,func,ss,tests/cases/flat_timing/short_period.sdc), \
	    $(FLAT_BAD)/short_period.log,setup slack -,the check passed clk_ln at 800 ps)
	@awk -f tests/cases/flat_timing/drop_net.awk $(subst %,ss,$(FLAT_LANE_SPEF)) > $(FLAT_BAD)/lane_ss.spef
	@$(call expect_failure,$(call flat_timing,$(FLAT_BAD)/dropped_net.log,func,ss,,,$(FLAT_BAD)/lane_ss.spef), \
	    $(FLAT_BAD)/dropped_net.log,drivers lack parasitics,the check passed a net without parasitics)
	@$(call expect_failure,$(call flat_timing,$(FLAT_BAD)/no_netlist.log,func,ss,,$(FLAT_BAD)/missing_lane.v), \
	    $(FLAT_BAD)/no_netlist.log,missing input,the check passed without the lane netlist)

# clock arrivals in functional mode, with the lane flops in their trees
# Limits in ps: mean insertion per clock, skew within a clock, and skew between the clocks
# at every register pair that a path joins.
CLOCK_FIGURES_BUILD = $(CHECKS_BUILD)/clock_figures
CLOCK_INSERTION_LIMITS = clk_ln 600 clk_fr 715 clk_q 715
CLOCK_SKEW_LIMIT = 100
CLOCK_CROSSING_LIMIT = 100

# $(call clock_figures,LOG,CORNER,EXTRA_SDC)
clock_figures = $(call flat_environment,func,$(2),$(3)) CLOCK_REPORT=$(basename $(1)).txt \
    CLOCK_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS)" CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
    CLOCK_CROSSING_LIMIT=$(CLOCK_CROSSING_LIMIT) $(call run_layout,checks/clock_figures.tcl,$(1))

CLOCK_FIGURES_RUNS = $(addprefix clock-figures-,$(FLAT_CORNERS))

.PHONY: clock-figures clock-figures-bad $(CLOCK_FIGURES_RUNS)
clock-figures: $(CLOCK_FIGURES_RUNS)

$(CLOCK_FIGURES_RUNS): clock-figures-%:
	@mkdir -p $(CLOCK_FIGURES_BUILD)
	@$(call clock_figures,$(CLOCK_FIGURES_BUILD)/$*.log,$*)
	@$(call check_layout_log,$(CLOCK_FIGURES_BUILD)/$*.log)
	@grep -E '^(flat|clock)' $(CLOCK_FIGURES_BUILD)/$*.log

# The check must fail on the skew of clk_ln with the tree of lane 3 held at 900 ps.
clock-figures-bad:
	@mkdir -p $(CLOCK_FIGURES_BUILD)/bad
	@$(call expect_failure,$(call clock_figures,$(CLOCK_FIGURES_BUILD)/bad/late_lane.log,ss,tests/cases/clock_figures/late_lane.sdc), \
	    $(CLOCK_FIGURES_BUILD)/bad/late_lane.log,clk_ln skew [0-9.]+ ps over,the check passed lane 3 with its clk_ln tree at 900 ps)
