BUILD := $(abspath $(CURDIR)/../build/model)
THREADS ?= 8
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# RUNS AND THEIR SETTINGS
# A run with an expected message must stop on that error. The others must find none.

RUNS := commands pipeline pipeline_spread pipeline_spread_hand \
        commands_no_charge commands_charge_late commands_clean_page commands_retry commands_pin \
        pipeline_retire_at_write pipeline_retire_early pipeline_early_write pipeline_window3 \
        pipeline_no_way_slot pipeline_no_interlock pipeline_hand_delay pipeline_wait

set.pipeline_spread := TRAFFIC=1 HAND=false
set.pipeline_spread_hand := TRAFFIC=1 MAX_WAIT=2
set.commands_no_charge := HAND_CHARGE=false
set.commands_charge_late := CHARGE_FIRST=false
set.commands_clean_page := CLEAN_PAGE_CHECK=false
set.commands_retry := RETRY_RULE=false
set.commands_pin := PIN_RULE=false
set.pipeline_retire_at_write := RETIRE_DELAY=0
set.pipeline_retire_early := RETIRE_DELAY=1
set.pipeline_early_write := STATUS_WRITE=5
set.pipeline_window3 := WINDOW=3
set.pipeline_no_way_slot := WAY_SLOT=false
set.pipeline_no_interlock := INTERLOCK=false
set.pipeline_hand_delay := TRAFFIC=1 MAX_WAIT=1
set.pipeline_wait := MAX_WAIT=2

expect.commands_no_charge := victim credits never over-committed
expect.commands_charge_late := victim credits never over-committed
expect.commands_clean_page := no dirty data lost
expect.commands_retry := answered MISS while
expect.commands_pin := a pinned extent never leaves
expect.pipeline_retire_at_write := without the effect of an older command|read during its own write
expect.pipeline_retire_early := read during its own write
expect.pipeline_early_write := two writes at the status write port
expect.pipeline_window3 := window overflow
expect.pipeline_no_way_slot := single-port macro
expect.pipeline_no_interlock := without the effect of an older command
expect.pipeline_hand_delay := waited too long
expect.pipeline_wait := waited too long

.PHONY: model clean
model: $(RUNS:%=$(BUILD)/%.ok)
	@echo "$(words $(RUNS)) model runs as expected"

# BUILD

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

$(BUILD)/%.m: $$(firstword $$(subst _, ,$$*)).m
	mkdir -p $(BUILD)
	cp $< $@
	for setting in $(set.$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@; \
	  grep -q "^  $$name: $$value;" $@ || { echo "$@: no constant $$name"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install rumur or set RUMUR to its path"; exit 1; }
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN AND JUDGE

$(BUILD)/%.ok: $(BUILD)/%.bin
	rm -f $@
	cd $(BUILD) && { /usr/bin/time -f "elapsed %e s, peak %M KB" timeout $(LIMIT) ./$*.bin > $*.log 2>&1; true; }
	@tail -n 1 $(BUILD)/$*.log
	@if [ -z "$(expect.$*)" ]; then \
	  grep -q "No error found" $(BUILD)/$*.log || { echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; }; \
	else \
	  grep -Eq "$(expect.$*)" $(BUILD)/$*.log || { echo "$*: expected error not seen, see $(BUILD)/$*.log"; exit 1; }; \
	fi
	@grep -E "states, .* rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"
	touch $@

clean:
	rm -rf $(BUILD)
