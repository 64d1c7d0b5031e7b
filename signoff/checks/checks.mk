# Project checks of the targets that the sign-off command does not measure
# make checks runs them all on the final netlist and the routed design.

CHECKS_BUILD ?= build/checks
CHECKS_NETLIST ?= $(FLOW_BUILD)/views/baranof_ltm.v
CHECKS_VIEWS ?= $(FLOW_BUILD)/views
CHECKS_PYTHON ?= python3
CHECKS_SPEF ?= $(FLOW_BUILD)/views/baranof_ltm.spef
CHECKS_BENCH_REPORTS ?= $(wildcard $(SIGNOFF_OUT)/*/report.json)
CHECKS_THREADS ?= 2
CHECKS_NAMES = slvt_share gated_flops port_skew views power_ratios latency

.PHONY: checks $(addprefix check-,$(CHECKS_NAMES))

checks:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for name in $(CHECKS_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || status=1; done; exit $$status

# Libraries as the checks read them
CHECKS_LIB_ENV = LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" LIBS_TYPICAL="$(LIBS_TYPICAL)" \
  MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

# Vt mix and clock gating
check-slvt_share:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) sta -no_init -no_splash -exit \
	  signoff/checks/slvt_share.tcl > $(CHECKS_BUILD)/slvt_share.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/slvt_share.log || echo "FAIL slvt_share no verdict"; \
	  grep -qE '^PASS ' $(CHECKS_BUILD)/slvt_share.log && test $$status -eq 0

check-gated_flops:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) sta -no_init -no_splash -exit \
	  signoff/checks/gated_flops.tcl > $(CHECKS_BUILD)/gated_flops.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/gated_flops.log || echo "FAIL gated_flops no verdict"; \
	  grep -qE '^PASS ' $(CHECKS_BUILD)/gated_flops.log && test $$status -eq 0

# Clock arrival at the port registers, SS and FF, routed parasitics
check-port_skew:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(SDC_FUNC) CHECK_LIST=$(CHECKS_BUILD)/port_registers.txt \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	  signoff/checks/port_skew.tcl > $(CHECKS_BUILD)/port_skew.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/port_skew.log || echo "FAIL port_skew no verdict"; \
	  grep -qE '^PASS ' $(CHECKS_BUILD)/port_skew.log && test $$status -eq 0

# Hand-off views against the layout: the LEF's pins against the routed DEF
# and the GDS, each corner's Liberty arcs against the routed netlist with
# its parasitics at that corner, and each mode's constraints view against
# that mode's constraints
CHECKS_VIEW_CORNERS = ss ff
checks_view_lib = $(CHECKS_VIEWS)/baranof_ltm_$(if $(filter ss,$(1)),slow,fast).lib

# One source at one corner: $(call views_time,SOURCE,CORNER,TIMER)
define views_time
	rm -f $(CHECKS_BUILD)/views/$(1)_$(2).txt; \
	$(CHECKS_LIB_ENV) CHECK_CORNER=$(2) CHECK_SOURCE=$(1) CHECK_BUILD=$(CHECKS_BUILD)/views \
	  CHECK_OUT=$(CHECKS_BUILD)/views/$(1)_$(2).txt CHECK_SDC=$(SDC_FUNC) \
	  CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_LIBERTY=$(call checks_view_lib,$(2)) \
	  $(3) signoff/checks/views_timing.tcl > $(CHECKS_BUILD)/views/$(1)_$(2).log 2>&1 || \
	  { grep '^FAIL' $(CHECKS_BUILD)/views/$(1)_$(2).log || echo "FAIL views_timing $(1) $(2) did not run"; exit 1; }
endef

# One corner: the routed netlist in the timer that wrote the views, and the
# view as one cell in the standalone timer. The layout timer adds the delay of
# inputs that switch together where one net drives two pins of a gate, which
# the standalone timer leaves out (up to 12 ps on four input ports, run r19),
# so the netlist is timed by the layout timer, like the views.
views-timing-%: FORCE
	@mkdir -p $(CHECKS_BUILD)/views
	@$(call views_time,reference,$*,$(LAYOUT_TIMER))
	@$(call views_time,model,$*,sta -no_init -no_splash -exit)
	@python3 signoff/checks/views_compare.py $* $(CHECKS_BUILD)/views/reference_$*.txt \
	  $(CHECKS_BUILD)/views/model_$*.txt > $(CHECKS_BUILD)/views/compare_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/views/compare_$*.log || echo "FAIL views_timing $* no verdict"; \
	  grep -qE '^PASS ' $(CHECKS_BUILD)/views/compare_$*.log && test $$status -eq 0

# One constraints view a mode, against that mode's constraints read alone on
# the final database by the timer that wrote the views, and against the
# mode's own file for its clocks and the groups of commands it holds
CHECKS_VIEW_MODES = func shift
checks_mode_sdc = $(if $(filter func,$(1)),$(SDC_FUNC),$(if $(filter shift,$(1)),$(SDC_SHIFT),no-such-mode))
views-sdc-%: FORCE
	@mkdir -p $(CHECKS_BUILD)/views
	@rm -f $(CHECKS_BUILD)/views/sdc_reference_$*.sdc; \
	$(CHECKS_LIB_ENV) CHECK_ODB=$(FLOW_BUILD)/7_1_fill.odb CHECK_SDC=$(call checks_mode_sdc,$*) \
	  CHECK_OUT=$(CHECKS_BUILD)/views/sdc_reference_$*.sdc $(LAYOUT_TIMER) signoff/checks/views_sdc.tcl \
	  > $(CHECKS_BUILD)/views/sdc_reference_$*.log 2>&1 && test -s $(CHECKS_BUILD)/views/sdc_reference_$*.sdc || \
	  { grep '^FAIL' $(CHECKS_BUILD)/views/sdc_reference_$*.log || echo "FAIL views_sdc $* reference not written"; exit 1; }; \
	python3 signoff/checks/views_sdc.py $* $(CHECKS_VIEWS)/baranof_ltm_$*.sdc \
	  $(CHECKS_BUILD)/views/sdc_reference_$*.sdc $(call checks_mode_sdc,$*) > $(CHECKS_BUILD)/views/sdc_$*.log 2>&1; status=$$?; \
	cat $(CHECKS_BUILD)/views/sdc_$*.log; grep -qE '^(PASS|FAIL) ' $(CHECKS_BUILD)/views/sdc_$*.log || echo "FAIL views_sdc $* no verdict"; \
	grep -qE '^PASS ' $(CHECKS_BUILD)/views/sdc_$*.log && test $$status -eq 0

check-views:
	@mkdir -p $(CHECKS_BUILD)/views
	@status=0; \
	$(CHECKS_PYTHON) signoff/checks/views_pins.py $(CHECKS_VIEWS)/baranof_ltm.lef $(FLOW_BUILD)/7_1_fill.def \
	  $(FLOW_BUILD)/7_2_final.gds > $(CHECKS_BUILD)/views/pins.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/views/pins.log || { echo "FAIL views_pins no verdict"; status=1; }; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix views-timing-,$(CHECKS_VIEW_CORNERS)) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix views-sdc-,$(CHECKS_VIEW_MODES)) || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS views"; else echo "FAIL views"; fi; exit $$status

# Latency figures of the last bench run
check-latency:
	@python3 signoff/checks/latency.py $(CHECKS_BENCH_REPORTS)

# Gate-level workload run, one value change dump for each power window. The
# simulator runs the netlist from X with the kit's cell models, which are RVT
# only, so the simulation copy of the netlist takes the RVT names.
include tools/sim.mk
CHECKS_GATESIM = $(CHECKS_BUILD)/gatesim
CHECKS_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CHECKS_BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
CHECKS_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
CHECKS_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
CHECKS_WINDOWS = full quarter idle

$(CHECKS_GATESIM)/netlist.v: $(CHECKS_NETLIST)
	mkdir -p $(CHECKS_GATESIM)
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $< > $@.new
	mv $@.new $@

CHECKS_GATESIM_FILES = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(CHECKS_GATESIM)/netlist.v \
  $(CHECKS_BENCH_FILES) signoff/checks/window.sv
CHECKS_WORKLOAD = SIM_CELLS="$(CHECKS_CELL_MODELS)" SIM_THREADS=1 $(SIM) gates $(CHECKS_BENCH_TOP)
CHECKS_WORKLOAD_ARGS = +test=workload +period_ns=$(CHECKS_PERIOD_NS)

# Window times come from the last bench run on the RTL. The whole workload
# run is slow on the netlist, so each window's run ends with its window, and
# the bench must print the window's start at the same time as on the RTL.
$(CHECKS_GATESIM)/windows.txt: $(CHECKS_BENCH_REPORTS)
	mkdir -p $(CHECKS_GATESIM)
	python3 signoff/checks/windows.py $(CHECKS_BENCH_REPORTS) > $@.new
	mv $@.new $@
checks_window_ns = $(shell awk '$$1 == "$(1)" {print $$2, $$3}' $(CHECKS_GATESIM)/windows.txt)

$(CHECKS_GATESIM)/%.vcd: $(CHECKS_GATESIM)/windows.txt $(CHECKS_GATESIM_FILES)
	@set -- $(call checks_window_ns,$*); test $$# -eq 2 || { echo "no $* window in $<"; exit 1; }; \
	rm -f $@ $@.new; \
	$(CHECKS_WORKLOAD) $(CHECKS_GATESIM)/$*.log $(CHECKS_GATESIM_FILES) $(CHECKS_WORKLOAD_ARGS) \
	  +window_from_ns=$$1 +window_to_ns=$$2 +window_file=$@.new; status=$$?; \
	test $$status -eq 0 && grep -q "^WINDOW DONE" $(CHECKS_GATESIM)/$*.log && \
	  grep -q "^FIGURE $*_from_ns $$1$$" $(CHECKS_GATESIM)/$*.log && ! grep -q "BENCH FAIL" $(CHECKS_GATESIM)/$*.log || \
	  { echo "gate-level workload run of the $* window failed, see $(CHECKS_GATESIM)/$*.log"; exit 1; }; \
	mv $@.new $@

$(CHECKS_GATESIM)/%.power.json: $(CHECKS_GATESIM)/%.vcd signoff/checks/power.tcl $(CHECKS_NETLIST) $(CHECKS_SPEF)
	rm -f $@
	$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(SDC_FUNC) CHECK_LIST=$(CHECKS_BUILD)/port_registers.txt \
	  CHECK_POWER_DIR=$(CHECKS_GATESIM) CHECK_WINDOW=$* sta -no_init -no_splash -exit signoff/checks/power.tcl \
	  > $(CHECKS_GATESIM)/$*.power.log 2>&1
CHECKS_POWER_FILES = $(foreach window,$(CHECKS_WINDOWS),$(CHECKS_GATESIM)/$(window).power.json)
.SECONDARY: $(CHECKS_GATESIM)/windows.txt $(foreach window,$(CHECKS_WINDOWS),$(CHECKS_GATESIM)/$(window).vcd)
.PHONY: checks-power
checks-power: $(CHECKS_POWER_FILES)

# Clock group power of each window by part of the tree, a report beside the
# power check
$(CHECKS_GATESIM)/%.clock_power.txt: $(CHECKS_GATESIM)/%.vcd signoff/checks/clock_power.tcl $(CHECKS_NETLIST) $(CHECKS_SPEF)
	rm -f $@
	$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(SDC_FUNC) \
	  CHECK_POWER_DIR=$(CHECKS_GATESIM) CHECK_WINDOW=$* sta -no_init -no_splash -exit signoff/checks/clock_power.tcl \
	  > $(CHECKS_GATESIM)/$*.clock_power.log 2>&1 || { tail -n 3 $(CHECKS_GATESIM)/$*.clock_power.log; exit 1; }
	test -s $@
.PHONY: clock-power
clock-power: $(foreach window,$(CHECKS_WINDOWS),$(CHECKS_GATESIM)/$(window).clock_power.txt)
	@cat $^

# Standard-cell power of each window by unit, a report beside the power check
$(CHECKS_GATESIM)/%.cells.txt: $(CHECKS_GATESIM)/%.vcd signoff/checks/power_units.tcl $(CHECKS_NETLIST) $(CHECKS_SPEF)
	@rm -f $@
	@$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(SDC_FUNC) \
	  CHECK_POWER_DIR=$(CHECKS_GATESIM) CHECK_WINDOW=$* sta -no_init -no_splash -exit signoff/checks/power_units.tcl \
	  > $(CHECKS_GATESIM)/$*.cells.log 2>&1 || { tail -n 3 $(CHECKS_GATESIM)/$*.cells.log; exit 1; }
	@test -s $@
.PHONY: power-units
power-units: $(foreach window,$(CHECKS_WINDOWS),$(CHECKS_GATESIM)/$(window).cells.txt)
	@python3 signoff/checks/power_units.py $(CHECKS_GATESIM) $(CHECKS_NETLIST)

# Each job takes one thread. A failed simulation or power run leaves no
# report behind to be judged.
CHECKS_POWER_JOBS ?= 3
check-power_ratios:
	@mkdir -p $(CHECKS_BUILD)
	@$(MAKE) --no-print-directory -j $(CHECKS_POWER_JOBS) checks-power > $(CHECKS_BUILD)/power_ratios.log 2>&1 || \
	  { rm -f $(CHECKS_POWER_FILES); tail -n 3 $(CHECKS_BUILD)/power_ratios.log; \
	    echo "FAIL power_ratios the gate-level workload run or the power run failed, see $(CHECKS_BUILD)/power_ratios.log"; exit 1; }
	@python3 signoff/checks/power_ratios.py $(CHECKS_GATESIM)
