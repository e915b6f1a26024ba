BUILD ?= ../build
OUT := $(abspath $(BUILD))/model
MODELS := messages pipeline
THREADS ?= 4
CC ?= cc
CFLAGS := -O2 -mcx16

RUMUR_FLAGS := --threads $(THREADS) --counterexample-trace full

# The message model has a rule for every event, so a state without an
# enabled rule is a deadlock. The pipeline model always has an idle cycle.
$(OUT)/messages.c: DEADLOCK := stuck
$(OUT)/pipeline.c: DEADLOCK := stuttering

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(OUT)/%.log)

$(OUT)/%.c: %.m
	mkdir -p $(OUT)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on an error, and a run without the final
# summary is also a failure. A run past five minutes fails as well.
$(OUT)/%.log: $(OUT)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -60 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -60 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@

clean:
	rm -rf $(OUT)
