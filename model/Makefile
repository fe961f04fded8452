RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/murphi
TIME_LIMIT ?= 300
THREADS ?= 2
MODELS := buffer_messages buffer_pipeline buffer_banks

.PHONY: all clean $(MODELS)

all: $(MODELS)

# the cycle model with the banks, the reads slot by slot and two lanes, on a shorter pipeline
$(BUILD)/buffer_banks.m: buffer_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  DELAY: 3;/  DELAY: 2;/' -e 's/^  BANKED: 0;/  BANKED: 1;/' -e 's/^  LANES: 1;/  LANES: 2;/' $< > $@
	grep -q '^  DELAY: 2;' $@ && grep -q '^  BANKED: 1;' $@ && grep -q '^  LANES: 2;' $@

$(BUILD)/buffer_banks.c: $(BUILD)/buffer_banks.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run that errs, times out or ends without the checker's pass line fails
$(MODELS): %: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; echo "$@: exit $$?" >> $(BUILD)/$@.log
	grep -A 3 'State Space Explored' $(BUILD)/$@.log
	grep -q 'No error found' $(BUILD)/$@.log
	grep -q '^$@: exit 0$$' $(BUILD)/$@.log

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.log) $(BUILD)/buffer_banks.m
