# ----------------------------------------------------------------------------
# Makefile
# Murphi models of the trackers, checked with rumur
# ----------------------------------------------------------------------------

BUILD      := ../build/model
RUMUR      := rumur
THREADS    := 4
CC         := cc
CFLAGS     := -std=c11 -O2 -mcx16
LDLIBS     := -lpthread
TIME_LIMIT := 300

MODELS     := liq_messages liq_bank_pipeline

.PHONY: model negative clean
.SECONDARY:

# ----------------------------------------------------------------------------
# Checked models
# ----------------------------------------------------------------------------

model: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A run that times out, crashes or prints no verdict fails.
check-%: $(BUILD)/%
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v -e "states explored" -e "liveness constraints" $(BUILD)/$*.log | tail -n 60; \
	  echo "$*: FAIL (exit $$status)"; exit 1; \
	fi; \
	echo "$*: PASS, $$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------

# Each switch is cleared in a copy of its model, which must then fail with
# the message given here. The trace is kept beside the copy.
SWITCHES := OWED_MARKS CREDIT_RETURN DONE_AT_PORT \
            YOUNGEST_MATCH SLOT_ANNOUNCE RESERVE_ENTRIES

OWED_MARKS.model       := liq_messages
OWED_MARKS.expect      := response delivered to another request
CREDIT_RETURN.model    := liq_messages
CREDIT_RETURN.expect   := link credits are conserved
DONE_AT_PORT.model     := liq_messages
DONE_AT_PORT.expect    := done only after the partition's errors have left
YOUNGEST_MATCH.model   := liq_bank_pipeline
YOUNGEST_MATCH.expect  := every row shows its newest write
SLOT_ANNOUNCE.model    := liq_bank_pipeline
SLOT_ANNOUNCE.expect   := lookup in a walk slot
RESERVE_ENTRIES.model  := liq_bank_pipeline
RESERVE_ENTRIES.expect := allocation finds no free entry

negative: $(SWITCHES:%=negative-%)

# One thread, so that the trace is the same shortest one on every run.
negative-%: | $(BUILD)
	sed 's/^\(  $* *\): true;/\1: false;/' $($*.model).m > $(BUILD)/$*.m
	grep -q '^  $* *: false;' $(BUILD)/$*.m
	$(RUMUR) --quiet --threads 1 --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "states explored" $(BUILD)/$*.log > $(BUILD)/$*.trace; \
	if [ $$status -ne 1 ] || ! grep -qF "$($*.expect)" $(BUILD)/$*.trace; then \
	  tail -n 40 $(BUILD)/$*.trace; \
	  echo "$*: FAIL, the variant did not fail as expected (exit $$status)"; exit 1; \
	fi; \
	echo "$*: PASS, the variant fails with \"$($*.expect)\"," \
	  "trace length $$(grep -c '^Rule ' $(BUILD)/$*.trace) in $(BUILD)/$*.trace"

clean:
	rm -rf $(BUILD)
