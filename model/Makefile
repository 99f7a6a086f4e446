BUILD   ?= ../build/model
MODELS  := arb_messages arb_pipeline
LIMIT   := 300

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error. A run past LIMIT seconds is killed and fails.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	timeout $(LIMIT) /usr/bin/time -f "wall %e s" $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -E "states, .* rules fired|^wall" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
