# levels and build folder
LEVELS := pob_port pob_top
BUILD  ?= build
THREADS ?= 4
export THREADS

.PHONY: all model bench mutants early check ci signoff clean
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

clean:
	rm -rf $(BUILD)/*
