# Murphi models of the request protocol and the slice pipeline

RUMUR ?= rumur
CC ?= cc
THREADS := 2
LIMIT := 300
BUILD ?= ../build/murphi

MODELS := rre_messages rre_pipeline rre_pipeline_1g

# Each variant sets one constant back to the rule it replaces and must fail
# with the named error, so that every counterexample in the documents stays
# reproducible.
VARIANTS := \
	rre_messages:QUARANTINE_FROM_CPL:0:segment_of_an_earlier_life \
	rre_messages:LIFETIME:4:segment_of_an_earlier_life \
	rre_messages:ISSUE_HOLD:0:segment_of_an_earlier_life \
	rre_pipeline:REARM_IGNORES_DESCRIPTORS:0:re-arm_dropped \
	rre_pipeline:COUNT_OWN_PLACEMENT:0:done_record_overtook \
	rre_pipeline:SWEEP_CHECKS_ROW:0:ranges_taken_from_a_row \
	rre_pipeline:ENDED_WAITS_FOR_TAKEN:0:freed_before_its_end_record \
	rre_pipeline:REARM_CHECKS_ROW:0:freed_without_its_quarantine_end \
	rre_pipeline:CONTEXT_BYPASS:0:with_another_row \
	rre_pipeline:HOLD_REGISTERS:0:not_its_own \
	rre_pipeline_1g:FORWARD_COMPLETION:0:lookup_register_equals_the_row_table

.PHONY: all counterexamples tools clean

all: tools $(MODELS:%=$(BUILD)/%.pass)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "error: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "error: $(CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "error: timeout not found"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	if [ $$rc -eq 124 ]; then echo "FAIL $*: ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		grep -A2 "error trace for" $(BUILD)/$*.log; echo "FAIL $*: see $(BUILD)/$*.log"; exit 1; fi; \
	states=$$(grep "rules fired in" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "PASS $*: $$states (wall $$((end - start)) s)" | tee $@

counterexamples: tools | $(BUILD)
	@for v in $(VARIANTS); do \
		model=$${v%%:*}; rest=$${v#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
		value=$${rest%%:*}; expect=$$(echo "$${rest#*:}" | tr '_' ' '); \
		stem=$(BUILD)/$$model.$$name.$$value; \
		sed "s/^  $$name: [0-9]*;/  $$name: $$value;/" $$model.m > $$stem.m; \
		cmp -s $$model.m $$stem.m && { echo "FAIL $$model: no constant $$name"; exit 1; }; \
		$(RUMUR) -q --threads $(THREADS) --output $$stem.c $$stem.m || exit 1; \
		$(CC) -O2 -mcx16 -o $$stem.bin $$stem.c -lpthread || exit 1; \
		timeout $(LIMIT) $$stem.bin > $$stem.log 2>&1; rc=$$?; \
		if [ $$rc -eq 124 ]; then echo "FAIL $$model $$name=$$value: ran past $(LIMIT) s"; exit 1; fi; \
		if grep -A2 "error trace for" $$stem.log | grep -q "$$expect"; then \
			echo "FAILS AS EXPECTED $$model $$name=$$value: $$(grep -A2 'error trace for' $$stem.log | tail -1 | sed 's/^[[:space:]]*//')"; \
		else echo "FAIL $$model $$name=$$value: expected \"$$expect\", see $$stem.log"; exit 1; fi; \
	done

clean:
	rm -rf $(BUILD)
