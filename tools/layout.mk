# place and route with laypnr, on the OpenROAD stage scripts in flow/
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_RUN = laypnr -threads $(THREADS) -exit
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit

$(foreach level,$(LEVELS),$(eval LAYOUT_NETLIST_$(level) ?= $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval LAYOUT_SDC_$(level) ?= constraints/$(level).func.sdc))

LAYOUT_STAGES_pob_port := 1_floorplan 2_pins 4_taps 5_grid 6_scan 7_global_place 8_stitch 9_detail_place \
	10_cts 11_global_route 12_detail_route 13_eco 14_final
LAYOUT_STAGES_pob_top := 1_floorplan 2_pins 3_macros 4_taps 5_grid 6_scan 7_global_place 8_stitch 9_detail_place \
	10_cts 11_global_route 12_detail_route 13_eco 14_final
LAYOUT_STAGES_pob_port_$(GRADE) := $(LAYOUT_STAGES_pob_port)
LAYOUT_STAGES_pob_top_$(GRADE) := $(LAYOUT_STAGES_pob_top)
LAYOUT_SCRIPT_1_floorplan := floorplan
LAYOUT_SCRIPT_2_pins := pins
LAYOUT_SCRIPT_3_macros := macros
LAYOUT_SCRIPT_4_taps := taps
LAYOUT_SCRIPT_5_grid := grid
LAYOUT_SCRIPT_6_scan := scan
LAYOUT_SCRIPT_7_global_place := global_place
LAYOUT_SCRIPT_8_stitch := stitch
LAYOUT_SCRIPT_9_detail_place := detail_place
LAYOUT_SCRIPT_10_cts := cts
LAYOUT_SCRIPT_11_global_route := global_route
LAYOUT_SCRIPT_12_detail_route := detail_route
LAYOUT_SCRIPT_13_eco := eco
LAYOUT_SCRIPT_14_final := final

# stages from the clock tree on time both modes at the slow and fast corners,
# and those behind it see the tree as built
LAYOUT_ENV_10_cts := CORNERS="slow fast" MODES="func shift"
LAYOUT_ENV_11_global_route := CORNERS="slow fast" MODES="func shift" TREE_BUILT=1
LAYOUT_ENV_12_detail_route := CORNERS="slow fast" MODES="func shift" TREE_BUILT=1
LAYOUT_ENV_13_eco := CORNERS="slow fast" MODES="func shift" TREE_BUILT=1
LAYOUT_ENV_14_final := TREE_BUILT=1

.PHONY: layout layout-$(PORT) layout-$(TOP) layout-crossing place-ci floorplan-check floorplan-check-cases layout-pictures FORCE
layout: layout-$(PORT) layout-$(TOP)

# A stage restarts only when the content of its inputs changes: each input is
# followed through a hash file whose date moves only when the hash does.
.SECONDEXPANSION:
$(BUILD)/%.sha: $$(subst @,/,$$(notdir $$*)) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

layout_hash = $(BUILD)/$(1)/hash/$(subst /,@,$(2)).sha
layout_common = $(foreach f,flow/load.tcl $(sort flow/$(1).tcl flow/$(call design_of,$(1)).tcl),$(call layout_hash,$(1),$(f)))
layout_sdc = $(foreach mode,func shift,$(foreach f,$(sort constraints/$(1).$(mode).sdc constraints/$(call design_of,$(1)).$(mode).sdc),$(call layout_hash,$(1),$(f))))
layout_inputs_$(PORT) =
layout_inputs_$(TOP) = $(foreach f,pob_port.lef pob_port_slow.lib pob_port_fast.lib pob_port_slow_clocks.tcl pob_port_slow_shift_clocks.tcl pob_port_fast_shift_clocks.tcl,$(call layout_hash,$(TOP),$(BUILD)/$(PORT)/$(f))) \
	$(call layout_hash,$(TOP),flow/top_plan.tcl)

