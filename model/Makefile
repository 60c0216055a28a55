BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS := -std=c11 -O2 -mcx16

MODELS := pob_message pob_tagpipe
COUNTEREXAMPLES := message_alias message_wrap message_flag_after_flag tagpipe_flag_lane tagpipe_lowest_first

.SECONDARY:
.PHONY: model counterexamples clean $(MODELS) $(COUNTEREXAMPLES)
model: $(MODELS) counterexamples

counterexamples: $(COUNTEREXAMPLES)

$(BUILD):
	mkdir -p $@

# verifiers
$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# full runs
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@$< > $(BUILD)/$@.log 2>&1 || { tail -n 80 $(BUILD)/$@.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log
	@grep "rules fired in" $(BUILD)/$@.log

# each variant puts back a fault and must stop with the assertion named
$(BUILD)/message_alias.m: pob_message.m | $(BUILD)
	sed 's/COUNT_MOD: 4;/COUNT_MOD: 2;/' $< > $@

$(BUILD)/message_wrap.m: pob_message.m | $(BUILD)
	sed 's/& !order\[p\]\[d\]\.written$$/\& order[p][d].count = 0/' $< > $@

$(BUILD)/message_flag_after_flag.m: pob_message.m | $(BUILD)
	sed '/^procedure release/,/^end;/s/count_write(p, d);/order[p][d].count := (order[p][d].count + 1) % COUNT_MOD;/' $< > $@

$(BUILD)/tagpipe_flag_lane.m: pob_tagpipe.m | $(BUILD)
	sed 's/ & pending_choice != 0 & isundefined(release.tag);/ \& pending_choice != 0;/' $< > $@

$(BUILD)/tagpipe_lowest_first.m: pob_tagpipe.m | $(BUILD)
	sed 's/d := (turn + i) % DESTS;/d := i;/' $< > $@

message_%: SOURCE := pob_message.m
tagpipe_%: SOURCE := pob_tagpipe.m

message_alias: EXPECT := answer while a write of its epoch is in flight
message_wrap: EXPECT := flag overtakes an earlier write
message_flag_after_flag: EXPECT := flag overtakes an earlier write
tagpipe_flag_lane: EXPECT := token and flag on the flag lane together
tagpipe_lowest_first: EXPECT := pending destination passed over too often

$(COUNTEREXAMPLES): %: $(BUILD)/%
	@echo "counterexample $@"
	@! cmp -s $(BUILD)/$@.m $(SOURCE)
	@! $< > $(BUILD)/$@.log 2>&1
	@grep "Assertion failed" $(BUILD)/$@.log | grep -q "$(EXPECT)"
	@grep "Assertion failed" $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
