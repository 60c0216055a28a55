# simulation with poppy: a scan shift through every chain of the netlists, and
# the four-state reset check on the RTL
POPPY ?= poppy
SIM_DIR := $(BUILD)/sims$(GRADE_SUFFIX)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
SIM_CELLS := $(CELL_MODELS) $(wildcard $(CELL_MODEL_DIR)/empty.v) $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

SCAN_NETLIST_pob_port ?= $(BUILD)/$(PORT)/final.v
SCAN_NETLIST_pob_top ?= $(BUILD)/$(TOP)/final.v
SCAN_CHAINS_pob_port ?= $(BUILD)/$(PORT)/scan_chains.tsv
SCAN_CHAINS_pob_top ?= $(BUILD)/$(TOP)/scan_chains.tsv
SCAN_ORDER_pob_port ?= $(BUILD)/$(PORT)/scan_chains.order

.PHONY: scan-shift scan-shift-pob_port scan-shift-pob_top scan-shift-case reset-x reset-x-pob_port reset-x-pob_top reset-x-case

# the kit models only its RVT cells; the LVT and SLVT cells have the same
# function and are simulated with copies of those models under their names
$(SIM_DIR)/cells/asap7_%.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "FAIL cells: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	cat $(CELL_MODELS) | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# defines of a level's design file, as simulator options
design_defines = $(shell python3 -c 'import json, sys; \
  print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' designs/$(1).json)

# RTL files of a level as the sign-off command reads them
design_files = $(shell python3 -c 'import glob, json, sys; \
  print(" ".join(path for pattern in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(pattern))))' \
  designs/$(1).json)

# a run passes when the simulator exits 0 and the testbench prints its pass
# line; a case passes when the run fails with the expected line
define sim_run
	@mkdir -p $(dir $(2))
	@echo "simulate: $(2)"
	@$(POPPY) sim --threads $(THREADS) $(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^(FAIL|note:|chain [0-9]|$(3))' $(2); \
	  test $$status -eq 0 && grep -q '^$(3)' $(2)
endef
define sim_case
	@mkdir -p $(dir $(2))
	@echo "simulate: $(2), which must fail"
	@$(POPPY) sim --threads $(THREADS) $(1) > $(2) 2>&1; test $$? -ne 0
	@grep -E '$(3)' $(2)
endef

# scan shift at both levels: shift mode from unknown, every chain at once
SCAN_SIM = -nospecify --top pob_scan_shift_tb tests/pob_scan_shift_tb.sv $(SIM_CELLS)
scan-shift: scan-shift-pob_port scan-shift-pob_top

scan-shift-pob_port: $(SCAN_NETLIST_pob_port) $(SCAN_CHAINS_pob_port) $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/pob_port
	tclsh scripts/scan_chains.tcl $(SIM_DIR)/pob_port/chains.txt $(SCAN_CHAINS_pob_port)
	$(call sim_run,$(SCAN_SIM) $(SCAN_NETLIST_pob_port) +chains=$(SIM_DIR)/pob_port/chains.txt,$(SIM_DIR)/pob_port/scan_shift.log,SCAN SHIFT PASS)

scan-shift-pob_top: $(SCAN_NETLIST_pob_top) $(SCAN_NETLIST_pob_port) $(SCAN_CHAINS_pob_top) $(SCAN_CHAINS_pob_port) $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/pob_top
	tclsh scripts/scan_chains.tcl $(SIM_DIR)/pob_top/chains.txt $(SCAN_CHAINS_pob_top) $(SCAN_CHAINS_pob_port)
	$(call sim_run,$(SCAN_SIM) -G 'LEVEL="pob_top"' $(SCAN_NETLIST_pob_top) $(SCAN_NETLIST_pob_port) $(MEMORY_MODELS) \
	  +chains=$(SIM_DIR)/pob_top/chains.txt,$(SIM_DIR)/pob_top/scan_shift.log,SCAN SHIFT PASS)

# a copy of the partition with two scan inputs swapped in chain 1
scan-shift-case: $(SCAN_NETLIST_pob_port) $(SCAN_CHAINS_pob_port) $(SCAN_ORDER_pob_port) $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/cases
	tclsh tests/cases/pob_port_scan_swap.tcl $(SCAN_NETLIST_pob_port) $(SCAN_ORDER_pob_port) $(SIM_DIR)/cases/scan_swap.v
	tclsh scripts/scan_chains.tcl $(SIM_DIR)/cases/chains.txt $(SCAN_CHAINS_pob_port)
	$(call sim_case,$(SCAN_SIM) $(SIM_DIR)/cases/scan_swap.v +chains=$(SIM_DIR)/cases/chains.txt,$(SIM_DIR)/cases/scan_swap.log,^FAIL chain 1 .* length: )

# four-state reset check on the RTL of both levels; the clock gate cell comes
# from the kit's models
RESET_SIM = --top pob_reset_x_tb tests/pob_reset_x_tb.sv $(filter $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_%,$(CELL_MODELS))
reset-x: reset-x-pob_port reset-x-pob_top

reset-x-pob_port:
	$(call sim_run,$(RESET_SIM) $(call design_defines,$(PORT)) $(call design_files,$(PORT)),$(SIM_DIR)/pob_port/reset_x.log,RESET X PASS)

reset-x-pob_top:
	$(call sim_run,$(RESET_SIM) -G 'LEVEL="pob_top"' $(call design_defines,$(TOP)) $(call design_files,$(TOP)) $(MEMORY_MODELS),$(SIM_DIR)/pob_top/reset_x.log,RESET X PASS)

# the partition with the reset of the egress abort state removed
reset-x-case:
	@mkdir -p $(SIM_DIR)/cases
	sed -f tests/cases/pob_port_egress_abort_reset.sed rtl/pob_port_egress.sv > $(SIM_DIR)/cases/pob_port_egress.sv
	$(call sim_case,$(RESET_SIM) $(filter-out rtl/pob_port_egress.sv,$(call design_files,$(PORT))) $(SIM_DIR)/cases/pob_port_egress.sv,$(SIM_DIR)/cases/reset_x.log,^FAIL dev_out_abort unknown at core cycle)
