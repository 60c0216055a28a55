# levels and build folder
LEVELS := pob_port pob_top
BUILD  ?= build
THREADS ?= 8
export THREADS

.PHONY: all model bench mutants mutant-proofs mutant-proofs-case ci signoff partition-views handoff floorplan-check-case-pob_port clean
all: ci

# tool rules (synthesis, layout, simulation, equivalence)
-include $(sort $(wildcard tools/*.mk))

# protocol models, outside CI
model:
	$(MAKE) -C model

# sign-off command: function checks on the RTL
bench:
	signoff run signoff/pob_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/pob_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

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

# both levels to GDS, the sign-off command on each and the project's own checks
signoff:
	bash scripts/signoff.sh

# the partition's abstract and timing views, which the top reads
partition-views: $(foreach corner,slow typical fast,$(BUILD)/pob_port/pob_port_$(corner).lib) $(BUILD)/pob_port/pob_port.lef

# the hand-off views of both levels with their manifest, in $(BUILD)/handoff
handoff: $(BUILD)/handoff/manifest.tsv

# the floorplan check must fail on a partition placed against a wrong utilization
floorplan-check-case-pob_port: $(BUILD)/pob_port/9_detail_place.odb
	@mkdir -p $(BUILD)/cases
	@LEVEL=pob_port SETTINGS=tests/cases/pob_port_utilization.tcl STAGE=placed DEF=$(BUILD)/pob_port/9_detail_place.def \
		$(LAYOUT_CHECK) > $(BUILD)/cases/utilization.log 2>&1; test $$? -ne 0
	@grep "^FAIL settings:utilization" $(BUILD)/cases/utilization.log