# one rule a stage: the previous stage's database in, this stage's out
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(if $(3),$(call layout_hash,$(1),$(BUILD)/$(1)/$(3).odb),$(call layout_hash,$(1),$(LAYOUT_NETLIST_$(1)))) \
		$(call layout_hash,$(1),flow/$(LAYOUT_SCRIPT_$(2)).tcl) $(call layout_common,$(1)) $(layout_inputs_$(1)) \
		$(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(2)),,$(call layout_sdc,$(1)) $(call layout_hash,$(1),flow/constraints.tcl)) \
		$(if $(filter 10_%,$(2)),$(call layout_hash,$(1),flow/memory_clocks.tcl) $(call layout_hash,$(1),flow/link_clocks.tcl)) \
		$(if $(filter 7_% 9_% 10_% 11_% 12_% 13_%,$(2)),$(call layout_hash,$(1),tools/router_hooks.tcl) $(call layout_hash,$(1),flow/trunk.tcl))
	@mkdir -p $(BUILD)/$(1)
	@echo "layout $(1) $(2)"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) $(LAYOUT_ENV_$(2)) \
		$(if $(3),INPUT_DB=$(BUILD)/$(1)/$(3).odb) OUTPUT_DB=$$@ \
		$(LAYOUT_RUN) flow/$(LAYOUT_SCRIPT_$(2)).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -25 $(BUILD)/$(1)/$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),$(word 1,$(LAYOUT_STAGES_$(level))),)))
$(foreach level,$(LEVELS),$(foreach i,$(wordlist 2,99,$(shell seq 1 $(words $(LAYOUT_STAGES_$(level))))), \
	$(eval $(call layout_stage,$(level),$(word $(i),$(LAYOUT_STAGES_$(level))),$(word $(shell expr $(i) - 1),$(LAYOUT_STAGES_$(level)))))))

# timing at the slow corner in functional mode: at global placement, after
# the setup repair of detailed placement, behind the tree and at the end
define layout_timing
$(BUILD)/$(1)/$(2)_timing.rpt: $(call layout_hash,$(1),$(BUILD)/$(1)/$(2).odb) $(call layout_hash,$(1),flow/timing.tcl) \
		$(call layout_hash,$(1),flow/constraints.tcl) $(call layout_sdc,$(1)) $(call layout_common,$(1))
	@echo "layout $(1) timing at $(2)"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(LAYOUT_SDC_$(1)) INPUT_DB=$(BUILD)/$(1)/$(2).odb OUTPUT_REPORT=$$@ \
		$(if $(filter 7_% 9_%,$(2)),,TREE_BUILT=1) $(if $(filter 14_%,$(2)),SPEF=$(BUILD)/$(1)/final.spef) \
		$(LAYOUT_RUN) flow/timing.tcl > $(BUILD)/$(1)/$(2)_timing.log 2>&1 \
		|| { tail -25 $(BUILD)/$(1)/$(2)_timing.log; rm -f $$@; exit 1; }
	@cat $$@
endef
LAYOUT_REPORTS := 7_global_place 9_detail_place 10_cts 11_global_route 14_final
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_REPORTS),$(eval $(call layout_timing,$(level),$(stage)))))

# final timing one mode and corner a session, on the hand-off parasitics,
# as sign-off times it
define final_timing
$(BUILD)/$(1)/final_timing_$(2)_$(3).rpt: $(call layout_hash,$(1),$(BUILD)/$(1)/14_final.odb) $(call layout_hash,$(1),flow/timing.tcl) \
		$(call layout_hash,$(1),flow/constraints.tcl) $(call layout_sdc,$(1)) $(call layout_common,$(1))
	@echo "layout $(1) final timing $(2) $(3)"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/$(1).$(2).sdc MODES=$(2) CORNER=$(3) TREE_BUILT=1 \
		INPUT_DB=$(BUILD)/$(1)/14_final.odb SPEF=$(BUILD)/$(1)/final.spef OUTPUT_REPORT=$$@ \
		$(LAYOUT_RUN) flow/timing.tcl > $(BUILD)/$(1)/final_timing_$(2)_$(3).log 2>&1 \
		|| { tail -25 $(BUILD)/$(1)/final_timing_$(2)_$(3).log; rm -f $$@; exit 1; }
