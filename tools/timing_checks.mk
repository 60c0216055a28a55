# own timing checks through the hierarchy, run in laypnr: flat setup and hold,
# clock insertion, skew, offsets and clock slew
TIMING_CHECKS := $(CHECKS)/timing
TIMING_RUN = PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -exit

# the routed hand-off files; TIMING_STAGE names a stage database instead
# (9_detail_place, 10_cts), timed with estimated parasitics and, before the
# tree, ideal clocks
TIMING_STAGE ?= final
ifeq ($(TIMING_STAGE),final)
TIMING_NETLIST_pob_top ?= $(BUILD)/$(TOP)/final.v
TIMING_NETLIST_pob_port ?= $(BUILD)/$(PORT)/final.v
TIMING_SPEF_pob_top ?= $(BUILD)/$(TOP)/final.spef
TIMING_SPEF_pob_port ?= $(BUILD)/$(PORT)/final.spef
FLAT_CLOCKS ?= propagated
else
TIMING_NETLIST_pob_top ?= $(TIMING_CHECKS)/$(TIMING_STAGE)/$(TOP).v
TIMING_NETLIST_pob_port ?= $(TIMING_CHECKS)/$(TIMING_STAGE)/$(PORT).v
TIMING_SPEF_pob_top ?= $(TIMING_CHECKS)/$(TIMING_STAGE)/$(TOP).spef
TIMING_SPEF_pob_port ?= $(TIMING_CHECKS)/$(TIMING_STAGE)/$(PORT).spef
FLAT_CLOCKS ?= $(if $(filter 1 2 3 4 5 6 7 8 9,$(firstword $(subst _, ,$(TIMING_STAGE)))),ideal,propagated)
endif
CLOCK_OFFSETS ?= $(BUILD)/$(TOP)/clock_offsets.tsv
TIMING_INPUTS := $(TIMING_NETLIST_pob_top) $(TIMING_NETLIST_pob_port) $(TIMING_SPEF_pob_top) $(TIMING_SPEF_pob_port)

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)-$(corner)))
CLOCK_SESSIONS := $(foreach level,$(TOP) $(PORT),$(foreach mode,func shift,$(foreach corner,slow typical fast,$(level)-$(mode)-$(corner))))

.PHONY: flat-timing flat-timing-case clock-tree-check clock-tree-check-case skew-schedule skew-schedule-case timing-stage-always \
	$(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix clock-tree-check-,$(CLOCK_SESSIONS))

# netlist and estimated parasitics of a stage database, written again whenever
# the database is newer; the database is no prerequisite, so that a check
# never restarts the layout
TIMING_STAGE_DB = $(BUILD)/$*/$(TIMING_STAGE).odb
$(TIMING_CHECKS)/$(TIMING_STAGE)/%.spef: timing-stage-always
	@test -f $(TIMING_STAGE_DB) || { echo "FAIL: no database $(TIMING_STAGE_DB)"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(TIMING_STAGE_DB) -nt $@ ]; then \
		LEVEL=$* INPUT_DB=$(TIMING_STAGE_DB) NETLIST=$(@D)/$*.v SPEF=$@ $(TIMING_RUN) scripts/estimated_views.tcl \
			> $(@D)/$*.log 2>&1 || { tail -25 $(@D)/$*.log; rm -f $@; exit 1; }; \
	fi
$(TIMING_CHECKS)/$(TIMING_STAGE)/%.v: $(TIMING_CHECKS)/$(TIMING_STAGE)/%.spef
	@test -f $@
timing-stage-always:

