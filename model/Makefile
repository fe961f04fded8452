RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/murphi
TIME_LIMIT ?= 300
THREADS ?= 2
MODELS := buffer_messages buffer_pipeline

.PHONY: all clean $(MODELS)

all: $(MODELS)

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
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.log)