endef
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
$(foreach level,$(LEVELS),$(foreach session,$(FINAL_TIMING),$(eval $(call final_timing,$(level),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))))
.PHONY: final-timing
final-timing: $(foreach level,$(LEVELS),$(foreach session,$(FINAL_TIMING),$(BUILD)/$(level)/final_timing_$(session).rpt))

# hand-off files of the last stage
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/14_final.odb ;

# partition views for the top, one corner a session, from the routed and
# extracted partition
$(BUILD)/$(PORT)/pob_port_%.lib: $(call layout_hash,$(PORT),$(BUILD)/$(PORT)/14_final.odb) \
		$(call layout_hash,$(PORT),flow/abstract.tcl) $(call layout_hash,$(PORT),flow/sdc_text.tcl) $(call layout_sdc,$(PORT))
	@echo "layout pob_port views $*"
	@LEVEL=$(PORT) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(LAYOUT_SDC_$(PORT)) CORNER=$* TREE_BUILT=1 \
		INPUT_DB=$(BUILD)/$(PORT)/14_final.odb SPEF=$(BUILD)/$(PORT)/final.spef \
		$(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/$(PORT)/abstract_$*.log 2>&1 \
		|| { tail -25 $(BUILD)/$(PORT)/abstract_$*.log; rm -f $@; exit 1; }
	@LEVEL=$(PORT) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/$(PORT).shift.sdc CORNER=$* TREE_BUILT=1 VIEW_MODE=shift \
		INPUT_DB=$(BUILD)/$(PORT)/14_final.odb SPEF=$(BUILD)/$(PORT)/final.spef \
		$(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/$(PORT)/abstract_shift_$*.log 2>&1 \
		|| { tail -25 $(BUILD)/$(PORT)/abstract_shift_$*.log; rm -f $@; exit 1; }
$(BUILD)/$(PORT)/pob_port.lef: $(BUILD)/$(PORT)/pob_port_slow.lib
$(BUILD)/$(PORT)/pob_port_%_shift_clocks.tcl: $(BUILD)/$(PORT)/pob_port_%.lib ;
$(BUILD)/$(PORT)/pob_port_%_clocks.tcl: $(BUILD)/$(PORT)/pob_port_%.lib ;

# GDS: the routed DEF with the cells' layouts, merged by KLayout
$(BUILD)/$(PORT)/pob_port.gds: $(BUILD)/$(PORT)/14_final.odb scripts/gds.py
	LEVEL=$(PORT) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$(PORT)/final.def GDS=$@ \
		$(PYTHON_EXE) scripts/gds.py > $(BUILD)/$(PORT)/gds.log 2>&1 || { tail -25 $(BUILD)/$(PORT)/gds.log; rm -f $@; exit 1; }
$(BUILD)/$(TOP)/pob_top.gds: $(BUILD)/$(TOP)/14_final.odb $(BUILD)/$(PORT)/pob_port.gds scripts/gds.py
	LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$(TOP)/final.def GDS=$@ \
		BLOCK_LEF=$(BUILD)/$(PORT)/pob_port.lef BLOCK_GDS=$(BUILD)/$(PORT)/pob_port.gds \
		$(PYTHON_EXE) scripts/gds.py > $(BUILD)/$(TOP)/gds.log 2>&1 || { tail -25 $(BUILD)/$(TOP)/gds.log; rm -f $@; exit 1; }

layout-$(PORT): $(foreach stage,$(LAYOUT_REPORTS),$(BUILD)/$(PORT)/$(stage)_timing.rpt) \
	$(foreach corner,slow typical fast,$(BUILD)/$(PORT)/pob_port_$(corner).lib) $(BUILD)/$(PORT)/pob_port.gds
layout-$(TOP): $(foreach stage,$(LAYOUT_REPORTS),$(BUILD)/$(TOP)/$(stage)_timing.rpt) $(BUILD)/$(TOP)/pob_top.gds \
	$(BUILD)/$(TOP)/crossing.rpt

# trial global route of the placed top: partition buses across the memory columns
layout-crossing: $(BUILD)/$(TOP)/crossing.rpt
$(BUILD)/$(TOP)/crossing.rpt: $(BUILD)/$(TOP)/11_global_route.odb flow/crossing.tcl
	@echo "layout pob_top crossing at global route"
	@LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(LAYOUT_SDC_$(TOP)) INPUT_DB=$< OUTPUT_REPORT=$@ \
		$(LAYOUT_RUN) flow/crossing.tcl > $(BUILD)/$(TOP)/crossing.log 2>&1 \
		|| { tail -25 $(BUILD)/$(TOP)/crossing.log; rm -f $@; exit 1; }
	@cat $@

# the partition through placement, with its checks, for every landing
place-ci: $(BUILD)/$(PORT)/9_detail_place.odb
	$(MAKE) floorplan-check-$(PORT)

# own floorplan and scan check on the placed design
LAYOUT_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl
floorplan-check: floorplan-check-$(PORT) floorplan-check-$(TOP)
floorplan-check-%: $(BUILD)/%/9_detail_place.odb scripts/check_floorplan.tcl
	LEVEL=$* SETTINGS=flow/$*.tcl STAGE=floorplan DEF=$(BUILD)/$*/6_scan.def $(LAYOUT_CHECK)
	LEVEL=$* SETTINGS=flow/$*.tcl STAGE=placed DEF=$(BUILD)/$*/9_detail_place.def $(LAYOUT_CHECK)

# the same check must fail on the bad inputs of tests/cases
floorplan-check-cases: $(BUILD)/$(PORT)/9_detail_place.odb $(BUILD)/$(TOP)/9_detail_place.odb
	@mkdir -p $(BUILD)/cases
	@LEVEL=$(PORT) SETTINGS=tests/cases/pob_port_utilization.tcl STAGE=placed DEF=$(BUILD)/$(PORT)/9_detail_place.def \
		$(LAYOUT_CHECK) > $(BUILD)/cases/utilization.log 2>&1; test $$? -ne 0
	@grep "^FAIL settings:utilization" $(BUILD)/cases/utilization.log
	@sed -f tests/cases/pob_top_rotated_partition.sed $(BUILD)/$(TOP)/9_detail_place.def > $(BUILD)/cases/rotated.def
	@LEVEL=$(TOP) SETTINGS=flow/$(TOP).tcl STAGE=placed DEF=$(BUILD)/cases/rotated.def \
		$(LAYOUT_CHECK) > $(BUILD)/cases/rotated.log 2>&1; test $$? -ne 0
	@grep "^FAIL orientation:u_port5" $(BUILD)/cases/rotated.log
	@echo "floorplan check cases: 2 passed, 0 failed"

layout-pictures: runs/$(PORT)_routed.png runs/$(TOP)_routed.png runs/$(TOP)_placement.png
runs/%_routed.png: $(BUILD)/%/final.def scripts/layout_picture.tcl
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$*/final.def PICTURE=$@ \
		$(OPENROAD_RUN) scripts/layout_picture.tcl
runs/$(TOP)_placement.png: $(BUILD)/$(TOP)/final.def $(BUILD)/$(PORT)/final.def scripts/placement_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_DEF=$(BUILD)/$(TOP)/final.def PARTITION_DEF=$(BUILD)/$(PORT)/final.def PICTURE=$@ \
		$(PYTHON_EXE) scripts/placement_picture.py
runs/%_placed.png: $(BUILD)/%/9_detail_place.odb scripts/layout_picture.tcl
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$*/9_detail_place.def PICTURE=$@ \
		$(OPENROAD_RUN) scripts/layout_picture.tcl
