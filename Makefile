# link_bank: RTL to GDS for the lane partition and the top
# The lane is hardened first; the top reads its abstract.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/pictures.mk
-include model/model.mk
include checks/checks.mk

SIGNOFF ?= signoff
# Each whole run writes its figures to runs/signoff.csv, which the record check compares.
SIGNOFF_FLAGS ?= --record

.PHONY: help bench early ci signoff signoff-lane signoff-top signoff-checks
help:
	@echo "make bench          lock, design and bench checks of both levels"
	@echo "make lane-place     lane through placement (lane-gpl stops after global placement)"
	@echo "make link_bank-place  top through placement"
	@echo "make early          constraint checks of both levels on their placed layouts"
	@echo "make model          protocol and pipeline models (outside CI)"
	@echo "make ci             what CI runs"
	@echo "make signoff        both levels to GDS, the sign-off command on each, and the own checks"
	@echo "make handoff        views of both levels from their final databases, checked, with a manifest"

bench:
	$(SIGNOFF) run signoff/link_bank.toml --only lock,design,bench --out build/signoff/link_bank.bench

early: lane-place
	$(SIGNOFF) run signoff/lane.toml --early build/lane/place.def --out build/signoff/lane.early

ci:
	bash .ci/run

# Every level to GDS from a clean checkout, the sign-off command on each level, and the
# project's own checks on the routed netlists. Run outside CI. With -j3 the two sign-offs and
# the own checks run side by side once both levels are built.
SIGNOFF_CORES ?= $(THREADS)
signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/lane.toml --out build/signoff/lane -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: lane-final lane-views link_bank-final
	$(SIGNOFF) run signoff/link_bank.toml --out build/signoff/link_bank -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-checks: lane-final lane-views link_bank-final
	$(MAKE) -k checks flat-timing clock-figures CHECK_LANE_STAGE=final CHECK_TOP_STAGE=final

signoff: signoff-lane signoff-top signoff-checks