# $(call flat_run,MODE,CORNER,TOP SDC,TOP NETLIST,FOLDER)
flat_run = LEVEL=$(TOP) MODE=$(1) CORNER=$(2) CLOCKS=$(FLAT_CLOCKS) SDC=$(3) PORT_SDC=constraints/$(PORT).$(1).sdc \
	TOP_NETLIST=$(4) PORT_NETLIST=$(TIMING_NETLIST_pob_port) TOP_SPEF=$(TIMING_SPEF_pob_top) PORT_SPEF=$(TIMING_SPEF_pob_port) \
	ROW=$(5)/$(1)_$(2).row REPORT=$(5)/$(1)_$(2).rpt $(TIMING_RUN) scripts/flat_timing.tcl > $(5)/$(1)_$(2).log 2>&1

# $(call clock_run,LEVEL,MODE,CORNER,SDC,TOP NETLIST,OFFSETS,FOLDER)
clock_run = LEVEL=$(1) MODE=$(2) CORNER=$(3) CLOCKS=propagated SDC=$(4) FUNC_SDC=constraints/$(1).func.sdc \
	TOP_NETLIST=$(5) PORT_NETLIST=$(TIMING_NETLIST_pob_port) TOP_SPEF=$(TIMING_SPEF_pob_top) PORT_SPEF=$(TIMING_SPEF_pob_port) \
	OFFSETS=$(6) TABLE=$(7)/$(1)_$(2)_$(3).txt $(TIMING_RUN) scripts/clock_tree_check.tcl > $(7)/$(1)_$(2)_$(3).log 2>&1

# flat setup and hold, one corner a session
define flat_session
flat-timing-$(1)-$(2): $(TIMING_INPUTS)
	@mkdir -p $(TIMING_CHECKS)/flat
	@rm -f $(TIMING_CHECKS)/flat/$(1)_$(2).row
	@$(call flat_run,$(1),$(2),constraints/$(TOP).$(1).sdc,$(TIMING_NETLIST_pob_top),$(TIMING_CHECKS)/flat); \
		grep -h '^PASS\|^FAIL' $(TIMING_CHECKS)/flat/$(1)_$(2).log || tail -5 $(TIMING_CHECKS)/flat/$(1)_$(2).log
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session))))))

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@printf '%-6s %-8s %12s %12s %12s %8s %12s %8s %12s %12s  %s\n' mode corner setup_wns_ps hold_wns_ps setup_tns_ps \
		failing hold_tns_ps failing pins_setup_ps pins_hold_ps result > $(TIMING_CHECKS)/flat_timing.txt
	@for session in $(subst -,_,$(FLAT_SESSIONS)); do \
		cat $(TIMING_CHECKS)/flat/$$session.row 2>/dev/null || echo "$$session FAIL: no result"; \
	done >> $(TIMING_CHECKS)/flat_timing.txt
	@cat $(TIMING_CHECKS)/flat_timing.txt
	@! grep -q FAIL $(TIMING_CHECKS)/flat_timing.txt

# clock insertion, skew, offsets and slew, flat from the top's clock pins and
# for the partition alone from its own
define clock_session
clock-tree-check-$(1)-$(2)-$(3): $(if $(filter $(TOP),$(1)),$(TIMING_INPUTS),$(TIMING_NETLIST_pob_port) $(TIMING_SPEF_pob_port))
	@mkdir -p $(TIMING_CHECKS)/clock_tree
	@rm -f $(TIMING_CHECKS)/clock_tree/$(1)_$(2)_$(3)_figures.tsv $(TIMING_CHECKS)/clock_tree/$(1)_$(2)_$(3)_offsets.tsv
	@$(call clock_run,$(1),$(2),$(3),constraints/$(1).$(2).sdc,$(TIMING_NETLIST_pob_top),$(CLOCK_OFFSETS),$(TIMING_CHECKS)/clock_tree); \
		grep -h '^clock tree' $(TIMING_CHECKS)/clock_tree/$(1)_$(2)_$(3).log || tail -5 $(TIMING_CHECKS)/clock_tree/$(1)_$(2)_$(3).log
endef
$(foreach session,$(CLOCK_SESSIONS),$(eval $(call clock_session,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session))),$(word 3,$(subst -, ,$(session))))))

