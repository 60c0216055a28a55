# speed grade, its levels and the build folder: GRADE empty builds the
# 1.0625 GHz levels, GRADE=g1125 the 1.125 GHz ones
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
PORT := pob_port$(GRADE_SUFFIX)
TOP := pob_top$(GRADE_SUFFIX)
LEVELS := $(PORT) $(TOP)
design_of = $(patsubst %$(GRADE_SUFFIX),%,$(1))
BUILD  ?= build
CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)
THREADS ?= 8
export THREADS

.PHONY: all model bench mutants mutant-proofs mutant-proofs-case ci signoff partition-views handoff floorplan-check-case-pob_port clean \
  drc-breakdown drc-breakdown-case extraction-split-case
all: ci

# tool rules (synthesis, layout, simulation, equivalence)
-include $(sort $(wildcard tools/*.mk))

# protocol models, outside CI
model:
	$(MAKE) -C model

# sign-off command: function checks on the RTL
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench$(GRADE_SUFFIX)

mutants:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants$(GRADE_SUFFIX)

# proofs that the surviving mutants listed in the specification change no output, and the
# same proofs on their bad inputs, which must fail
mutant-proofs:
	BUILD=$(BUILD) bash scripts/mutant_proofs.sh

mutant-proofs-case:
	BUILD=$(BUILD) bash scripts/mutant_proofs.sh cases

clean:
	rm -rf $(BUILD)/*

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# both levels of each speed grade to GDS, the sign-off command on each and the
# project's own checks
# (GRADE on the command line names one grade, empty for the 1.0625 GHz levels)
signoff:
	bash scripts/signoff.sh $(if $(filter command line,$(origin GRADE)),$(or $(GRADE),base),base g1125)

# the partition's abstract and timing views, which the top reads
partition-views: $(foreach corner,slow typical fast,$(BUILD)/$(PORT)/pob_port_$(corner).lib) $(BUILD)/$(PORT)/pob_port.lef

# the hand-off views of both levels with their manifest, in $(BUILD)/handoff
handoff: $(HANDOFF)/manifest.tsv

# the floorplan check must fail on a partition placed against a wrong utilization
floorplan-check-case-pob_port: $(BUILD)/$(PORT)/9_detail_place.odb
	@mkdir -p $(BUILD)/cases
	@LEVEL=$(PORT) SETTINGS=tests/cases/pob_port_utilization.tcl STAGE=placed DEF=$(BUILD)/$(PORT)/9_detail_place.def \
		$(LAYOUT_CHECK) > $(BUILD)/cases/utilization.log 2>&1; test $$? -ne 0
	@grep "^FAIL settings:utilization" $(BUILD)/cases/utilization.log

# the DRC markers of a sign-off run by rule and place, as a record in runs/
# (RUN names the run, such as signoff-01e1415)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DRC_BREAKDOWN = $(PYTHON_EXE) scripts/drc_breakdown.py --layout $(BUILD) --run "$(RUN)" \
  --lef $(wildcard $(PLATFORM_DIR)/lef/*.lef) $(BUILD)/pob_port/pob_port.lef \
  --cell-layouts $(wildcard $(PLATFORM_DIR)/gds/*.gds)

drc-breakdown:
	@test -n "$(RUN)" || { echo "drc-breakdown: name the sign-off run with RUN="; exit 1; }
	$(DRC_BREAKDOWN) --signoff $(BUILD)/signoff --output runs/drc_breakdown.rst pob_top pob_port

# the breakdown must fail on a cut-off list of markers
DRC_CASE := $(BUILD)/cases/drc
drc-breakdown-case:
	@rm -rf $(DRC_CASE)
	@mkdir -p $(DRC_CASE)/signoff/pob_port/drc
	@ln -s $(realpath $(BUILD)/signoff/pob_port/report.json) $(DRC_CASE)/signoff/pob_port/
	@ln -s $(realpath $(BUILD)/signoff/pob_port/drc/deck.drc) $(realpath $(wildcard $(BUILD)/signoff/pob_port/drc/window*.lyrdb)) \
		$(DRC_CASE)/signoff/pob_port/drc/
	@cp tests/cases/drc_violations_truncated.txt $(DRC_CASE)/signoff/pob_port/drc/violations.txt
	@$(DRC_BREAKDOWN) --run case --signoff $(DRC_CASE)/signoff --output $(DRC_CASE)/drc_breakdown.rst pob_port \
		> $(DRC_CASE)/breakdown.log 2>&1; test $$? -ne 0
	@grep "^FAIL drc-breakdown: .*violations.txt line 4: 'LIG.LISD.S.7 4.5845 55' is not a rule and four coordinates" $(DRC_CASE)/breakdown.log
	@test ! -e $(DRC_CASE)/drc_breakdown.rst
	@echo "drc breakdown cases: 1 passed, 0 failed"

# the extraction split must stop on missing parasitics and on a table cut short,
# and the wire fit on missing parasitics
extraction-split-case:
	@rm -rf $(BUILD)/cases/extraction_split
	@mkdir -p $(BUILD)/cases/extraction_split
	@$(MAKE) --no-print-directory $(BUILD)/extraction/pob_port_func_slow_own.tsv \
		EXTRACTION_SPEF_pob_port=$(BUILD)/cases/extraction_split/none.spef > $(BUILD)/cases/extraction_split/spef.log 2>&1; \
		test $$? -ne 0
	@grep "^FAIL extraction split: no .*none.spef" $(BUILD)/cases/extraction_split/spef.log
	@for variant in own signoff budgets reference; do \
		cp $(BUILD)/extraction/pob_port_func_slow_$$variant.tsv $(BUILD)/cases/extraction_split/ || exit 1; done
	@sed -i -f tests/cases/extraction_split_cut.sed $(BUILD)/cases/extraction_split/pob_port_func_slow_own.tsv
	@python3 scripts/extraction_split.py $(BUILD)/cases/extraction_split $(SIGNOFF_OUT) pob_port:func:slow \
		> $(BUILD)/cases/extraction_split/table.log 2>&1; test $$? -ne 0
	@grep "^FAIL extraction split: .*cut short" $(BUILD)/cases/extraction_split/table.log
	@python3 scripts/extraction_layers.py $(BUILD)/pob_port/final.def $(BUILD)/cases/extraction_split/none.spef \
		$(SIGNOFF_OUT)/pob_port/parasitics/SS.spef > $(BUILD)/cases/extraction_split/layers.log 2>&1; test $$? -ne 0
	@grep "^FAIL extraction layers: .*none.spef" $(BUILD)/cases/extraction_split/layers.log
