RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model
TIME_LIMIT ?= 300

RUMUR_FLAGS = --quiet --threads $(THREADS) --pack-state off
CFLAGS = -std=c11 -O2 -mcx16

MODELS = slice_links slice_pipeline

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model that runs past the time limit fails and must be cut down. The
# checker prints its progress every few thousand states, so only the verdict
# and the counts are shown.
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored\|liveness constraints' $@.run > $@.summary; \
	grep -A2 'Status:' $@.summary | tail -1; \
	grep 'states, .* rules fired' $@.summary; \
	echo "	$$((end - start)) s wall time"; \
	if [ $$status -eq 124 ]; then echo "	stopped after $(TIME_LIMIT) s"; fi; \
	if [ $$status -ne 0 ]; then cat $@.summary; rm -f $@.summary; exit 1; fi; \
	mv $@.summary $@; rm -f $@.run

clean:
	rm -rf $(BUILD)
