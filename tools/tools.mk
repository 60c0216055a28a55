# synthesis (gatesyn) and equivalence (eqcheck)
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
CELL_LIBS := $(strip $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
RTL := $(sort $(wildcard rtl/*.sv))
PORT_RTL := $(addprefix rtl/,$(addsuffix .sv,pob_sync pob_reset_sync pob_clock_gate pob_clock_mux \
  pob_async_fifo pob_port_ingress pob_port_egress pob_window_map pob_order_track pob_tag_table \
  pob_port_tx pob_port_rx pob_port_cfg pob_port))

.PHONY: synth synth-pob_port synth-pob_top synth-units eqcheck-pob_port

# synthesis
synth: synth-pob_port synth-pob_top
synth-pob_port: $(BUILD)/pob_port/synth.v
synth-pob_top: $(BUILD)/pob_top/synth.v

$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.func.sdc designs/%.json $(RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1

# cell counts by unit, with the units kept apart, and the partition at every
# accepted FIFO depth
DEPTHS := 8 9 10
synth-units: $(BUILD)/pob_top/units/synth.v $(foreach depth,$(DEPTHS),$(BUILD)/pob_port/depth$(depth)/synth.v)

$(BUILD)/pob_top/units/synth.v: tools/synth.tcl constraints/pob_top.func.sdc $(RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pob_top $(@D) units > $(@D)/synth.log 2>&1

$(BUILD)/pob_port/depth%/synth.v: tools/synth.tcl constraints/pob_port.func.sdc $(PORT_RTL)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pob_port $(@D) units FIFO_DEPTH=$* > $(@D)/synth.log 2>&1

# equivalence of the partition's placed netlist with its RTL, in two proofs:
# the synthesized netlist against the RTL with the synthesis stages as hints,
# then the placed netlist against the synthesized one from reset. Placement
# repair reuses logic that differs only in states no reset reaches, so a
# single proof from the RTL finds no relation between the registers.
# layout repair may use any threshold flavour, so every one is read
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one below
EQ_NETLIST ?= $(BUILD)/pob_port/9_detail_place.v
EQ_STAGES ?= $(BUILD)/pob_port/stages
EQ_DIR := $(BUILD)/pob_port/eqcheck
EQ_COMMON := \
  "verilog_design1_top: 'pob_port'" \
  "verilog_design2_top: 'pob_port'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(CELL_LIBS))]" \
  "clock: ['core_clk', 'port_clk', 'scan_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "threads: 4" \
  "budget_wall_s: 1800"

# tool-neutral name for the landing checks
equivalence-pob_port: eqcheck-pob_port

eqcheck-pob_port: $(BUILD)/pob_port/synth.v $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	$(GATESYN) ref --top pob_port $(addprefix --lib ,$(CELL_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/inputs/ref.v $(PORT_RTL) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/drop_port.tcl scan_out $(BUILD)/pob_port/synth.v $(EQ_DIR)/inputs/synth.v
	tclsh tools/drop_port.tcl scan_out $(EQ_NETLIST) $(EQ_DIR)/inputs/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/inputs/stages
	printf '%s\n' $(EQ_COMMON) \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/synth.v', 'inputs/ref.v.boxes']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "hints: ['inputs/stages']" \
	  "report_json: 'rtl.json'" \
	  "log_file: 'rtl.log'" > $(EQ_DIR)/rtl.yaml
	printf '%s\n' $(EQ_COMMON) \
	  "input_paths:" \
	  "  - ['inputs/synth.v']" \
	  "  - ['inputs/net.v']" \
	  "mode: reset" \
	  "reset: {core_rst_n: 0, port_rst_n: 0}" \
	  "reset_cycles: 8" \
	  "report_json: 'layout.json'" \
	  "log_file: 'layout.log'" > $(EQ_DIR)/layout.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config rtl.yaml && $(EQCHECK) --config layout.yaml
