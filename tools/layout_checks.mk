# own layout checks with laypnr: floorplan targets on the final layout,
# hold-buffer area and SLVT share, each level until its final DEF exists on
# its placed one
LAYOUT_CHECK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN)
LAYOUT_CHECK_LOGS = $(CHECKS)/cells
layout_check_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/9_detail_place.def \
	$(BUILD)/$(1)/8_detail_place.def) $(BUILD)/$(1)/final.def)
layout_check_stage = $(if $(filter %/final.def,$(call layout_check_def,$(1))),final,placed)

# verdicts and figures of one log, or its end where the check stopped early
layout_check_show = grep -E '^(FAIL|FIGURE|NOTE) |^PASS (utilization|die_shape|hold_buffers|slvt):' $(1); \
	grep -E ' check .*: [0-9]+ passed, [0-9]+ failed$$' $(1) || { echo "stopped early, $(1):"; tail -15 $(1); }

.PHONY: layout-checks layout-checks-cases port-cells port-cells-case
# the port cells check first, so that a miss of the others does not keep it from running
layout-checks: port-cells $(foreach level,$(LEVELS),layout-checks-$(level))

# the top's ports that run straight into a partition, read through to the
# partition's boundary cells (the sign-off command sees only its abstract)
PORT_CELLS = python3 scripts/port_cells.py
PORT_CELLS_SKIP = core_clk 'port*_clk' reg_clk scan_clk
port-cells: $(BUILD)/$(TOP)/final.v $(BUILD)/$(PORT)/final.v scripts/port_cells.py
	@mkdir -p $(LAYOUT_CHECK_LOGS)
	@$(PORT_CELLS) $(BUILD)/$(TOP)/final.v $(BUILD)/$(PORT)/final.v pob_port $(PORT_CELLS_SKIP) \
		> $(LAYOUT_CHECK_LOGS)/port_cells.log; status=$$?; \
		grep -E '^(FAIL|NOTE port_cells:) |^port cells check' $(LAYOUT_CHECK_LOGS)/port_cells.log; exit $$status

