# Metal-only ECOs on the filled database of a base release
# make eco-metal ECO=eco/NAME builds one ECO into build/eco/NAME from the
# filled database of the base that eco/NAME/base names. The base's RTL and
# scripts stay as they are: the ECO's patches go onto a copy of the base's
# sources in build/eco/NAME/src.

# Base releases
# The current checkout is release $(RELEASE) and is its own base, built by
# make finish into $(FLOW_BUILD). An older release is built by make base
# BASE=REL from its commit, in a worktree of its own with its own build
# folder. Release 1.0 has no spare cells and no revision, so it is no base.
RELEASE := 1.2
BASE_COMMIT.1.1 := c0da77e
BASE ?= $(RELEASE)
base_src = $(if $(filter $(RELEASE),$(1)),.,build/base/$(1)/src)
base_build = $(if $(filter $(RELEASE),$(1)),$(FLOW_BUILD),build/base/$(1)/src/build/flow)

# The older release's make runs in its worktree without this make's
# variables, so that it builds exactly as its own commit does.
.PHONY: base
base:
ifeq ($(BASE),$(RELEASE))
	$(MAKE) --no-print-directory finish
else
	@test -n "$(BASE_COMMIT.$(BASE))" || { echo "FAIL base: no commit for release $(BASE)"; exit 1; }
	@commit=$$(git rev-parse --verify -q "$(BASE_COMMIT.$(BASE))^{commit}") || \
	  { echo "FAIL base: commit $(BASE_COMMIT.$(BASE)) is not in this repository"; exit 1; }; \
	src=$(call base_src,$(BASE)); \
	if [ ! -d $$src ]; then \
	  git worktree prune && mkdir -p $$(dirname $$src) && git worktree add -q --detach $$src $$commit || exit 1; \
	fi; \
	[ "$$(git -C $$src rev-parse HEAD)" = "$$commit" ] || { echo "FAIL base: $$src is not at $$commit"; exit 1; }; \
	[ -z "$$(git -C $$src status --porcelain)" ] || { echo "FAIL base: $$src has local changes"; exit 1; }; \
	echo "base: release $(BASE) from $$commit in $$src"
	cd $(call base_src,$(BASE)) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  $(MAKE) --no-print-directory finish FLOW_THREADS=$(FLOW_THREADS)
endif
	@sha256sum $(call base_build,$(BASE))/7_1_fill.def

