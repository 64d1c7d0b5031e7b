# Layout flow of baranof_ltm, one stage a script
# A stage is redone only when the content of its inputs changes: each stage has
# a .sum file of the sha256 of its inputs, which is rewritten only when it differs.

FLOW_TOP ?= baranof_ltm
FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# RTL, package first; FLOW_EXTRA_RTL may add files for a trial
RTL_FILES ?= rtl/ltm_pkg.sv $(filter-out rtl/ltm_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(FLOW_EXTRA_RTL)
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/interfaces.sdc

# Kit views: LVT and SLVT cells, the two SRAM macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT SLVT
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
LIBS_SLOW = $(call cell_libs,SS)
LIBS_FAST = $(call cell_libs,FF)
LIBS_TYPICAL = $(call cell_libs,TT)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

B := $(FLOW_BUILD)
LAYOUT_COMMON = flow/settings.tcl flow/open.tcl $(SDC_FILES)

.PHONY: synth floorplan place cts route eco finish views picture spares-picture check-floorplan FORCE
FORCE:

# $(call inputs,STAGE,FILES,AFTER): the content sum of a stage's inputs and settings
define inputs
$(B)/$(1).sum: FORCE $(3)
	@mkdir -p $(B)
	@{ sha256sum $(2) && echo '$(strip $(4))'; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
SYNTH_OUT = $(B)/1_synth/synth.v
$(eval $(call inputs,1_synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,,$(TOOL_VERSIONS) $(VTS)))
$(SYNTH_OUT): $(B)/1_synth.sum
	$(call run_synth,$(B)/1_synth)
synth: $(SYNTH_OUT)

# Layout stages: name, script, previous checkpoint
LAYOUT_STAGES = \
  2_1_floorplan:floorplan:$(SYNTH_OUT) \
  2_2_pins:pins:$(B)/2_1_floorplan.odb \
  2_3_taps:taps:$(B)/2_2_pins.odb \
  2_4_pdn:pdn:$(B)/2_3_taps.odb \
  2_5_scan_swap:scan_swap:$(B)/2_4_pdn.odb \
  3_1_global:place_global:$(B)/2_5_scan_swap.odb \
  3_2_spares:spares:$(B)/3_1_global.odb \
  3_3_scan_stitch:scan_stitch:$(B)/3_2_spares.odb \
  3_4_place:place:$(B)/3_3_scan_stitch.odb \
  4_cts:cts:$(B)/3_4_place.odb \
  5_1_global_route:global_route:$(B)/4_cts.odb \
  5_2_route:detail_route:$(B)/5_1_global_route.odb \
  6_eco:eco:$(B)/5_2_route.odb \
  7_1_fill:fill:$(B)/6_eco.odb

define layout_stage
$(eval $(call inputs,$(1),flow/$(2).tcl $(LAYOUT_COMMON) $(3),$(3)))
$(B)/$(1).odb: $(B)/$(1).sum
	$$(call run_pnr,flow/$(2).tcl,$(B)/logs/$(1).log)
endef
$(foreach s,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(s))),$(word 2,$(subst :, ,$(s))),$(word 3,$(subst :, ,$(s))))))

floorplan: $(B)/2_5_scan_swap.odb
place: $(B)/3_4_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_2_route.odb
eco: $(B)/6_eco.odb

# GDS merge of the cells' layouts into the filled design
$(eval $(call inputs,7_2_gds,flow/gds.py $(B)/7_1_fill.def $(CELL_GDS),$(B)/7_1_fill.odb))
$(B)/7_2_final.gds: $(B)/7_2_gds.sum
	mkdir -p $(B)/logs
	klayout -zz -r flow/gds.py -rd def_file=$(B)/7_1_fill.def -rd tech_lef=$(TECH_LEF) \
	  -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > $(B)/logs/7_2_gds.log 2>&1
finish: $(B)/7_2_final.gds

