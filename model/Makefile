BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIMEOUT ?= 300
BOUND_messages_two_outstanding := --bound 20

MODELS := messages messages_two_outstanding pipeline pipeline_two_sets
MESSAGE_VARIANTS := NO_FENCE HOLD_OWN_REQUEST COUNT_FENCE EARLY_COMPLETION NOTICE_DURING_REQUEST
PIPELINE_VARIANTS := NO_B2_INTERLOCK NO_INSTALL_MATCH
TWO_SET_VARIANTS := NO_SLOT_CHECK PASS_COMPLETION
VARIANTS := $(MESSAGE_VARIANTS:%=messages-%) $(PIPELINE_VARIANTS:%=pipeline-%) $(TWO_SET_VARIANTS:%=pipeline_two_sets-%)

.PHONY: all variants clean force
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS:%=run-%)

variants: $(VARIANTS:%=expect-%)

# SOURCES
$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

# Two requests per core do not finish in the time limit, so that size runs
# to a fixed depth and without the liveness property, which a cut search
# cannot prove.
$(BUILD)/messages_two_outstanding.m: messages.m | $(BUILD)
	sed -e 's/^  OUTSTANDING: 1;/  OUTSTANDING: 2;/' -e '/^liveness/,$$d' $< > $@
	grep -q '^  OUTSTANDING: 2;' $@
	! grep -q '^liveness' $@

$(BUILD)/messages-COUNT_FENCE.m: messages.m | $(BUILD)
	sed -e 's/^  VARIANT: SHIPPED;/  VARIANT: COUNT_FENCE;/' -e 's/^  OUTSTANDING: 1;/  OUTSTANDING: 2;/' $< > $@
	grep -q '^  OUTSTANDING: 2;' $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_two_sets.m: pipeline.m | $(BUILD)
	sed -e 's/^  SETS: 1;/  SETS: 2;/' -e 's/^  TAGS: 3;/  TAGS: 1;/' $< > $@
	grep -q '^  SETS: 2;' $@
	grep -q '^  TAGS: 1;' $@

$(BUILD)/%.m: $(BUILD)/$$(word 1,$$(subst -, ,$$*)).m
	sed 's/^  VARIANT: SHIPPED;/  VARIANT: $(word 2,$(subst -, ,$*));/' $< > $@
	grep -q '^  VARIANT: $(word 2,$(subst -, ,$*));' $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering $(BOUND_$(word 1,$(subst -, ,$*))) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# A timeout ends with status 124 and fails like an error.
run-%: $(BUILD)/%.bin force
	@echo "model $*"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $* FAILED (status $$status), see $(BUILD)/$*.log"; exit 1; \
	fi

# Every variant removes one rule of the protocol and must give a counterexample.
expect-%: $(BUILD)/%.bin force
	@echo "variant $*"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 'error trace for the error' $(BUILD)/$*.log | tail -n 1; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'error trace' $(BUILD)/$*.log; then \
	  echo "variant $* gave no counterexample (status $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

force:
