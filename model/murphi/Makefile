# Protocol models

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODEL := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/murphi

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS := -std=gnu11 -O2 -mcx16
VERIFIERS := sequencer_base sequencer_final log_pipeline

.PHONY: all clean
.SECONDARY:
all: $(addprefix $(BUILD)/,$(addsuffix .ok,$(VERIFIERS)))
	@echo "models: all passed"

$(BUILD):
	mkdir -p $@

$(BUILD)/sequencer_base.m: $(MODEL)/sequencer.m | $(BUILD)
	cp $< $@

# Derive the final revision and fail when the constant is not found
$(BUILD)/sequencer_final.m: $(MODEL)/sequencer.m | $(BUILD)
	sed 's/^  FINAL_REVISION: false;$$/  FINAL_REVISION: true;/' $< > $@
	grep -q '^  FINAL_REVISION: true;$$' $@

$(BUILD)/log_pipeline.m: $(MODEL)/log_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, an error or a cover that is never hit fails the run
$(BUILD)/%.ok: $(BUILD)/%.bin
	@echo "model $*: checking"
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 4 $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "model $*: FAILED (exit $$status, see $(BUILD)/$*.log)"; exit 1; fi
	@echo "model $*: passed"
	@touch $@

clean:
	rm -f $(addprefix $(BUILD)/,$(foreach v,$(VERIFIERS),$(v).m $(v).c $(v).bin $(v).log $(v).ok))
