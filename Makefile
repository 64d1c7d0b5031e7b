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
include flow/eco.mk
-include signoff/checks/checks.mk
-include tests/checks.mk

.PHONY: help ci ci-function signoff lint units

help:
	@echo "make ci        landing checks: lock, design, bench, mutants, all bench runs, flow to routing, early sign-off, equivalence"
	@echo "make signoff   full rebuild to GDS and the sign-off run"
	@echo "make synth | floorplan | place | cts | route | eco | finish | views | picture"
	@echo "make base BASE=REL            the filled database of a base release (1.2 is this checkout's make finish)"
	@echo "make eco-metal ECO=eco/NAME   a metal-only ECO on the base that eco/NAME/base names; make rehearsal runs eco/rev01 with sign-off"

# Lint of the RTL with the macro models
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(TOP) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(BENCH_CELL_MODELS) $(RTL_FILES)

# Unit benches, each against its part of the reference model
UNIT_BENCHES := front back grid seam ctrl
units:
	set -e; for unit in $(UNIT_BENCHES); do echo "== $$unit"; sh tb/unit/$$unit/run.sh; done

# Landing checks
ci: ci-function bench ci-flow

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# Full rebuild and sign-off, outside CI: the sign-off command, then the
# project's own checks, each run even when an earlier one fails
signoff: finish views picture
	status=0; \
	signoff run $(CONFIG) --release -j 4 --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory -k checks check-final scan-sim fourstate fourstate-netlist || status=1; \
	exit $$status

# Rehearsal of a metal-only ECO from a clean checkout: the build of its base,
# the ECO on it and the ECO's own sign-off. It is part of neither ci nor signoff.
.PHONY: rehearsal
rehearsal:
	$(MAKE) --no-print-directory base BASE=$$(cat eco/rev01/base)
	$(MAKE) --no-print-directory eco-metal ECO=eco/rev01
	signoff run eco/rev01/signoff.toml -j 4 --out $(SIGNOFF_OUT)/rev01

# Reference model, generated cases and the top-level bench in Verilator
BENCH_BUILD := build/bench
# Simulation models of the kit cells that the RTL instantiates
BENCH_CELL_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv
MODEL_SOURCES := model/ltm_common.c model/front.c model/back.c model/grid.c model/seam.c
BENCH_RUNS := workload core_reset reg_reset backpressure stream_errors collisions short_blanking config output_hold geometry seam_edges dark_cells revision
BENCH_SOURCES := $(RTL_FILES) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(BENCH_CELL_MODELS) tb/ltm_tb.sv

$(BENCH_BUILD)/ltm_gen: model/ltm_gen.c model/ltm_model.h
	mkdir -p $(BENCH_BUILD)
	cc -O2 -Wall -Wextra -o $@ model/ltm_gen.c

$(BENCH_BUILD)/ltm_run: model/ltm_run.c $(MODEL_SOURCES) model/ltm_model.h model/seam.h
	mkdir -p $(BENCH_BUILD)
	cc -O2 -Wall -Wextra -Imodel -o $@ model/ltm_run.c $(MODEL_SOURCES)

.PHONY: cases bench
cases: $(BENCH_BUILD)/ltm_gen $(BENCH_BUILD)/ltm_run
	$(BENCH_BUILD)/ltm_gen tests/cases
	set -e; for run in $(BENCH_RUNS); do $(BENCH_BUILD)/ltm_run tests/cases/$$run; done

# ZERODLY warnings come from delays that +period_ns sets at run time.
$(BENCH_BUILD)/obj/ltm_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module ltm_tb -Mdir $(BENCH_BUILD)/obj -o ltm_tb $(BENCH_SOURCES)

bench: $(BENCH_BUILD)/obj/ltm_tb
	failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/obj/ltm_tb +test=$$run +period_ns=0.68 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1); echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
