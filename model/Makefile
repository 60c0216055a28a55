BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS := -std=c11 -O2 -mcx16

MODELS := pob_message
MUTANTS := message_alias message_wrap message_flag_after_flag

.SECONDARY:
.PHONY: model mutants clean $(MODELS) $(MUTANTS)
model: $(MODELS) mutants

mutants: $(MUTANTS)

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

# each mutant puts back a fault that the design review found, and must fail
$(BUILD)/message_alias.m: pob_message.m | $(BUILD)
	sed 's/COUNT_MOD: 4;/COUNT_MOD: 2;/' $< > $@

$(BUILD)/message_wrap.m: pob_message.m | $(BUILD)
	sed 's/& !order\[p\]\[d\]\.written$$/\& order[p][d].count = 0/' $< > $@

$(BUILD)/message_flag_after_flag.m: pob_message.m | $(BUILD)
	sed '/^procedure release/,/^end;/s/count_write(p, d);/order[p][d].count := (order[p][d].count + 1) % COUNT_MOD;/' $< > $@

message_alias: EXPECT := answer while a write of its epoch is in flight
message_wrap: EXPECT := flag overtakes an earlier write
message_flag_after_flag: EXPECT := flag overtakes an earlier write

$(MUTANTS): %: $(BUILD)/%
	@echo "mutant $@"
	@! cmp -s $(BUILD)/$@.m pob_message.m
	@! $< > $(BUILD)/$@.log 2>&1
	@grep "Assertion failed" $(BUILD)/$@.log | grep -q "$(EXPECT)"
	@grep "Assertion failed" $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