# Hand-off views, the timing views each in a session of their own
$(eval $(call inputs,8_views,flow/views.tcl flow/views_timing.tcl $(LAYOUT_COMMON) $(B)/7_1_fill.odb,$(B)/7_1_fill.odb))
$(B)/views/baranof_ltm.lef: $(B)/8_views.sum
	$(call run_pnr,flow/views.tcl,$(B)/logs/8_views.log)
	$(call run_pnr,flow/views_timing.tcl,$(B)/logs/8_views_slow.log,VIEW_CORNER=slow)
	$(call run_pnr,flow/views_timing.tcl,$(B)/logs/8_views_fast.log,VIEW_CORNER=fast)
views: $(B)/views/baranof_ltm.lef

# Layout picture
$(eval $(call inputs,9_picture,flow/picture.tcl $(B)/7_1_fill.def,$(B)/7_1_fill.odb))
$(B)/baranof_ltm.png: $(B)/9_picture.sum
	mkdir -p $(B)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/7_1_fill.def PICTURE_FILE=$@ \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/9_picture.log 2>&1
picture: $(B)/baranof_ltm.png

# Picture of the placed spares and the revision group
$(B)/spares.png: $(B)/3_4_place.odb
	klayout -zz -r flow/spares_picture.py -rd def_file=$(B)/3_4_place.def \
	  -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd out=$@ > $(B)/logs/spares_picture.log 2>&1
spares-picture: $(B)/spares.png

# Floorplan and scan targets on the placed design
check-floorplan: $(B)/3_4_place.odb
	$(call run_pnr,flow/check_floorplan.tcl,$(B)/logs/check_floorplan.log)
	@grep -E '^(PASS|FAIL)' $(B)/logs/check_floorplan.log

# Placed cells by group, and the clock report of the routed design: gate
# enable slack at SS and the port registers' mean arrival, split by cause
.PHONY: cell-groups report-clock
cell-groups: $(B)/7_1_fill.odb
	python3 flow/cell_groups.py $(B)/7_1_fill.def $(SYNTH_OUT) | tee $(B)/reports/cell_groups.txt

report-clock: $(B)/6_eco.odb
	$(call run_pnr,flow/report_clock.tcl,$(B)/logs/report_clock.log)
	@cat $(B)/reports/clock.txt | grep -v '^gate '

# Revision tie cells and spares in the final database
.PHONY: check-final
check-final: $(B)/7_1_fill.odb
	$(call run_pnr,flow/check_final.tcl,$(B)/logs/check_final.log)
	@grep -E '^(PASS|FAIL)' $(B)/logs/check_final.log

# Equivalence of the last netlist of the flow, routed, repaired and with its
# scan chains, with the RTL
.PHONY: equiv ci-flow ci-checks ci-early
equiv: $(B)/6_eco.odb
	$(call run_equiv,$(B)/6_eco.v,$(B)/equiv)

# Landing checks of the layout: the flow through the ECO, its own checks, the
# early sign-off on the placed design, the floorplan check, the final
# database check and equivalence
ci-checks: $(B)/6_eco.odb
	$(call run_pnr,flow/ci_checks.tcl,$(B)/logs/ci_checks.log)
	@grep -E '^(PASS|PENDING|FAIL)' $(B)/logs/ci_checks.log

ci-early: $(B)/3_4_place.odb
	signoff run $(CONFIG) --early $(B)/3_4_place.def --out $(SIGNOFF_OUT)/early > $(B)/logs/ci_early.log 2>&1 || \
	  { grep -E 'FAIL|ERROR' $(B)/logs/ci_early.log | tail -20; echo "FAIL early sign-off on $(B)/3_4_place.def"; exit 1; }
	@tail -1 $(B)/logs/ci_early.log

# Every check runs, also after another has failed, and side by side under -j
ci-flow: $(B)/6_eco.odb
	$(MAKE) --no-print-directory -k ci-checks check-floorplan check-final ci-early equiv
