# hand-off views of both levels, collected in one folder with a manifest;
# the layout-tool sessions run in laypnr
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# the top's own abstract and timing views, one corner a session from the
# routed and extracted top, with the partitions and memories by their views
$(BUILD)/$(TOP)/pob_top_%.lib: $(BUILD)/$(TOP)/14_final.odb $(BUILD)/$(TOP)/final.spef flow/handoff_views.tcl \
		flow/load.tcl flow/sdc_text.tcl $(sort flow/pob_top.tcl flow/$(TOP).tcl constraints/pob_top.func.sdc constraints/$(TOP).func.sdc) \
		$(BUILD)/$(PORT)/pob_port_%.lib $(BUILD)/$(PORT)/pob_port_%_clocks.tcl $(BUILD)/$(PORT)/pob_port.lef
	@echo "handoff pob_top views $*"
	@LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/$(TOP).func.sdc CORNER=$* \
		INPUT_DB=$(BUILD)/$(TOP)/14_final.odb SPEF=$(BUILD)/$(TOP)/final.spef OUTPUT_LIB=$@ \
		$(if $(filter slow,$*),OUTPUT_LEF=$(BUILD)/$(TOP)/pob_top.lef) \
		$(LAYOUT_RUN) flow/handoff_views.tcl > $(BUILD)/$(TOP)/handoff_views_$*.log 2>&1 \
		|| { tail -25 $(BUILD)/$(TOP)/handoff_views_$*.log; rm -f $@; exit 1; }
$(BUILD)/$(TOP)/pob_top.lef: $(BUILD)/$(TOP)/pob_top_slow.lib ;

# by-products of the stages before the final one
$(BUILD)/%/scan_chains.tsv $(BUILD)/%/scan_chains.order: $(BUILD)/%/14_final.odb ;
$(BUILD)/$(TOP)/clock_offsets.tsv: $(BUILD)/$(TOP)/14_final.odb ;

# netlists with and without the physical cells, and the parasitics of each
# corner, from each level's routed database
define handoff_level
$(HANDOFF)/$(call design_of,$(1)).v $(HANDOFF)/$(call design_of,$(1))_physical.v &: $(BUILD)/$(1)/14_final.odb flow/handoff_netlists.tcl flow/load.tcl $(sort flow/$(1).tcl flow/$(call design_of,$(1)).tcl)
	@mkdir -p $(HANDOFF)
	@echo "handoff $(1) netlists"
	@LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) INPUT_DB=$(BUILD)/$(1)/14_final.odb OUTPUT_FOLDER=$(HANDOFF) \
		$$(LAYOUT_RUN) flow/handoff_netlists.tcl > $(BUILD)/$(1)/handoff_netlists.log 2>&1 \
		|| { tail -25 $(BUILD)/$(1)/handoff_netlists.log; rm -f $(HANDOFF)/$(call design_of,$(1)).v $(HANDOFF)/$(call design_of,$(1))_physical.v; exit 1; }
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(call design_of,$(1))_$(corner).spef) &: $(BUILD)/$(1)/14_final.odb flow/handoff_parasitics.tcl \
		flow/load.tcl $(sort flow/$(1).tcl flow/$(call design_of,$(1)).tcl)
	@mkdir -p $(HANDOFF)
	@echo "handoff $(1) parasitics"
	@LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) INPUT_DB=$(BUILD)/$(1)/14_final.odb OUTPUT_FOLDER=$(HANDOFF) \
		$$(LAYOUT_RUN) flow/handoff_parasitics.tcl > $(BUILD)/$(1)/handoff_parasitics.log 2>&1 \
		|| { tail -25 $(BUILD)/$(1)/handoff_parasitics.log; rm -f $(HANDOFF)/$(call design_of,$(1))_*.spef; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# files handed over as the build or the checkout holds them, as SOURCE:NAME
HANDOFF_COPIES := $(BUILD)/$(PORT)/pob_port.gds:pob_port.gds $(BUILD)/$(TOP)/pob_top.gds:pob_top.gds \
	$(BUILD)/$(PORT)/pob_port.lef:pob_port.lef $(BUILD)/$(TOP)/pob_top.lef:pob_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(PORT)/pob_port_$(corner).lib:pob_port_$(corner).lib \
		$(BUILD)/$(TOP)/pob_top_$(corner).lib:pob_top_$(corner).lib \
		$(BUILD)/$(PORT)/pob_port_$(corner)_clocks.tcl:pob_port_$(corner)_clocks.tcl \
		$(BUILD)/$(PORT)/pob_port_$(corner)_shift_clocks.tcl:pob_port_$(corner)_shift_clocks.tcl) \
	$(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def:$(level).def \
		$(BUILD)/$(level)/scan_chains.tsv:$(level)_scan_chains.tsv $(BUILD)/$(level)/scan_chains.order:$(level)_scan_chains.order \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc:$(level).$(mode).sdc \
			$(if $(GRADE),constraints/$(call design_of,$(level)).$(mode).sdc:$(call design_of,$(level)).$(mode).sdc))) \
	$(BUILD)/$(TOP)/clock_offsets.tsv:clock_offsets.tsv doc/integration.rst:integration.rst \
	$(if $(wildcard doc/skew_schedule.rst),doc/skew_schedule.rst:skew_schedule.rst)

define handoff_copy
$(HANDOFF)/$(2): $(1)
	@mkdir -p $(HANDOFF)
	cp $(1) $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

HANDOFF_FILES := $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF)/$(word 2,$(subst :, ,$(pair)))) \
	$(foreach design,$(call design_of,$(LEVELS)),$(HANDOFF)/$(design).v $(HANDOFF)/$(design)_physical.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(design)_$(corner).spef))

# the manifest is written on every call, so that it names the checkout that
# ran last
$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) FORCE
	@LEVELS="$(PORT) $(TOP)" tclsh scripts/handoff_manifest.tcl $(HANDOFF) $(BUILD) $(notdir $(HANDOFF_FILES)) > $@.new && mv $@.new $@ \
		|| { rm -f $@.new; exit 1; }
	@echo "handoff: $$(grep -vc '^#\|^file' $@) files in $(HANDOFF), listed in $@"
