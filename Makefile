# link_bank: RTL to GDS for the lane partition and the top
# The lane is hardened first; the top reads its abstract.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/release_1.2.mk
include flow/handoff.mk
include flow/pictures.mk
-include model/model.mk
include checks/checks.mk

SIGNOFF ?= signoff
# Each whole run writes its figures to runs/signoff.csv, which the record check compares.
SIGNOFF_FLAGS ?= --record

.PHONY: help bench early ci signoff signoff-lane signoff-top signoff-checks
help:
	@echo "make bench          lock, design and bench checks of the current top, on the patched copy"
	@echo "make lane-place     lane through placement (lane-gpl stops after global placement)"
	@echo "make link_bank-place  top through placement"
	@echo "make early          constraint checks of both levels on their placed layouts"
	@echo "make model          protocol and pipeline models (outside CI)"
	@echo "make ci             what CI runs"
	@echo "make signoff        release 1.2: both levels to GDS, the sign-off command on each, and the own checks"
	@echo "make signoff-1.1    the same for release 1.1 (signoff-1.0 for release 1.0)"
	@echo "make release-hashes releases 1.0 and 1.1 rebuilt, against the hashes of their signed-off databases"
	@echo "make handoff        views of both levels from their final databases, checked, with a manifest"

bench: r12-sources
	$(SIGNOFF) run signoff/link_bank_r12.toml --only lock,design,bench --out build/signoff/link_bank_r12.bench

early: lane-place
	$(SIGNOFF) run signoff/lane.toml --early build/lane/place.def --out build/signoff/lane.early

ci:
	bash .ci/run

# Every level to GDS from a clean checkout, the sign-off command on each level, and the
# project's own checks on the routed netlists. Run outside CI. With -j3 the two sign-offs and
# the own checks run side by side once both levels are built.
# The current release is 1.2: the lane of release 1.0, and release 1.1's function laid out
# again. Releases 1.0 and 1.1 keep their own targets.
SIGNOFF_CORES ?= $(THREADS)
signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/lane.toml --out build/signoff/lane -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The frozen check compares the new top with release 1.1's routed top, which is built too.
signoff-top: lane-final lane-views r12-sources r12-final eco-final
	$(SIGNOFF) run signoff/link_bank_r12.toml --out build/signoff/link_bank_r12 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-checks: lane-final lane-views r12-sources r12-final
	$(MAKE) -k checks flat-timing clock-figures CHECK_LANE_STAGE=final CHECK_TOP_NETLIST=$(R12_BUILD)/final.v \
	    FLAT_TOP_NETLIST=$(R12_BUILD)/final.v FLAT_TOP_SPEF='$(R12_BUILD)/final_%.spef' \
	    FLAT_SDC_EXTRA_shift=$(R12_SHIFT_WORDS_SDC) \
	    RESET_RTL="$(R12_RESET_RTL)" LATENCY_BENCH="$(R12_LATENCY_BENCH)"

signoff: signoff-lane signoff-top signoff-checks

# release 1.1: the ECO on release 1.0's routed top
.PHONY: signoff-1.1 signoff-top-1.1 signoff-checks-1.1
signoff-top-1.1: lane-final lane-views eco-sources eco-final
	$(SIGNOFF) run signoff/link_bank_eco.toml --out build/signoff/link_bank_eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-checks-1.1: lane-final lane-views eco-sources eco-final
	$(MAKE) -k checks flat-timing clock-figures CHECK_LANE_STAGE=final CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v \
	    FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF='$(ECO_BUILD)/final_%.spef' \
	    RESET_RTL="$(ECO_RESET_RTL)" LATENCY_BENCH="$(ECO_LATENCY_BENCH)"

signoff-1.1: signoff-lane signoff-top-1.1 signoff-checks-1.1

# release 1.0's top and its own checks
.PHONY: signoff-1.0 signoff-top-1.0 signoff-checks-1.0
signoff-top-1.0: lane-final lane-views link_bank-final
	$(SIGNOFF) run signoff/link_bank.toml --out build/signoff/link_bank -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-checks-1.0: lane-final lane-views link_bank-final
	$(MAKE) -k checks flat-timing clock-figures CHECK_LANE_STAGE=final CHECK_TOP_STAGE=final

signoff-1.0: signoff-lane signoff-top-1.0 signoff-checks-1.0

# The earlier releases' databases, rebuilt by the current flow, must be the ones that were
# signed off, byte for byte but for the times in the GDS headers.
RELEASE_HASHES = runs/release_1.0.sha256 runs/release_1.1.sha256
.PHONY: release-hashes release-hashes-bad
release-hashes: link_bank-final eco-final
	@python3 flow/release_hashes.py $(RELEASE_HASHES)

# The comparison must fail on a list whose DEF hash differs in one digit.
release-hashes-bad: link_bank-final
	@if python3 flow/release_hashes.py tests/cases/release_hashes/altered_def.sha256; then echo "the comparison passed an altered hash"; exit 1; fi
