# Metal-only ECOs on the filled database of the release build
# make eco-metal ECO=eco/NAME builds one ECO into build/eco/NAME from
# $(FLOW_BUILD)/7_1_fill.odb. The release's RTL and scripts stay as they are:
# the ECO's patches go onto a copy of the sources in build/eco/NAME/src.

ECO ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO)))
EB := build/eco/$(ECO_NAME)
ECO_SRC := $(EB)/src
ECO_PATCHES := $(sort $(wildcard $(ECO)/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-metal eco-src eco-cases eco-bench eco-synth eco-check

eco-check:
	@test -n "$(ECO)" -a -f "$(ECO)/edits.tcl" || { echo "FAIL eco: give ECO=eco/NAME, a folder with edits.tcl"; exit 1; }

# Patched copy of the sources. The copy's bench reads the copy's cases, and
# its design.json names the copied files.
$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/* tb/*.sv tb/models/*.sv doc/*.rst) | eco-check
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl model tb doc $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; \
	done
	sed -i 's#"tests/cases/"#"$(ECO_SRC)/tests/cases/"#' $(ECO_SRC)/tb/ltm_tb.sv
	grep -q '"$(ECO_SRC)/tests/cases/"' $(ECO_SRC)/tb/ltm_tb.sv || { echo "FAIL eco: the bench names no case folder"; exit 1; }
	sed -E 's#"(rtl|tb|model|doc|tests)/#"$(ECO_SRC)/\1/#g' design.json > $@.new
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

# The metal edits on the release's filled database. The release build is
# taken as it is and never rebuilt from here, so its database is summed, not
# made a prerequisite. release.def is the start of the ECO's frozen check.
ECO_INPUTS = flow/eco_metal.tcl $(LAYOUT_COMMON) $(ECO)/edits.tcl
$(EB)/eco_metal.sum: FORCE | eco-check
	@mkdir -p $(EB)
	@test -f $(FLOW_BUILD)/7_1_fill.odb -a -f $(FLOW_BUILD)/7_1_fill.def || \
	  { echo "FAIL eco: no $(FLOW_BUILD)/7_1_fill.odb and .def; build the release first (make finish)"; exit 1; }
	@{ sha256sum $(ECO_INPUTS) $(FLOW_BUILD)/7_1_fill.odb && echo '$(TOOL_VERSIONS)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EB)/7_1_fill.odb: $(EB)/eco_metal.sum
	rm -f $(EB)/7_1_fill.odb $(EB)/7_1_fill.def
	cp $(FLOW_BUILD)/7_1_fill.def $(EB)/release.def
	$(call run_pnr,flow/eco_metal.tcl,$(EB)/logs/eco_metal.log,ECO_DIR=$(ECO) ECO_BUILD=$(EB))
	@grep '^eco:' $(EB)/logs/eco_metal.log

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
