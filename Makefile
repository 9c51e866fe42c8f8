# link_bank: RTL to GDS for the lane partition and the top
# The lane is hardened first; the top reads its abstract.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
include checks/checks.mk

SIGNOFF ?= signoff

.PHONY: help bench early ci signoff
help:
	@echo "make bench          lock, design and bench checks of both levels"
	@echo "make lane-place     lane through placement (lane-gpl stops after global placement)"
	@echo "make link_bank-place  top through placement"
	@echo "make early          constraint checks of both levels on their placed layouts"
	@echo "make model          protocol and pipeline models (outside CI)"
	@echo "make ci             what CI runs"

bench:
	$(SIGNOFF) run signoff/link_bank.toml --only lock,design,bench --out build/signoff/link_bank.bench

early: lane-place
	$(SIGNOFF) run signoff/lane.toml --early build/lane/place.def --out build/signoff/lane.early

ci:
	bash .ci/run
