# Scan shift and four-state checks

include tools/sim.mk

FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The final netlist and its chains, from the views and scan stages of the flow
SCAN_NETLIST ?= $(FLOW_BUILD)/views/baranof_ltm.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_OUT ?= build/scan
FOURSTATE_OUT ?= build/fourstate

# The kit's behavioural cell models are RVT only. The LVT and SLVT cells have
# the same functions, so the simulation copy of the netlist takes the RVT names.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(SCAN_OUT)/netlist.v: $(SCAN_NETLIST)
	mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $< > $@.new
	mv $@.new $@

.PHONY: scan-sim fourstate fourstate-netlist

# Shift through all 16 chains of the final netlist
scan-sim: $(SCAN_OUT)/netlist.v
	SIM=$(SIM) SIM_CELLS="$(CELL_MODELS)" tests/scan/scan_shift.sh $< $(SCAN_REPORT) $(SCAN_OUT)

# Control outputs after reset, on the RTL and on the final netlist
fourstate:
	SIM=$(SIM) tests/fourstate/fourstate.sh rtl $(FOURSTATE_OUT) $(RTL_FILES)

fourstate-netlist: $(SCAN_OUT)/netlist.v
	SIM=$(SIM) SIM_CELLS="$(CELL_MODELS)" tests/fourstate/fourstate.sh gates $(FOURSTATE_OUT) $<
