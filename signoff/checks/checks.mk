# Project checks of the targets that the sign-off command does not measure
# make checks runs them all on the final netlist and the routed design.

CHECKS_BUILD ?= build/checks
CHECKS_NETLIST ?= $(FLOW_BUILD)/views/baranof_ltm.v
CHECKS_SPEF ?= $(FLOW_BUILD)/views/baranof_ltm.spef
CHECKS_BENCH_REPORTS ?= $(wildcard $(SIGNOFF_OUT)/*/report.json)
CHECKS_THREADS ?= 2
CHECKS_NAMES = slvt_share gated_flops port_skew power_ratios latency

.PHONY: checks $(addprefix check-,$(CHECKS_NAMES)) checks-gatesim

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
	@$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(SDC_FUNC) \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	  signoff/checks/port_skew.tcl > $(CHECKS_BUILD)/port_skew.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_BUILD)/port_skew.log || echo "FAIL port_skew no verdict"; \
	  grep -qE '^PASS ' $(CHECKS_BUILD)/port_skew.log && test $$status -eq 0

# Latency figures of the last bench run
check-latency:
	@python3 signoff/checks/latency.py $(CHECKS_BENCH_REPORTS)

# Gate-level workload run, one SAIF for each power window
CHECKS_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_GATESIM = $(CHECKS_BUILD)/gatesim
CHECKS_UDP_GUARDS = altos_dff_ altos_dff_err_ altos_dff_r_ altos_dff_r_err_ altos_dff_s_ altos_dff_s_err_ \
  altos_dff_sr_0 altos_dff_sr_1 altos_dff_sr_err_ altos_latch_ altos_latch_r_ altos_latch_s_ \
  altos_latch_sr_0 altos_latch_sr_1
CHECKS_BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
CHECKS_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

$(CHECKS_GATESIM)/netlist.v: $(CHECKS_NETLIST)
	mkdir -p $(CHECKS_GATESIM)
	sed -E 's/_ASAP7_75t_S?L([ (])/_ASAP7_75t_R\1/g' $< > $@

# The kit's UDP tables are skipped by defining their guards, since the
# sequential cells come from our own models.
$(CHECKS_GATESIM)/obj/bench: $(CHECKS_GATESIM)/netlist.v signoff/checks/cells.sv signoff/checks/window.sv $(CHECKS_BENCH_FILES)
	verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  $(foreach guard,$(CHECKS_UDP_GUARDS),+define+_udp_def_$(guard)) \
	  --Mdir $(CHECKS_GATESIM)/obj -o bench --top-module $(CHECKS_BENCH_TOP) -j $(CHECKS_THREADS) \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  $(CHECKS_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(CHECKS_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(CHECKS_CELL_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v $(CHECKS_CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  signoff/checks/cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	  $(CHECKS_GATESIM)/netlist.v $(CHECKS_BENCH_FILES) signoff/checks/window.sv > $(CHECKS_GATESIM)/build.log 2>&1
checks-gatesim: $(CHECKS_GATESIM)/obj/bench

# The netlist's own workload run, for its verdict and its window times. Its
# window starts after the run ends, so it writes no activity.
CHECKS_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
CHECKS_WORKLOAD = $(CHECKS_GATESIM)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(CHECKS_PERIOD_NS)
$(CHECKS_GATESIM)/workload.log: $(CHECKS_GATESIM)/obj/bench
	$(CHECKS_WORKLOAD) +window_from_ns=1e9 +window_to_ns=2e9 +window_file=none > $@.new 2>&1
	grep -q "^BENCH PASS" $@.new && ! grep -qE "BENCH FAIL|%Error" $@.new || { tail -n 5 $@.new; exit 1; }
	mv $@.new $@
checks_window_ns = $(shell awk '$$1 == "FIGURE" && $$2 ~ /^$(1)_(from|to)_ns$$/ {print $$3}' $(CHECKS_GATESIM)/workload.log)

# The power reader takes a single top instance, a duration that is the window's
# own and instance names as written. Verilator's SAIF also holds the packages,
# counts the time before the window into the duration and escapes the names,
# so the file is rewritten.
$(CHECKS_GATESIM)/%.saif: $(CHECKS_GATESIM)/workload.log
	@set -- $(call checks_window_ns,$*); test $$# -eq 2 || { echo "no $* window in $<"; exit 1; }; \
	rm -f $@ $@.raw; \
	$(CHECKS_WORKLOAD) +window_from_ns=$$1 +window_to_ns=$$2 +window_file=$@.raw > $(CHECKS_GATESIM)/$*.log 2>&1; \
	grep -q "^WINDOW DONE" $(CHECKS_GATESIM)/$*.log && ! grep -qE "BENCH FAIL|%Error" $(CHECKS_GATESIM)/$*.log || \
	  { echo "gate-level workload run of the $* window failed, see $(CHECKS_GATESIM)/$*.log"; exit 1; }; \
	awk -v top=$(CHECKS_BENCH_TOP) '/^ \(INSTANCE /{keep = ($$2 == top)} /^[^ ]/{print; next} keep' $@.raw | \
	  sed -E -e "s/^\(DURATION [0-9]+\)/(DURATION $$(( ($$2 - $$1) * 1000 )))/" \
	  -e '/^ *\(INSTANCE /s/\\//g' > $@ && rm $@.raw

CHECKS_POWER_FILES = $(foreach window,full quarter idle,$(CHECKS_GATESIM)/$(window).power.json)
$(CHECKS_POWER_FILES) &: $(CHECKS_GATESIM)/full.saif $(CHECKS_GATESIM)/quarter.saif $(CHECKS_GATESIM)/idle.saif $(CHECKS_SPEF)
	$(CHECKS_LIB_ENV) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(SDC_FUNC) \
	  CHECK_POWER_DIR=$(CHECKS_GATESIM) sta -no_init -no_splash -exit signoff/checks/power.tcl > $(CHECKS_GATESIM)/power.log 2>&1
.PHONY: checks-power
checks-power: $(CHECKS_POWER_FILES)

# A failed simulation or power run leaves no report behind to be judged
check-power_ratios:
	@$(MAKE) --no-print-directory checks-power > $(CHECKS_BUILD)/power_ratios.log 2>&1 || \
	  { rm -f $(CHECKS_POWER_FILES); tail -n 3 $(CHECKS_BUILD)/power_ratios.log; \
	    echo "FAIL power_ratios the gate-level workload run or the power run failed, see $(CHECKS_BUILD)/power_ratios.log"; exit 1; }
	@python3 signoff/checks/power_ratios.py $(CHECKS_GATESIM)