layout-checks-%: $(BUILD)/%/6_scan.odb $$(call layout_check_def,$$*) scripts/check_floorplan.tcl scripts/check_cells.tcl
	@mkdir -p $(LAYOUT_CHECK_LOGS)
	@echo "layout checks $* on $(call layout_check_def,$*)"
	@status=0; \
	LEVEL=$* SETTINGS=flow/$*.tcl STAGE=floorplan DEF=$(BUILD)/$*/6_scan.def \
		$(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl > $(LAYOUT_CHECK_LOGS)/$*_floorplan.log 2>&1 || status=1; \
	LEVEL=$* SETTINGS=flow/$*.tcl STAGE=$(call layout_check_stage,$*) DEF=$(call layout_check_def,$*) \
		FLOORPLAN_DEF=$(BUILD)/$*/6_scan.def $(if $(filter final,$(call layout_check_stage,$*)),REQUIRE_CHAINS=1) \
		$(LAYOUT_CHECK_RUN) scripts/check_floorplan.tcl > $(LAYOUT_CHECK_LOGS)/$*_layout.log 2>&1 || status=1; \
	LEVEL=$* DEF=$(call layout_check_def,$*) \
		$(LAYOUT_CHECK_RUN) scripts/check_cells.tcl > $(LAYOUT_CHECK_LOGS)/$*_cells.log 2>&1 || status=1; \
	for step in floorplan layout cells; do \
		$(call layout_check_show,$(LAYOUT_CHECK_LOGS)/$*_$$step.log); \
	done; \
	exit $$status

# every check must fail on its bad input of tests/cases
LAYOUT_CASES = $(LAYOUT_CHECK_LOGS)/cases
layout_case = $(LAYOUT_CHECK_RUN) scripts/$(1).tcl > $(LAYOUT_CASES)/$(2).log 2>&1; test $$? -ne 0 \
	|| { echo "case $(2): the check passed"; exit 1; }; \
	for line in $(3); do grep "^FAIL $$line" $(LAYOUT_CASES)/$(2).log \
	|| { echo "case $(2): no FAIL $$line"; exit 1; }; done
layout-checks-cases: floorplan-check-cases $(foreach level,$(LEVELS),$(call layout_check_def,$(level)))
	@mkdir -p $(LAYOUT_CASES)
	@awk -f tests/cases/pob_port_tall_die.awk $(call layout_check_def,$(PORT)) > $(LAYOUT_CASES)/tall_die.def
	@LEVEL=$(PORT) SETTINGS=flow/$(PORT).tcl STAGE=placed DEF=$(LAYOUT_CASES)/tall_die.def \
		FLOORPLAN_DEF=$(BUILD)/$(PORT)/6_scan.def $(call layout_case,check_floorplan,tall_die,die_shape: floorplan_die:)
	@awk -f tests/cases/pob_top_partition_off_edge.awk $(call layout_check_def,$(TOP)) > $(LAYOUT_CASES)/off_edge.def
	@LEVEL=$(TOP) SETTINGS=flow/$(TOP).tcl STAGE=placed DEF=$(LAYOUT_CASES)/off_edge.def \
		$(call layout_case,check_floorplan,off_edge,edge:u_port6:)
	@awk -f tests/cases/pob_top_wide_channels.awk $(call layout_check_def,$(TOP)) > $(LAYOUT_CASES)/channels.def
	@LEVEL=$(TOP) SETTINGS=flow/$(TOP).tcl STAGE=placed DEF=$(LAYOUT_CASES)/channels.def \
		$(call layout_case,check_floorplan,channels,channel:u_port3:u_port2: channel:u_tx_queue.u_data0.u_macro:u_tx_queue.u_header.u_macro:)
	@sed -f tests/cases/pob_port_open_shift_input.sed $(call layout_check_def,$(PORT)) > $(LAYOUT_CASES)/open_shift_input.def
	@LEVEL=$(PORT) SETTINGS=flow/$(PORT).tcl STAGE=placed REQUIRE_CHAINS=1 DEF=$(LAYOUT_CASES)/open_shift_input.def \
		$(call layout_case,check_floorplan,open_shift_input,scan_chains:)
	@sed -f tests/cases/pob_port_hold_names.sed $(call layout_check_def,$(PORT)) > $(LAYOUT_CASES)/hold.def
	@LEVEL=$(PORT) DEF=$(LAYOUT_CASES)/hold.def $(call layout_case,check_cells,hold,hold_buffers:)
	@sed -f tests/cases/pob_port_slvt_flops.sed $(call layout_check_def,$(PORT)) > $(LAYOUT_CASES)/slvt.def
	@LEVEL=$(PORT) DEF=$(LAYOUT_CASES)/slvt.def $(call layout_case,check_cells,slvt,slvt:)
	@$(MAKE) --no-print-directory port-cells-case
	@echo "layout check cases: 7 passed, 0 failed"

# a partition whose delay cells on its inputs became gates must fail
port-cells-case: $(BUILD)/$(TOP)/final.v $(BUILD)/$(PORT)/final.v scripts/port_cells.py
	@mkdir -p $(LAYOUT_CASES)
	@sed -f tests/cases/pob_port_gated_inputs.sed $(BUILD)/$(PORT)/final.v > $(LAYOUT_CASES)/gated_inputs.v
	@$(PORT_CELLS) $(BUILD)/$(TOP)/final.v $(LAYOUT_CASES)/gated_inputs.v pob_port $(PORT_CELLS_SKIP) \
		> $(LAYOUT_CASES)/gated_inputs.log; test $$? -eq 1 || { echo "case gated_inputs: the check did not fail"; exit 1; }
	@grep -q "^FAIL port_cells:dev[0-7]_in_data.*meets logic inside the partition" $(LAYOUT_CASES)/gated_inputs.log \
		|| { echo "case gated_inputs: no FAIL on a device input"; exit 1; }
	@echo "case gated_inputs: the port cells check fails"