clock-tree-check: $(addprefix clock-tree-check-,$(CLOCK_SESSIONS))
	@printf '%-9s %-6s %-8s %-10s %-10s %7s %8s %8s %8s\n' level mode corner clock group sinks min_ps mean_ps max_ps \
		> $(TIMING_CHECKS)/clock_tree.txt
	@rm -f $(TIMING_CHECKS)/clock_tree_results.txt
	@for session in $(subst -,_,$(CLOCK_SESSIONS)); do \
		grep -hv '^level ' $(TIMING_CHECKS)/clock_tree/$$session.txt >> $(TIMING_CHECKS)/clock_tree.txt 2>/dev/null; \
		grep -h '^PASS\|^FAIL\|^INFO' $(TIMING_CHECKS)/clock_tree/$$session.log >> $(TIMING_CHECKS)/clock_tree_results.txt; \
		grep -q '^clock tree' $(TIMING_CHECKS)/clock_tree/$$session.log \
			|| echo "FAIL $$session: no result, see $(TIMING_CHECKS)/clock_tree/$$session.log" >> $(TIMING_CHECKS)/clock_tree_results.txt; \
	done
	@cat $(TIMING_CHECKS)/clock_tree.txt
	@grep '^FAIL' $(TIMING_CHECKS)/clock_tree_results.txt || true
	@echo "clock tree check: $$(grep -c '^PASS' $(TIMING_CHECKS)/clock_tree_results.txt) passed," \
		"$$(grep -c '^FAIL' $(TIMING_CHECKS)/clock_tree_results.txt) failed"
	@! grep -q '^FAIL' $(TIMING_CHECKS)/clock_tree_results.txt

# the skew schedule: the functional clock sessions at every corner, the
# top's shift sessions for the partitions' lag, and the worst paths of each
# scheduled group at SS and FF, into doc/
SKEW_SCHEDULE ?= doc/skew_schedule_measured$(GRADE_SUFFIX).rst
SKEW_SOURCE ?= commit $(shell git rev-parse --short HEAD)
SKEW_SESSIONS := $(foreach level,$(TOP) $(PORT),$(foreach corner,slow typical fast,$(level)-func-$(corner))) \
	$(foreach corner,slow typical fast,$(TOP)-shift-$(corner))
SKEW_PATHS := $(foreach corner,slow fast,$(TIMING_CHECKS)/skew/paths_$(corner).tsv)

