# Baranof-LTM build
# make ci runs what every landing must pass; make signoff rebuilds the block
# from a clean checkout to GDS and runs the sign-off command.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := baranof_ltm
CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
-include signoff/checks/checks.mk
-include tests/checks.mk

.PHONY: help ci ci-function signoff lint units

help:
	@echo "make ci        landing checks: lock, design, bench, mutants, flow to routing, early sign-off, equivalence"
	@echo "make signoff   full rebuild to GDS and the sign-off run"
	@echo "make synth | floorplan | place | cts | route | eco | finish | views | picture"

# Lint of the RTL with the macro models
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(TOP) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(RTL_FILES)

# Unit benches, each against its part of the reference model
UNIT_BENCHES := front back grid seam ctrl
units:
	set -e; for unit in $(UNIT_BENCHES); do echo "== $$unit"; sh tb/unit/$$unit/run.sh; done

# Landing checks
ci: ci-function ci-flow

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# Full rebuild and sign-off, outside CI
signoff: finish views picture
	signoff run $(CONFIG) -j 4 --out $(SIGNOFF_OUT)/full