ECO ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO)))
EB := build/eco/$(ECO_NAME)
ECO_SRC := $(EB)/src
ECO_PATCHES := $(sort $(wildcard $(ECO)/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The ECO's base release, one line in eco/NAME/base
ECO_BASE = $(strip $(file < $(ECO)/base))
ECO_BASE_SRC = $(call base_src,$(ECO_BASE))
ECO_BASE_BUILD = $(call base_build,$(ECO_BASE))

.PHONY: eco-metal eco-src eco-cases eco-bench eco-synth eco-check

eco-check:
	@test -n "$(ECO)" -a -f "$(ECO)/edits.tcl" || { echo "FAIL eco: give ECO=eco/NAME, a folder with edits.tcl"; exit 1; }
	@test -n "$(ECO_BASE)" || { echo "FAIL eco: $(ECO)/base names no base release"; exit 1; }
	@test "$(ECO_BASE)" = "$(RELEASE)" -o -n "$(BASE_COMMIT.$(ECO_BASE))" || \
	  { echo "FAIL eco: no commit for base release $(ECO_BASE)"; exit 1; }
	@test -f $(ECO_BASE_SRC)/design.json || \
	  { echo "FAIL eco: no sources of release $(ECO_BASE); build the base first (make base BASE=$(ECO_BASE))"; exit 1; }

# Patched copy of the base's sources. The copy's bench reads the copy's
# cases, and its design.json names the copied files.
ECO_BASE_FILES = $(wildcard $(addprefix $(ECO_BASE_SRC)/,design.json rtl/*.sv model/* tb/*.sv tb/models/*.sv doc/*.rst))
$(ECO_SRC)/design.json: $(wildcard $(ECO)/base) $(ECO_PATCHES) $(ECO_BASE_FILES) | eco-check
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r $(addprefix $(ECO_BASE_SRC)/,rtl model tb doc) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; \
	done
	sed -i 's#"tests/cases/"#"$(ECO_SRC)/tests/cases/"#' $(ECO_SRC)/tb/ltm_tb.sv
	grep -q '"$(ECO_SRC)/tests/cases/"' $(ECO_SRC)/tb/ltm_tb.sv || { echo "FAIL eco: the bench names no case folder"; exit 1; }
	sed -E 's#"(rtl|tb|model|doc|tests)/#"$(ECO_SRC)/\1/#g' $(ECO_BASE_SRC)/design.json > $@.new
	mv $@.new $@
eco-src: $(ECO_SRC)/design.json

# Cases from the patched model
$(EB)/cases.done: $(ECO_SRC)/design.json
	mkdir -p $(EB)/bench
	cc -O2 -Wall -Wextra -o $(EB)/bench/ltm_gen $(ECO_SRC)/model/ltm_gen.c
	cc -O2 -Wall -Wextra -I$(ECO_SRC)/model -o $(EB)/bench/ltm_run $(ECO_SRC)/model/ltm_run.c $(addprefix $(ECO_SRC)/,$(MODEL_SOURCES))
	rm -rf $(ECO_SRC)/tests/cases && mkdir -p $(ECO_SRC)/tests/cases
	$(EB)/bench/ltm_gen $(ECO_SRC)/tests/cases
	set -e; for run in $(BENCH_RUNS); do $(EB)/bench/ltm_run $(ECO_SRC)/tests/cases/$$run; done
	touch $@
eco-cases: $(EB)/cases.done

# The patched bench in Verilator, run by run as make bench does
$(EB)/bench/obj/ltm_tb: $(EB)/cases.done
	verilator --binary --timing -j 2 -Wno-fatal --top-module ltm_tb -Mdir $(EB)/bench/obj -o ltm_tb \
	  $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES)) > $(EB)/bench/verilator.log 2>&1 || \
	  { tail -20 $(EB)/bench/verilator.log; exit 1; }

eco-bench: $(EB)/bench/obj/ltm_tb
	failed=0; for run in $(BENCH_RUNS); do \
	  $(EB)/bench/obj/ltm_tb +test=$$run +period_ns=0.68 > $(EB)/bench/$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $(EB)/bench/$$run.log | tail -n 1); echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# Synthesis of the patched RTL, the ECO's files.synth
$(EB)/1_synth/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(EB)/1_synth/synth.v: $(ECO_SRC)/design.json tools/synth.tcl $(SDC_FILES)
	$(call run_synth,$(EB)/1_synth)
eco-synth: $(EB)/1_synth/synth.v

# The metal edits on the base's filled database. The base build is taken as
# it is and never rebuilt from here, so its database is summed, not made a
# prerequisite. release.def, the base's filled DEF, is the start of the
# ECO's frozen check. After the stage, eco_wires.py holds every net that the
# stage does not name as edited to the base's wires.
ECO_INPUTS = flow/eco_metal.tcl flow/eco_wires.py $(LAYOUT_COMMON) $(ECO)/edits.tcl $(ECO)/base
$(EB)/eco_metal.sum: FORCE | eco-check
	@mkdir -p $(EB)
	@test -f $(ECO_BASE_BUILD)/7_1_fill.odb -a -f $(ECO_BASE_BUILD)/7_1_fill.def || \
	  { echo "FAIL eco: no $(ECO_BASE_BUILD)/7_1_fill.odb and .def; build the base first (make base BASE=$(ECO_BASE))"; exit 1; }
	@{ sha256sum $(ECO_INPUTS) $(ECO_BASE_BUILD)/7_1_fill.odb && echo '$(TOOL_VERSIONS)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EB)/7_1_fill.odb: $(EB)/eco_metal.sum
	rm -f $(EB)/7_1_fill.odb $(EB)/7_1_fill.def
	cp $(ECO_BASE_BUILD)/7_1_fill.def $(EB)/release.def
	$(call run_pnr,flow/eco_metal.tcl,$(EB)/logs/eco_metal.log,FLOW_BUILD=$(ECO_BASE_BUILD) ECO_DIR=$(ECO) ECO_BUILD=$(EB))
	@grep '^eco:' $(EB)/logs/eco_metal.log
	python3 flow/eco_wires.py $(EB)/release.def $(EB)/7_1_fill.def $(EB)/reports/eco.txt $(EB)/reports/eco_wires.txt || \
	  { rm -f $(EB)/7_1_fill.odb; exit 1; }

# GDS, merged as the release's
$(EB)/7_2_final.gds: $(EB)/7_1_fill.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(EB)/7_1_fill.def -rd tech_lef=$(TECH_LEF) \
	  -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > $(EB)/logs/7_2_gds.log 2>&1 || \
	  { tail -5 $(EB)/logs/7_2_gds.log; exit 1; }

# Views by the release's scripts, pointed at the ECO's folder
$(EB)/views/baranof_ltm.lef: $(EB)/7_1_fill.odb flow/views.tcl flow/views_timing.tcl
	$(call run_pnr,flow/views.tcl,$(EB)/logs/8_views.log,FLOW_BUILD=$(EB))
	$(call run_pnr,flow/views_timing.tcl,$(EB)/logs/8_views_slow.log,FLOW_BUILD=$(EB) VIEW_CORNER=slow)
	$(call run_pnr,flow/views_timing.tcl,$(EB)/logs/8_views_fast.log,FLOW_BUILD=$(EB) VIEW_CORNER=fast)

eco-metal: $(EB)/7_2_final.gds $(EB)/views/baranof_ltm.lef $(EB)/1_synth/synth.v $(EB)/cases.done
	@grep -E '^[A-Za-z]|^  (func|shift)_' $(EB)/reports/eco.txt