$(TIMING_CHECKS)/skew/paths_%.tsv: $(TIMING_INPUTS) $(CLOCK_OFFSETS) constraints/$(TOP).func.sdc \
		scripts/skew_paths.tcl scripts/schedule_groups.tcl scripts/timing_session.tcl
	@mkdir -p $(@D)
	@LEVEL=$(TOP) MODE=func CORNER=$* CLOCKS=propagated SDC=constraints/$(TOP).func.sdc \
		TOP_NETLIST=$(TIMING_NETLIST_pob_top) PORT_NETLIST=$(TIMING_NETLIST_pob_port) TOP_SPEF=$(TIMING_SPEF_pob_top) \
		PORT_SPEF=$(TIMING_SPEF_pob_port) OFFSETS=$(CLOCK_OFFSETS) PATHS=$@.new $(TIMING_RUN) scripts/skew_paths.tcl \
		> $(@D)/paths_$*.log 2>&1 || { tail -5 $(@D)/paths_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $(@D)/paths_$*.log

# $(call skew_run,SESSIONS,PATHS,OFFSETS,OUTPUT,SOURCE,LOG)
skew_run = OFFSETS=$(3) SESSIONS="$(1)" PATHS="$(2)" OUTPUT=$(4) SOURCE="$(5)" tclsh scripts/skew_schedule.tcl > $(6)

SKEW_SESSION_FILES := $(foreach session,$(subst -,_,$(SKEW_SESSIONS)),$(TIMING_CHECKS)/clock_tree/$(session))
skew-schedule: $(addprefix clock-tree-check-,$(SKEW_SESSIONS)) $(SKEW_PATHS)
	@$(call skew_run,$(SKEW_SESSION_FILES),$(SKEW_PATHS),$(CLOCK_OFFSETS),$(SKEW_SCHEDULE),$(SKEW_SOURCE),$(TIMING_CHECKS)/skew_schedule.txt); \
		status=$$?; grep -v '^PASS' $(TIMING_CHECKS)/skew_schedule.txt; echo "written to $(SKEW_SCHEDULE)"; exit $$status

# each link receive register's need: its offset less its own hold slack from
# the link_rx_ inputs over 1.05, which the lanes' fixed floor must cover at FF;
# SS for reference
RX_NEED := $(foreach corner,fast slow,$(TIMING_CHECKS)/skew/rx_need_$(corner).tsv)

# $(call rx_need_run,CORNER,SDC,TABLE,LOG)
rx_need_run = LEVEL=$(TOP) MODE=func CORNER=$(1) CLOCKS=propagated SDC=$(2) \
	TOP_NETLIST=$(TIMING_NETLIST_pob_top) PORT_NETLIST=$(TIMING_NETLIST_pob_port) TOP_SPEF=$(TIMING_SPEF_pob_top) \
	PORT_SPEF=$(TIMING_SPEF_pob_port) REGISTERS='u_link_rx.*' INPUTS='link_rx_*' TABLE=$(3) \
	$(TIMING_RUN) scripts/rx_register_need.tcl > $(4) 2>&1

$(TIMING_CHECKS)/skew/rx_need_%.tsv: $(TIMING_INPUTS) constraints/$(TOP).func.sdc \
		scripts/rx_register_need.tcl scripts/schedule_groups.tcl scripts/timing_session.tcl
	@mkdir -p $(@D)
	@$(call rx_need_run,$*,constraints/$(TOP).func.sdc,$@,$(@D)/rx_need_$*.log) \
		|| { if grep -q '^FAIL' $(@D)/rx_need_$*.log; then grep -h '^FAIL' $(@D)/rx_need_$*.log | tail -6; \
			else tail -5 $(@D)/rx_need_$*.log; fi; rm -f $@ $(@D)/rx_need_$*_lanes.tsv; exit 1; }
	@grep -h '^INFO need:\|^PASS' $(@D)/rx_need_$*.log

.PHONY: rx-need rx-need-case
rx-need: $(RX_NEED)
	@echo "receive register needs in $(TIMING_CHECKS)/skew/rx_need_*.tsv, by lane in rx_need_*_lanes.tsv"

# each check must fail on the bad inputs of tests/cases
TIMING_CASES := $(TIMING_CHECKS)/cases

flat-timing-case: $(TIMING_INPUTS)
	@mkdir -p $(TIMING_CASES)/short_period
	@sed -f tests/cases/pob_top_short_period.sed constraints/pob_top.func.sdc > $(TIMING_CASES)/short_period/pob_top.func.sdc
	@$(call flat_run,func,slow,$(TIMING_CASES)/short_period/pob_top.func.sdc,$(TIMING_NETLIST_pob_top),$(TIMING_CASES)/short_period); \
		test $$? -ne 0
	@grep '^FAIL flat:func/slow setup -' $(TIMING_CASES)/short_period/func_slow.log
	@echo "flat timing cases: 1 passed, 0 failed"

clock-tree-check-case: $(TIMING_INPUTS)
	@mkdir -p $(TIMING_CASES)/offset_200ps $(TIMING_CASES)/late_partition_clock $(TIMING_CASES)/tight_slew
	@$(call clock_run,pob_top,func,slow,constraints/pob_top.func.sdc,$(TIMING_NETLIST_pob_top),tests/cases/clock_offsets_200ps.tsv,$(TIMING_CASES)/offset_200ps); \
		test $$? -ne 0
	@grep '^FAIL offset:pob_top/func/slow/u_tx_queue.u_data0.u_macro: 200.0 ps early' $(TIMING_CASES)/offset_200ps/pob_top_func_slow.log
	@sed -f tests/cases/pob_top_late_partition_clock.sed $(TIMING_NETLIST_pob_top) > $(TIMING_CASES)/late_partition_clock/pob_top.v
	@grep -q '\.core_clk(late_core_clk_6)' $(TIMING_CASES)/late_partition_clock/pob_top.v
	@$(call clock_run,pob_top,func,slow,constraints/pob_top.func.sdc,$(TIMING_CASES)/late_partition_clock/pob_top.v,$(CLOCK_OFFSETS),$(TIMING_CASES)/late_partition_clock); \
		test $$? -ne 0
	@grep '^FAIL balance:pob_top/func/slow/core_clk/u_port3:' $(TIMING_CASES)/late_partition_clock/pob_top_func_slow.log
	@sed -f tests/cases/clock_slew_tight.sed constraints/pob_port.func.sdc > $(TIMING_CASES)/tight_slew/pob_port.func.sdc
	@$(call clock_run,pob_port,func,slow,$(TIMING_CASES)/tight_slew/pob_port.func.sdc,$(TIMING_NETLIST_pob_top),$(CLOCK_OFFSETS),$(TIMING_CASES)/tight_slew); \
		test $$? -ne 0
	@grep '^FAIL slew:pob_port/func/slow/core_clk: .* over the limit of 5 ps' $(TIMING_CASES)/tight_slew/pob_port_func_slow.log
	@echo "clock tree check cases: 3 passed, 0 failed"

MOVED_OFFSET := $(TIMING_CASES)/moved_offset
SHORT_LINK := $(TIMING_CASES)/short_link_offset
LATE_SCAN_TREE := $(TIMING_CASES)/late_scan_tree
skew-schedule-case: $(TIMING_INPUTS) $(TIMING_CHECKS)/skew/paths_slow.tsv $(TIMING_CHECKS)/skew/paths_fast.tsv
	@mkdir -p $(MOVED_OFFSET)
	@rm -f $(MOVED_OFFSET)/pob_top_func_slow_*.tsv
	@awk -f tests/cases/clock_offsets_moved.awk $(CLOCK_OFFSETS) > $(MOVED_OFFSET)/clock_offsets.tsv
	@$(call clock_run,pob_top,func,slow,constraints/pob_top.func.sdc,$(TIMING_NETLIST_pob_top),$(MOVED_OFFSET)/clock_offsets.tsv,$(MOVED_OFFSET)); \
		test $$? -ne 0
	@grep '^FAIL offset:pob_top/func/slow/u_tx_queue.u_data2.u_macro: ' $(MOVED_OFFSET)/pob_top_func_slow.log
	@$(call skew_run,$(MOVED_OFFSET)/pob_top_func_slow,$(TIMING_CHECKS)/skew/paths_slow.tsv,$(MOVED_OFFSET)/clock_offsets.tsv,$(MOVED_OFFSET)/skew_schedule.rst,a moved offset,$(MOVED_OFFSET)/skew_schedule.log); \
		test $$? -ne 0
	@grep '^FAIL offset:slow/u_tx_queue.u_data2.u_macro: ' $(MOVED_OFFSET)/skew_schedule.log
	@mkdir -p $(SHORT_LINK)/session
	@rm -f $(SHORT_LINK)/*.tsv $(SHORT_LINK)/session/*.tsv
	@$(call clock_run,pob_top,func,fast,constraints/pob_top.func.sdc,$(TIMING_NETLIST_pob_top),$(CLOCK_OFFSETS),$(SHORT_LINK)); \
		test -f $(SHORT_LINK)/pob_top_func_fast_offsets.tsv
	@awk -f tests/cases/link_offsets_36ps.awk $(SHORT_LINK)/pob_top_func_fast_offsets.tsv > $(SHORT_LINK)/session/pob_top_func_fast_offsets.tsv
	@cp $(SHORT_LINK)/pob_top_func_fast_figures.tsv $(SHORT_LINK)/session/
	@$(call skew_run,$(SHORT_LINK)/session/pob_top_func_fast,$(TIMING_CHECKS)/skew/paths_fast.tsv,$(CLOCK_OFFSETS),$(SHORT_LINK)/skew_schedule.rst,link receive registers 36 ps early,$(SHORT_LINK)/skew_schedule.log); \
		test $$? -ne 0
	@! grep '^FAIL offset:' $(SHORT_LINK)/skew_schedule.log
	@test $$(grep -c '^FAIL floor:fast/u_link_rx\.' $(SHORT_LINK)/skew_schedule.log) -eq 4
	@grep '^FAIL floor:fast/u_link_rx.credit: ' $(SHORT_LINK)/skew_schedule.log
	@mkdir -p $(LATE_SCAN_TREE)
	@rm -f $(LATE_SCAN_TREE)/*.tsv
	@sed -f tests/cases/pob_top_late_scan_tree.sed $(TIMING_NETLIST_pob_top) > $(LATE_SCAN_TREE)/pob_top.v
	@test $$(grep -c 'scan_tree_\(east\|west\)_1 (\.A(late_scan_clk_6)' $(LATE_SCAN_TREE)/pob_top.v) -eq 2
	@$(call clock_run,pob_top,shift,fast,constraints/pob_top.shift.sdc,$(LATE_SCAN_TREE)/pob_top.v,$(CLOCK_OFFSETS),$(LATE_SCAN_TREE))
	@$(call skew_run,$(LATE_SCAN_TREE)/pob_top_shift_fast,,$(CLOCK_OFFSETS),$(LATE_SCAN_TREE)/skew_schedule.rst,a late scan tree,$(LATE_SCAN_TREE)/skew_schedule.log); \
		test $$? -ne 0
	@grep '^FAIL lag:fast/scan_clk: ' $(LATE_SCAN_TREE)/skew_schedule.log
	@echo "skew schedule cases: 3 passed, 0 failed"

# the link_rx_ inputs left without input delays, so that no receive register
# has a hold path from them
LINK_RX_UNTIMED := $(TIMING_CASES)/link_rx_untimed
rx-need-case: $(TIMING_INPUTS)
	@mkdir -p $(LINK_RX_UNTIMED)
	@rm -f $(LINK_RX_UNTIMED)/*.tsv
	@sed -f tests/cases/pob_top_link_rx_untimed.sed constraints/pob_top.func.sdc > $(LINK_RX_UNTIMED)/pob_top.func.sdc
	@! grep -q 'link_rx_' $(LINK_RX_UNTIMED)/pob_top.func.sdc
	@$(if $(GRADE),sed 's#^source constraints/pob_top.func.sdc$$#source $(LINK_RX_UNTIMED)/pob_top.func.sdc#' \
		constraints/$(TOP).func.sdc > $(LINK_RX_UNTIMED)/$(TOP).func.sdc,true)
	@$(call rx_need_run,fast,$(LINK_RX_UNTIMED)/$(TOP).func.sdc,$(LINK_RX_UNTIMED)/rx_need_fast.tsv,$(LINK_RX_UNTIMED)/rx_need_fast.log); \
		test $$? -ne 0
	@grep '^FAIL need:$(TOP)/func/fast/u_link_rx.credit\[2\]\$$_DFF_P_: no hold path to its D pin' $(LINK_RX_UNTIMED)/rx_need_fast.log
	@grep '^FAIL need:$(TOP)/func/fast: ' $(LINK_RX_UNTIMED)/rx_need_fast.log
	@echo "receive register need cases: 1 passed, 0 failed"
