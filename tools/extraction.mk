# the flow's final timing session (laypnr) on the flow's own parasitics and on
# sign-off's, beside sign-off's own figures, so that the gap between them
# splits into extraction and timing setup
EXTRACTION := $(BUILD)/extraction$(if $(EXTRACTION_VIA_SCALE),_via_$(EXTRACTION_VIA_SCALE))
EXTRACTION_RUN = PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -exit
SIGNOFF_OUT ?= $(BUILD)/signoff

# EXTRACTION_VIA_SCALE=N extracts the flow's own side again with the cut
# resistance that the flow sets scaled by N
ifdef EXTRACTION_VIA_SCALE
EXTRACTION_SPEF_pob_top ?= $(EXTRACTION)/pob_top_via_$(EXTRACTION_VIA_SCALE).spef
EXTRACTION_SPEF_pob_port ?= $(EXTRACTION)/pob_port_via_$(EXTRACTION_VIA_SCALE).spef
$(EXTRACTION)/%_via_$(EXTRACTION_VIA_SCALE).spef: extraction-always
	@test -s $(BUILD)/$*/14_final.odb || { echo "FAIL extraction split: no $(BUILD)/$*/14_final.odb"; exit 1; }
	@mkdir -p $(EXTRACTION)
	@echo "extraction split: $* extracted with cut resistance x $(EXTRACTION_VIA_SCALE)"
	@LEVEL=$* INPUT_DB=$(BUILD)/$*/14_final.odb VIA_SCALE=$(EXTRACTION_VIA_SCALE) OUTPUT_SPEF=$@ \
		$(EXTRACTION_RUN) tools/extraction_scaled.tcl > $(EXTRACTION)/$*_via_$(EXTRACTION_VIA_SCALE).log 2>&1 \
		|| { tail -25 $(EXTRACTION)/$*_via_$(EXTRACTION_VIA_SCALE).log; rm -f $@; exit 1; }
else
EXTRACTION_SPEF_pob_top ?= $(BUILD)/pob_top/final.spef
EXTRACTION_SPEF_pob_port ?= $(BUILD)/pob_port/final.spef
endif
EXTRACTION_SESSIONS := $(foreach level,pob_port pob_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(level):$(mode):$(corner))))
extraction_tag = $(if $(filter slow,$(1)),SS,FF)

.PHONY: extraction-split extraction-always

# $(call extraction_session,LEVEL,MODE,CORNER,VARIANT,SPEF); the variants are
# own (the flow's parasitics), signoff (sign-off's), budgets (sign-off's, and
# the link budgets without the layout's margins) and reference (as budgets,
# with sign-off's reference registers)
# the layout's files are no prerequisites, so that the measurement never
# restarts the layout; a missing one stops it
define extraction_session
$(EXTRACTION)/$(1)_$(2)_$(3)_$(4).tsv: extraction-always $(filter $(EXTRACTION)/%,$(5))
	@mkdir -p $(EXTRACTION)
	@for input in $(BUILD)/$(1)/14_final.odb $(5) $(SIGNOFF_OUT)/$(1)/timing/$(2)/$(call extraction_tag,$(3))/sta.tsv \
		$(if $(filter pob_top,$(1)),$(BUILD)/pob_port/pob_port.lef $(BUILD)/pob_port/pob_port_$(3).lib); do \
		test -s $$$$input || { echo "FAIL extraction split: no $$$$input"; exit 1; }; done
	@echo "extraction split $(1) $(2) $(3) $(4)"
	@rm -f $$@
	@LEVEL=$(1) SDC=constraints/$(1).$(2).sdc MODES=$(2) CORNER=$(3) TREE_BUILT=1 INPUT_DB=$(BUILD)/$(1)/14_final.odb \
		SPEF=$(5) $(if $(filter budgets reference,$(4)),BUDGETS=constraints) \
		$(if $(filter reference,$(4)),REFERENCE_TABLE=$(SIGNOFF_OUT)/$(1)/timing/$(2)/$(call extraction_tag,$(3))/sta.tsv) TABLE=$$@ \
		$$(EXTRACTION_RUN) scripts/extraction_split.tcl > $(EXTRACTION)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
		|| { tail -25 $(EXTRACTION)/$(1)_$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
endef
extraction_field = $(word $(2),$(subst :, ,$(1)))
extraction_spef = $(if $(filter own,$(2)),$(EXTRACTION_SPEF_$(call extraction_field,$(1),1)),$(SIGNOFF_OUT)/$(call extraction_field,$(1),1)/parasitics/$(call extraction_tag,$(call extraction_field,$(1),3)).spef)
$(foreach session,$(EXTRACTION_SESSIONS),$(foreach variant,own signoff budgets reference,$(eval $(call extraction_session,$(call extraction_field,$(session),1),$(call extraction_field,$(session),2),$(call extraction_field,$(session),3),$(variant),$(call extraction_spef,$(session),$(variant))))))
extraction-always:

# capacitance and resistance per um by layer in the two SPEFs
extraction_layers = python3 scripts/extraction_layers.py $(BUILD)/$(1)/final.def $(EXTRACTION_SPEF_$(1)) $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef

extraction-split: $(foreach session,$(EXTRACTION_SESSIONS),$(foreach variant,own signoff budgets reference,$(EXTRACTION)/$(subst :,_,$(session))_$(variant).tsv))
	@python3 scripts/extraction_split.py $(EXTRACTION) $(SIGNOFF_OUT) $(EXTRACTION_SESSIONS) > $(EXTRACTION)/extraction_split.txt \
		|| { rm -f $(EXTRACTION)/extraction_split.txt; exit 1; }
	@{ echo "pob_port wires" && $(call extraction_layers,pob_port) && echo && echo "pob_top wires" && $(call extraction_layers,pob_top); } \
		> $(EXTRACTION)/extraction_layers.txt || { cat $(EXTRACTION)/extraction_layers.txt; rm -f $(EXTRACTION)/extraction_split.txt; exit 1; }
	@cat $(EXTRACTION)/extraction_split.txt $(EXTRACTION)/extraction_layers.txt
